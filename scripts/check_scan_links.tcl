# scan chains of a layout: lengths, domains, the order kept behind each
# synchronizer's first stage, and how each link meets the clock tree at the
# fast corner

set settings {LINKS_DEF LINKS_PLACED_DEF LINKS_LEFS LINKS_LIBERTY LINKS_SDC LINKS_BOUND LINKS_MAX_LATE LINKS_CHAINS LINKS_COMPUTE_CHAINS}
foreach name $settings {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "scan-links: FAIL $name is not set"
    exit 1
  }
}
set inputs [concat $::env(LINKS_DEF) $::env(LINKS_PLACED_DEF) $::env(LINKS_LEFS) $::env(LINKS_LIBERTY) $::env(LINKS_SDC)]
if { [info exists ::env(LINKS_SPEF)] && $::env(LINKS_SPEF) ne "" } {
  lappend inputs $::env(LINKS_SPEF)
} elseif { [info exists ::env(LINKS_RC)] && $::env(LINKS_RC) ne "" } {
  lappend inputs $::env(LINKS_RC)
} else {
  puts "scan-links: FAIL neither LINKS_SPEF nor LINKS_RC is set"
  exit 1
}
foreach path $inputs {
  if { ![file readable $path] } {
    puts "scan-links: FAIL $path cannot be read"
    exit 1
  }
}
set bound $::env(LINKS_BOUND)
set max_late $::env(LINKS_MAX_LATE)
set chain_count $::env(LINKS_CHAINS)
set compute_chains $::env(LINKS_COMPUTE_CHAINS)
if { ![string is double -strict $bound] || ![string is integer -strict $max_late] ||
     ![string is integer -strict $chain_count] || ![string is integer -strict $compute_chains] } {
  puts "scan-links: FAIL bound $bound ps, --max-late $max_late, $chain_count chains of which $compute_chains compute: not numbers"
  exit 1
}
set async_inputs {rst_n mgmt_rst_n}

proc is_flop { inst } {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# the flop whose SI a net reaches through repeaters, hold buffers among them
proc scan_load { net { depth 0 } } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" && [is_flop [$iterm getInst]] } {
      return [$iterm getInst]
    }
  }
  if { $depth < 32 } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_repeater $inst] && [output_net $inst] != "NULL" } {
        set flop [scan_load [output_net $inst] [expr { $depth + 1 }]]
        if { $flop != "NULL" } {
          return $flop
        }
      }
    }
  }
  return NULL
}

# the output ports that a net reaches through repeaters
proc reached_ports { net { depth 0 } } {
  set ports {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend ports [$bterm getName]
    }
  }
  if { $depth < 32 } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_repeater $inst] && [output_net $inst] != "NULL" } {
        set ports [concat $ports [reached_ports [output_net $inst] [expr { $depth + 1 }]]]
      }
    }
  }
  return $ports
}

# a chain's last net reaches its scan_out, and maybe functional ports too
proc reaches_port { net } {
  set ports [reached_ports $net]
  set scan [lsearch -all -inline -glob $ports scan_out*]
  return [lindex [expr { [llength $scan] > 0 ? $scan : $ports }] 0]
}

proc clock_root { net } {
  if { [info exists ::clock_roots($net)] } {
    return $::clock_roots($net)
  }
  set root unknown
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set root [$bterm getName]
    }
  }
  set iterm [driver $net]
  if { $root == "unknown" && $iterm != "NULL" } {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif { [is_repeater $inst] && [llength [input_nets $inst]] > 0 } {
      set root [clock_root [lindex [input_nets $inst] 0]]
    }
  }
  set ::clock_roots($net) $root
  return $root
}

proc domain { flop } {
  set net [[$flop findITerm CLK] getNet]
  if { $net == "NULL" } {
    return unclocked
  }
  switch [clock_root $net] {
    clk { return compute }
    mgmt_clk { return management }
    default { return "from [clock_root $net]" }
  }
}

# chains from scan_in to scan_out: {flops port} for each
proc trace_chains { block count } {
  set limit 0
  foreach inst [$block getInsts] {
    incr limit [is_flop $inst]
  }
  set chains {}
  for { set i 0 } { $i < $count } { incr i } {
    set bterm [$block findBTerm "scan_in\[$i\]"]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      lappend chains [list {} "no scan_in\[$i\]"]
      continue
    }
    set net [$bterm getNet]
    set flops {}
    set port ""
    while { [llength $flops] <= $limit } {
      set flop [scan_load $net]
      if { $flop == "NULL" } {
        set port [reaches_port $net]
        break
      }
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      if { $net == "NULL" } {
        break
      }
    }
    lappend chains [list $flops $port]
  }
  return $chains
}

# a flop whose D pin sees another domain or an asynchronous input within four
# levels of logic, repeaters passed
proc takes_other_domain { flop } {
  set own [domain $flop]
  set nets [list [[$flop findITerm D] getNet]]
  for { set level 0 } { $level < 4 && [llength $nets] > 0 } { incr level } {
    set next {}
    while { [llength $nets] > 0 } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if { $net == "NULL" } {
        continue
      }
      foreach bterm [$net getBTerms] {
        if { [$bterm getName] in $::async_inputs } {
          return 1
        }
      }
      set iterm [driver $net]
      if { $iterm == "NULL" } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_flop $inst] } {
        if { [domain $inst] != $own } {
          return 1
        }
      } elseif { [is_repeater $inst] } {
        lappend nets [lindex [input_nets $inst] 0]
      } else {
        set next [concat $next [input_nets $inst]]
      }
    }
    set nets $next
  }
  return 0
}

# the flops whose D, or another pin but SI and SE, a QN reaches within three
# levels of logic, and the ports on the way
proc qn_loads { flop } {
  set loads {}
  set ports 0
  set nets [list [[$flop findITerm QN] getNet]]
  for { set level 0 } { $level < 3 && [llength $nets] > 0 } { incr level } {
    set next {}
    while { [llength $nets] > 0 } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if { $net == "NULL" } {
        continue
      }
      incr ports [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_flop $inst] } {
          if { [[$iterm getMTerm] getName] ni {SI SE} } {
            lappend loads $inst
          }
        } elseif { [string match ICG* [[$inst getMaster] getName]] } {
          continue
        } elseif { [is_repeater $inst] } {
          lappend nets [output_net $inst]
        } elseif { [output_net $inst] != "NULL" } {
          lappend next [output_net $inst]
        }
      }
    }
    set nets $next
  }
  return [list [lsort -unique $loads] $ports]
}

set failures {}

# placed stitch, in a database of its own
set placed_db [odb::dbDatabase_create]
foreach lef $::env(LINKS_LEFS) {
  odb::read_lef $placed_db $lef
}
set placed_chip [odb::read_def [$placed_db getTech] $::env(LINKS_PLACED_DEF)]
if { $placed_chip == "NULL" || [$placed_chip getBlock] == "NULL" } {
  puts "scan-links: FAIL $::env(LINKS_PLACED_DEF) could not be read"
  exit 1
}
set placed_chains [trace_chains [$placed_chip getBlock] $chain_count]
set stage_pairs {}
for { set i 0 } { $i < $chain_count } { incr i } {
  lassign [lindex $placed_chains $i] flops port
  if { $port != "scan_out\[$i\]" } {
    puts "scan-links: FAIL the placed chain $i ends at '$port' after [llength $flops] flops"
    exit 1
  }
  for { set k 0 } { $k + 1 < [llength $flops] } { incr k } {
    set flop [lindex $flops $k]
    if { ![takes_other_domain $flop] } {
      continue
    }
    lassign [qn_loads $flop] loads ports
    set next [lindex $flops [expr { $k + 1 }]]
    if { [llength $loads] == 1 && $ports == 0 && [lindex $loads 0] == $next } {
      dict set stage_pairs [$flop getName] [$next getName]
    }
  }
}
puts "scan-links: placed stitch $::env(LINKS_PLACED_DEF): [dict size $stage_pairs] first stages followed by their own second stage"
array unset ::clock_roots

# layout with its timing at the fast corner
foreach lef $::env(LINKS_LEFS) {
  read_lef $lef
}
foreach liberty $::env(LINKS_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(LINKS_DEF)
if { [info exists ::env(LINKS_SPEF)] && $::env(LINKS_SPEF) ne "" } {
  read_spef $::env(LINKS_SPEF)
  set parasitics "parasitics from $::env(LINKS_SPEF)"
} else {
  source $::env(LINKS_RC)
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
set ::clock_tree_built 1
read_sdc $::env(LINKS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_of { inst term } {
  return [get_pins [string map {\\ ""} [$inst getName]]/$term]
}

# early and late arrival of the rising clock at a pin
proc arrival { pin } {
  if { [info exists ::arrivals($pin)] } {
    return $::arrivals($pin)
  }
  # the report runs in a scope of its own, so the pin goes through a global
  set ::arrival_pin $pin
  set text ""
  with_output_to_variable text { report_arrival -digits 4 $::arrival_pin }
  set times ""
  foreach line [split $text \n] {
    if { [regexp {^\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late] } {
      if { [string is double -strict $rise_early] && [string is double -strict $rise_late] } {
        set times [list $rise_early $rise_late]
      } elseif { [string is double -strict $fall_early] && [string is double -strict $fall_late] } {
        set times [list $fall_early $fall_late]
      }
      break
    }
  }
  if { $times eq "" } {
    error "no clock arrival at [get_full_name $pin]"
  }
  set ::arrivals($pin) $times
  return $times
}

# driver pins of the tree from a leaf net up to the clock port
proc clock_path { net } {
  set name [$net getName]
  if { [info exists ::clock_paths($name)] } {
    return $::clock_paths($name)
  }
  set path {}
  set iterm [driver $net]
  if { $iterm != "NULL" } {
    set inst [$iterm getInst]
    lappend path [pin_of $inst [[$iterm getMTerm] getName]]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set path [concat $path [clock_path [[$inst findITerm CLK] getNet]]]
    } elseif { [llength [input_nets $inst]] > 0 } {
      set path [concat $path [clock_path [lindex [input_nets $inst] 0]]]
    }
  }
  set ::clock_paths($name) $path
  return $path
}

# late capture against early launch, less the pessimism of the common path
proc link_skew { launch capture } {
  set launch_net [[$launch findITerm CLK] getNet]
  set capture_net [[$capture findITerm CLK] getNet]
  set launch_path [clock_path $launch_net]
  set credit 0.0
  foreach pin [clock_path $capture_net] {
    if { $pin in $launch_path } {
      lassign [arrival $pin] early late
      set credit [expr { $late - $early }]
      break
    }
  }
  set early [lindex [arrival [pin_of $launch CLK]] 0]
  set late [lindex [arrival [pin_of $capture CLK]] 1]
  return [list $early $late [expr { $late - $early - $credit }]]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# chains of the layout
set chains [trace_chains $block $chain_count]
set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [is_flop $inst]
}
set report ""
if { [info exists ::env(LINKS_REPORT)] && $::env(LINKS_REPORT) ne "" } {
  set report [open $::env(LINKS_REPORT) w]
  puts $report "chain\tposition\tlaunch\tcapture\tlaunch_leaf\tcapture_leaf\tlaunch_early_ps\tcapture_late_ps\tskew_ps\tdistance_um\tsi_hold_slack_ps"
}
set stitched 0
set lengths {}
set totals {0 0 0}
set worst_hold ""
set successor {}
for { set i 0 } { $i < $chain_count } { incr i } {
  lassign [lindex $chains $i] flops port
  set wanted [expr { $i < $compute_chains ? "compute" : "management" }]
  set domains [lsort -unique [lmap flop $flops { domain $flop }]]
  if { $port != "scan_out\[$i\]" } {
    lappend failures "chain $i ends at '$port' after [llength $flops] flops"
  }
  if { $domains != $wanted } {
    lappend failures "chain $i is clocked from [join $domains {, }], expected the $wanted domain only"
  }
  if { [llength $flops] > 0 && [takes_other_domain [lindex $flops end]] } {
    lappend failures "chain $i ends on [[lindex $flops end] getName], which takes another domain"
  }

  set same 0
  set within 0
  set beyond 0
  for { set k 0 } { $k < [llength $flops] } { incr k } {
    set capture [lindex $flops $k]
    dict set successor [$capture getName] [expr { $k + 1 < [llength $flops] ? [[lindex $flops [expr { $k + 1 }]] getName] : "scan_out\[$i\]" }]
    if { $k == 0 } {
      continue
    }
    set launch [lindex $flops [expr { $k - 1 }]]
    set launch_leaf [[[$launch findITerm CLK] getNet] getName]
    set capture_leaf [[[$capture findITerm CLK] getNet] getName]
    lassign [link_skew $launch $capture] early late skew
    if { $launch_leaf eq $capture_leaf } {
      incr same
    } elseif { $skew <= $bound } {
      incr within
    } else {
      incr beyond
    }
    set slack [get_property [pin_of $capture SI] slack_min]
    if { [string is double -strict $slack] && ($worst_hold eq "" || $slack < $worst_hold) } {
      set worst_hold $slack
      set worst_pin "[$capture getName]/SI"
    }
    if { $report ne "" } {
      lassign [center $launch] x0 y0
      lassign [center $capture] x1 y1
      puts $report [format "%d\t%d\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%s" $i $k [$launch getName] [$capture getName] \
        $launch_leaf $capture_leaf $early $late $skew [expr { double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu }] $slack]
    }
  }
  puts "scan-links: chain $i: [llength $flops] flops, [join $domains {, }] domain, ends at '$port', $same links on the same leaf net, $within crossings within $bound ps, $beyond beyond it"
  set totals [list [expr { [lindex $totals 0] + $same }] [expr { [lindex $totals 1] + $within }] [expr { [lindex $totals 2] + $beyond }]]
  lappend lengths [llength $flops]
  incr stitched [llength $flops]
}
if { $report ne "" } {
  close $report
}

# lengths
if { $stitched != $scan_flops } {
  lappend failures "$stitched of $scan_flops scan flops are in the chains"
}
set compute_lengths [lrange $lengths 0 [expr { $compute_chains - 1 }]]
set spread [expr { [tcl::mathfunc::max {*}$compute_lengths] - [tcl::mathfunc::min {*}$compute_lengths] }]
puts "scan-links: compute chains [tcl::mathfunc::min {*}$compute_lengths] to [tcl::mathfunc::max {*}$compute_lengths] flops, spread $spread (limit 1)"
if { $spread > 1 } {
  lappend failures "the compute chains differ by $spread flops ([join $compute_lengths { }])"
}

# order behind the first stages
set moved 0
dict for {first second} $stage_pairs {
  if { ![dict exists $successor $first] } {
    lappend failures "first stage $first is in no chain"
    incr moved
  } elseif { [dict get $successor $first] ne $second } {
    lappend failures "first stage $first is followed by [dict get $successor $first], not by $second as placed"
    incr moved
  }
}
puts "scan-links: [expr { [dict size $stage_pairs] - $moved }] of [dict size $stage_pairs] first stages followed by their own second stage as placed"

# crossings
lassign $totals same within beyond
if { $worst_hold eq "" } {
  lappend failures "no hold slack at any scan input"
  set worst_text "no hold slack at the scan inputs"
} else {
  set worst_text [format "worst hold slack %.1f ps at %s" $worst_hold $worst_pin]
}
puts "scan-links: $same links on the same leaf net, $within crossings within $bound ps, $beyond beyond it (limit $max_late), $worst_text; clock arrival at each CLK pin at the fast corner, late at the capture and early at the launch less the pessimism of the common path, $parasitics"
if { $beyond > $max_late } {
  lappend failures "$beyond crossings beyond $bound ps, more than $max_late"
}

if { [llength $failures] > 0 } {
  puts "scan-links: FAIL [join $failures {; }]"
  exit 1
}
puts "scan-links: PASS chain lengths [join $lengths { }], $same links on the same leaf net, $within crossings within $bound ps, $beyond beyond it"
