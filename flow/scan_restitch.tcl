# scan chains again, from the tree as built
# Each chain keeps its flops, or its length where SCAN_RESTITCH_REGROUP deals
# the compute chains out again, and gets a new order in which a link joins two
# flops on one leaf clock net, or crosses to a flop whose clock arrives at most
# SCAN_LINK_BOUND_PS after the launching flop's, at the fast corner and as the
# hold check sees them (late capture, early launch, less the pessimism of the
# common path). The default of 4 ps is the largest whole bound at which no
# direct link of release 1.0's placed chains had less than the repair's 10 ps
# hold margin before repair (3,931 links within it, three below at 5 ps).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::link_bound 4.0
if { [env_var_exists_and_non_empty SCAN_LINK_BOUND_PS] } {
  set ::link_bound $::env(SCAN_LINK_BOUND_PS)
}
set ::link_corner fast
set async_inputs {rst_n mgmt_rst_n}
set compute_chains $::env(SCAN_CHAINS_COMPUTE)
set chain_count [expr { $compute_chains + $::env(SCAN_CHAINS_MANAGEMENT) }]

proc scan_flop { inst } {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc scan_repeater { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc scan_inverter { inst } {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_inputs { inst } {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc sta_pin { inst term } {
  return [get_pins [string map {\\ ""} [$inst getName]]/$term]
}

# the flop whose SI a net reaches through repeaters, the inversions on the way
# and the repeaters
proc scan_load { net { depth 0 } } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" && [scan_flop [$iterm getInst]] } {
      return [list [$iterm getInst] 0 $depth]
    }
  }
  if { $depth < 32 } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [scan_repeater $inst] && [scan_output $inst] != "NULL" } {
        lassign [scan_load [scan_output $inst] [expr { $depth + 1 }]] flop inversions repeaters
        if { $flop != "NULL" } {
          return [list $flop [expr { $inversions + [scan_inverter $inst] }] $repeaters]
        }
      }
    }
  }
  return [list NULL 0 0]
}

# the scan_out port that a net reaches through repeaters, and the inversions
proc scan_port { net { depth 0 } } {
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      return [list [$bterm getName] 0]
    }
  }
  if { $depth < 32 } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [scan_repeater $inst] && [scan_output $inst] != "NULL" } {
        lassign [scan_port [scan_output $inst] [expr { $depth + 1 }]] port inversions
        if { $port != "" } {
          return [list $port [expr { $inversions + [scan_inverter $inst] }]]
        }
      }
    }
  }
  return [list "" 0]
}

# clock port behind a clock net, through the tree's buffers and the clock gates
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
  set driver [scan_driver $net]
  if { $root == "unknown" && $driver != "NULL" } {
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif { [scan_repeater $inst] } {
      set root [clock_root [[lindex [scan_inputs $inst] 0] getNet]]
    }
  }
  set ::clock_roots($net) $root
  return $root
}

# early and late arrival of the rising clock at a pin, at the fast corner
proc fast_arrival { pin } {
  if { [info exists ::arrivals($pin)] } {
    return $::arrivals($pin)
  }
  # the report runs in a scope of its own, so the pin goes through a global
  set ::arrival_pin $pin
  set text ""
  with_output_to_variable text { report_arrival -scene $::link_corner -digits 4 $::arrival_pin }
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
  if { [info exists ::clock_paths($net)] } {
    return $::clock_paths($net)
  }
  set path {}
  set driver [scan_driver $net]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    lappend path [sta_pin $inst [[$driver getMTerm] getName]]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set path [concat $path [clock_path [[$inst findITerm CLK] getNet]]]
    } elseif { [llength [scan_inputs $inst]] > 0 } {
      set path [concat $path [clock_path [[lindex [scan_inputs $inst] 0] getNet]]]
    }
  }
  set ::clock_paths($net) $path
  return $path
}

# pessimism that the timer removes between two leaf nets: late minus early
# arrival where their paths meet
proc clock_credit { launch_net capture_net } {
  set key "$launch_net $capture_net"
  if { [info exists ::credits($key)] } {
    return $::credits($key)
  }
  set credit 0.0
  set launch_path $::leaf_path($launch_net)
  foreach pin $::leaf_path($capture_net) {
    if { $pin in $launch_path } {
      lassign [fast_arrival $pin] early late
      set credit [expr { $late - $early }]
      break
    }
  }
  set ::credits($key) $credit
  return $credit
}

# capture clock late against launch clock early, as a hold check sees them
proc link_skew { launch capture } {
  lassign $::flop_clock($launch) launch_net launch_early
  lassign $::flop_clock($capture) capture_net capture_early capture_late
  return [expr { $capture_late - $launch_early - [clock_credit $launch_net $capture_net] }]
}

# domains and ports that a flop's D pin sees within a few levels of logic,
# through repeaters
proc d_sources { flop depth } {
  set sources {}
  set nets [list [[$flop findITerm D] getNet]]
  for { set level 0 } { $level < $depth && [llength $nets] > 0 } { incr level } {
    set next {}
    while { [llength $nets] > 0 } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if { $net == "NULL" } {
        continue
      }
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "INPUT" } {
          lappend sources [$bterm getName]
        }
      }
      set driver [scan_driver $net]
      if { $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { [scan_flop $inst] } {
        lappend sources $::domain_of($inst)
      } elseif { [scan_repeater $inst] } {
        lappend nets [[lindex [scan_inputs $inst] 0] getNet]
      } else {
        foreach iterm [scan_inputs $inst] {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $sources]
}

# flops whose functional inputs a flop's QN reaches through a few levels of
# logic, through repeaters, and the number of ports on the way
proc qn_loads { flop depth } {
  set loads {}
  set ports 0
  set nets [list [[$flop findITerm QN] getNet]]
  for { set level 0 } { $level < $depth && [llength $nets] > 0 } { incr level } {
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
        set master [[$inst getMaster] getName]
        if { [scan_flop $inst] } {
          if { [[$iterm getMTerm] getName] ni {SI SE} } {
            lappend loads $inst
          }
        } elseif { [string match ICG* $master] } {
          continue
        } elseif { [scan_repeater $inst] } {
          lappend nets [scan_output $inst]
        } else {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [list [lsort -unique $loads] $ports]
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]

# scan flops, their domains and clocks
set flops {}
foreach inst [$block getInsts] {
  if { ![scan_flop $inst] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  switch [clock_root $clock_net] {
    clk { set ::domain_of($inst) compute }
    mgmt_clk { set ::domain_of($inst) management }
    default { error "scan flop [$inst getName] is clocked from [clock_root $clock_net]" }
  }
  lassign [fast_arrival [sta_pin $inst CLK]] early late
  set ::flop_clock($inst) [list [$clock_net getName] $early $late]
  if { ![info exists ::leaf_path([$clock_net getName])] } {
    set ::leaf_path([$clock_net getName]) [clock_path $clock_net]
  }
  set ::location($inst) [scan_center $inst]
  set slack [get_property [sta_pin $inst QN] slack_max]
  set ::setup_slack($inst) [expr { [string is double -strict $slack] ? min($slack, 1e6) : 1e6 }]
  lappend flops $inst
}

# chains as the placed stitch left them
set chains {}
set traced 0
for { set i 0 } { $i < $chain_count } { incr i } {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    error "scan_in\[$i\] is missing or unconnected"
  }
  set net [$bterm getNet]
  set order {}
  set inversions 0
  while { [llength $order] <= [llength $flops] } {
    lassign [scan_load $net] flop inverted repeaters
    if { $flop == "NULL" } {
      break
    }
    lappend order $flop
    set ::link_repeaters($flop) $repeaters
    incr inversions $inverted
    set net [[$flop findITerm QN] getNet]
    if { $net == "NULL" } {
      break
    }
  }
  if { [llength $order] == 0 } {
    error "scan_in\[$i\] reaches no scan flop"
  }
  lassign [expr { $net == "NULL" ? [list "" 0] : [scan_port $net] }] port inverted
  if { $port != "scan_out\[$i\]" } {
    error "chain $i ends at '$port' after [llength $order] flops, not at scan_out\[$i\]"
  }
  incr inversions $inverted
  set domains [lsort -unique [lmap flop $order { set ::domain_of($flop) }]]
  if { [llength $domains] != 1 } {
    error "chain $i mixes the domains $domains"
  }
  set head [[[lindex $order 0] findITerm SI] getNet]
  lappend chains [list $order $head [expr { ($inversions + [llength $order]) % 2 }]]
  incr traced [llength $order]
}
if { $traced != [llength $flops] } {
  error "$traced of [llength $flops] scan flops are in the chains"
}

# flops kept in order: the placed stitch's rule for a synchronizer's first
# stage and its own second stage, where the placed chain has the two in a row
# (repair has put repeaters into some of these paths, which the rule passes)
foreach flop $flops {
  set ::foreign($flop) 0
  foreach source [d_sources $flop 4] {
    if { ($source in {compute management} && $source != $::domain_of($flop)) || $source in $async_inputs } {
      set ::foreign($flop) 1
    }
  }
}
set kept 0
foreach chain $chains {
  set order [lindex $chain 0]
  for { set k 0 } { $k + 1 < [llength $order] } { incr k } {
    set flop [lindex $order $k]
    if { !$::foreign($flop) } {
      continue
    }
    lassign [qn_loads $flop 3] loads ports
    if { [llength $loads] != 1 || $ports != 0 || [lindex $loads 0] == $flop } {
      continue
    }
    set next [lindex $loads 0]
    if { $next == [lindex $order [expr { $k + 1 }]] } {
      set ::follower($flop) $next
      incr kept
      puts "flow: kept in order: [$flop getName] -> [$next getName]"
    } else {
      puts "flow: not kept in order at placement: [$flop getName] -> [$next getName]"
    }
  }
}

# links kept as placed: placement repair buffered them, or the launching
# flop has too little setup slack for the load of a new link. Chains dealt
# out by leaf net keep only the first kind: a kept link splits its leaf net's
# group, and the reach below already holds a flop under 30 ps of slack to its
# nearest unit or 5 um.
set regroup [expr { [env_var_exists_and_non_empty SCAN_RESTITCH_REGROUP] && $::env(SCAN_RESTITCH_REGROUP) }]
set slack_floor [expr { $regroup ? -1e9 : 30.0 }]
set held 0
foreach chain $chains {
  set order [lindex $chain 0]
  for { set k 0 } { $k + 1 < [llength $order] } { incr k } {
    set flop [lindex $order $k]
    set next [lindex $order [expr { $k + 1 }]]
    if { ![info exists ::follower($flop)] && ($::link_repeaters($next) > 0 || $::setup_slack($flop) < $slack_floor) } {
      set ::follower($flop) $next
      incr held
    }
  }
}

# link figures of one order
proc link_figures { order } {
  set same 0
  set within 0
  set beyond 0
  set wire 0
  for { set k 1 } { $k < [llength $order] } { incr k } {
    set launch [lindex $order [expr { $k - 1 }]]
    set capture [lindex $order $k]
    set wire [expr { $wire + [scan_distance $::location($launch) $::location($capture)] }]
    if { [lindex $::flop_clock($launch) 0] eq [lindex $::flop_clock($capture) 0] } {
      incr same
    } elseif { [link_skew $launch $capture] <= $::link_bound } {
      incr within
    } else {
      incr beyond
    }
  }
  return [list $same $within $beyond [expr { double($wire) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

# units: a flop, or flops kept in order behind it
proc unit_of { flop } {
  set unit [list $flop]
  while { [info exists ::follower([lindex $unit end])] } {
    lappend unit $::follower([lindex $unit end])
  }
  return $unit
}

proc nearest_unit { units point } {
  set best ""
  set best_distance 0
  foreach unit $units {
    set distance [scan_distance $point $::location([lindex $unit 0])]
    if { $best eq "" || $distance < $best_distance } {
      set best $unit
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# how far a flop's link may reach: the wire loads its QN by about 2 ps a
# micron at the slow corner, so a flop with little setup slack takes the
# nearest group
proc reach { flop } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { $dbu * min(40.0, max(0.0, ($::setup_slack($flop) - 20.0) / 2.0)) }]
}

proc closes { unit } {
  return [expr { !$::foreign([lindex $unit end]) }]
}

proc closing_units { units } {
  set found {}
  foreach unit $units {
    if { [closes $unit] } {
      lappend found $unit
    }
  }
  return $found
}

# new order of one chain: leaf net groups one after another, the nearest
# within reach that keeps the bound, or else the nearest within reach whose
# skew is within 1 ps of the least; within a group, each unit goes to the
# nearest one left. The last group is kept for the end of the chain, the one
# nearest scan_out that holds a unit not ending on a flop that takes another
# domain, and such a unit closes the chain.
proc new_order { order start finish } {
  set followers {}
  foreach flop $order {
    if { [info exists ::follower($flop)] } {
      lappend followers $::follower($flop)
    }
  }
  set groups [dict create]
  foreach flop $order {
    if { $flop in $followers } {
      continue
    }
    set unit [unit_of $flop]
    set entry_net [lindex $::flop_clock([lindex $unit 0]) 0]
    set exit_net [lindex $::flop_clock([lindex $unit end]) 0]
    set key [expr { $entry_net eq $exit_net ? $entry_net : "unit [lindex $unit 0]" }]
    dict lappend groups $key $unit
  }

  set final ""
  dict for {key units} $groups {
    set closers [closing_units $units]
    if { [llength $closers] > 0 } {
      set distance [lindex [nearest_unit $closers $finish] 1]
      if { $final eq "" || $distance < $final_distance } {
        set final $key
        set final_distance $distance
      }
    }
  }
  if { $final eq "" } {
    error "no flop to end the chain on that takes nothing from another domain"
  }

  set result {}
  set point $start
  set last ""
  while { [dict size $groups] > 0 } {
    set keys [dict keys $groups]
    if { [llength $keys] > 1 } {
      set keys [lsearch -all -inline -exact -not $keys $final]
    }

    set candidates {}
    set nearest ""
    foreach key $keys {
      lassign [nearest_unit [dict get $groups $key] $point] unit distance
      set skew 0.0
      if { $last ne "" && $key ne [lindex $::flop_clock($last) 0] } {
        set skew [link_skew $last [lindex $unit 0]]
      }
      lappend candidates [list $key $unit $distance $skew]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    set reach [expr { $last eq "" ? $nearest : max($nearest, [reach $last]) }]
    set least ""
    foreach candidate $candidates {
      lassign $candidate key unit distance skew
      if { $distance <= $reach && ($least eq "" || $skew < $least) } {
        set least $skew
      }
    }
    set limit [expr { $least <= $::link_bound ? $::link_bound : $least + 1.0 }]
    set choice ""
    foreach candidate $candidates {
      lassign $candidate key unit distance skew
      if { $distance <= $reach && $skew <= $limit && ($choice eq "" || $distance < $choice_distance) } {
        set choice $key
        set choice_unit $unit
        set choice_distance $distance
      }
    }

    set units [dict get $groups $choice]
    dict unset groups $choice
    set unit $choice_unit
    set placed {}
    while { 1 } {
      lappend placed $unit
      set units [lsearch -all -inline -exact -not $units $unit]
      set point $::location([lindex $unit end])
      if { [llength $units] == 0 } {
        break
      }
      set unit [lindex [nearest_unit $units $point] 0]
    }
    if { [dict size $groups] == 0 } {
      set closer [lindex [nearest_unit [closing_units $placed] $finish] 0]
      set placed [concat [lsearch -all -inline -exact -not $placed $closer] [list $closer]]
    }
    foreach unit $placed {
      set result [concat $result $unit]
    }
    set last [lindex $result end]
    set point $::location($last)
  }
  return $result
}

proc port_center { name } {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# flops of each chain
# The placed strips are about 21 um wide, and a leaf net's flops spread over
# up to 40 um, so most leaf nets fall into two or three chains, and each
# share costs its chain a crossing between leaf nets. With
# SCAN_RESTITCH_REGROUP the compute chains are dealt out again as strips of
# whole leaf nets, west to east by the nets' mean x, each chain keeping its
# placed length; a leaf net at a strip's edge is split between two chains.
proc unit_x { unit } {
  return [lindex $::location([lindex $unit 0]) 0]
}

proc deal_by_leaf { orders } {
  set followers {}
  set all {}
  foreach order $orders {
    foreach flop $order {
      lappend all $flop
      if { [info exists ::follower($flop)] } {
        lappend followers $::follower($flop)
      }
    }
  }
  set groups [dict create]
  foreach flop $all {
    if { $flop in $followers } {
      continue
    }
    set unit [unit_of $flop]
    set entry_net [lindex $::flop_clock([lindex $unit 0]) 0]
    set exit_net [lindex $::flop_clock([lindex $unit end]) 0]
    set key [expr { $entry_net eq $exit_net ? $entry_net : "unit [lindex $unit 0]" }]
    dict lappend groups $key $unit
  }
  set keyed {}
  dict for {key units} $groups {
    set sum 0.0
    set count 0
    foreach unit $units {
      foreach flop $unit {
        set sum [expr { $sum + [lindex $::location($flop) 0] }]
        incr count
      }
    }
    set by_x [lsort -real -index 0 [lmap unit $units { list [unit_x $unit] $unit }]]
    lappend keyed [list [expr { $sum / $count }] [lmap entry $by_x { lindex $entry 1 }]]
  }
  set queue [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]

  # chains from west to east by their scan_in pins, each to its placed length
  set ports {}
  for { set i 0 } { $i < [llength $orders] } { incr i } {
    lappend ports [list $i [lindex [port_center "scan_in\[$i\]"] 0]]
  }
  set members [lrepeat [llength $orders] {}]
  set split 0
  foreach entry [lsort -integer -index 1 $ports] {
    set i [lindex $entry 0]
    set need [llength [lindex $orders $i]]
    set taken {}
    while { $need > 0 && [llength $queue] > 0 } {
      set units [lindex $queue 0]
      set size [llength [concat {*}$units]]
      if { $size <= $need } {
        set taken [concat $taken {*}$units]
        incr need -$size
        set queue [lrange $queue 1 end]
        continue
      }
      # west part of the group, unit by unit, to the exact length
      set rest {}
      foreach unit $units {
        if { [llength $unit] <= $need } {
          set taken [concat $taken $unit]
          incr need -[llength $unit]
        } else {
          lappend rest $unit
        }
      }
      if { [llength $rest] == [llength $units] } {
        break
      }
      lset queue 0 $rest
      incr split
    }
    if { $need != 0 } {
      error "scan chain $i: [expr { [llength [lindex $orders $i]] - $need }] flops dealt, not [llength [lindex $orders $i]]"
    }
    lset members $i $taken
  }
  if { [llength $queue] > 0 } {
    error "[llength [concat {*}[concat {*}$queue]]] flops left over after dealing the chains"
  }
  puts "flow: compute chains dealt out by leaf net: [dict size $groups] groups, $split split between two chains"
  return $members
}

set members [lmap chain $chains { lindex $chain 0 }]
if { $regroup } {
  set dealt [deal_by_leaf [lrange $members 0 [expr { $compute_chains - 1 }]]]
  set members [concat $dealt [lrange $members $compute_chains end]]
}

# new orders
set orders {}
set report [open $::env(REPORTS_DIR)/4_scan_restitch.rpt w]
puts $report "chain\tposition\tlaunch\tcapture\tlaunch_leaf\tcapture_leaf\tlaunch_early_ps\tcapture_late_ps\tskew_ps\tdistance_um"
set totals {0 0 0 0.0}
set totals_before {0 0 0 0.0}
for { set i 0 } { $i < $chain_count } { incr i } {
  set order [lindex $chains $i 0]
  set ordered [new_order [lindex $members $i] [port_center "scan_in\[$i\]"] [port_center "scan_out\[$i\]"]]
  if { [lsort $ordered] ne [lsort [lindex $members $i]] } {
    error "chain $i: the new order does not hold the chain's own flops"
  }
  lappend orders $ordered

  for { set k 1 } { $k < [llength $ordered] } { incr k } {
    set launch [lindex $ordered [expr { $k - 1 }]]
    set capture [lindex $ordered $k]
    lassign $::flop_clock($launch) launch_net launch_early
    lassign $::flop_clock($capture) capture_net capture_early capture_late
    puts $report [format "%d\t%d\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $i $k [$launch getName] [$capture getName] \
      $launch_net $capture_net $launch_early $capture_late [link_skew $launch $capture] \
      [expr { double([scan_distance $::location($launch) $::location($capture)]) / $dbu }]]
  }

  set before [link_figures $order]
  set after [link_figures $ordered]
  lassign $after same within beyond wire
  puts [format "flow: scan chain %d: %d flops, %d links on the same leaf net, %d crossings within %.1f ps, %d beyond it, %.0f um of links (placed order: %d, %d, %d, %.0f um)" \
    $i [llength $ordered] $same $within $::link_bound $beyond $wire {*}[lrange $before 0 2] [lindex $before 3]]
  set totals [lmap total $totals value $after { expr { $total + $value } }]
  set totals_before [lmap total $totals_before value $before { expr { $total + $value } }]
}
close $report
set compute_lengths [lmap ordered [lrange $orders 0 [expr { $compute_chains - 1 }]] { llength $ordered }]
puts [format "flow: scan links: %d on the same leaf net, %d crossings within %.1f ps, %d beyond it, %.0f um (placed order: %d, %d, %d, %.0f um), %d pairs kept in order, %d links kept as placed, compute chains %d to %d flops" \
  {*}[lrange $totals 0 1] $::link_bound {*}[lrange $totals 2 3] {*}$totals_before $kept $held \
  [tcl::mathfunc::min {*}$compute_lengths] [tcl::mathfunc::max {*}$compute_lengths]]

# rewiring
# the nets that the old links and port feeds leave behind are collected first,
# so the repeaters that placement repair put on them can go once unused
set cells_before [llength [$block getInsts]]
set placed_before [dict create]
foreach chain $chains {
  set previous ""
  foreach flop [lindex $chain 0] {
    dict set placed_before $flop $previous
    set previous $flop
  }
}
set touched {}
for { set i 0 } { $i < $chain_count } { incr i } {
  foreach flop [lindex $chains $i 0] {
    lappend touched [[[$flop findITerm SI] getNet] getName]
  }
  set port_net [[$block findBTerm "scan_out\[$i\]"] getNet]
  set driver [scan_driver $port_net]
  if { $driver != "NULL" } {
    foreach iterm [scan_inputs [$driver getInst]] {
      lappend touched [[$iterm getNet] getName]
    }
  }
  lappend touched [$port_net getName]
}

proc qn_net { flop } {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

for { set i 0 } { $i < $chain_count } { incr i } {
  lassign [lindex $chains $i] order head
  # a link that the new order keeps stays as placed, repeaters and all; a
  # chain's new first flop may have headed another chain
  set net $head
  set previous ""
  foreach flop [lindex $orders $i] {
    if { $previous ne [dict get $placed_before $flop] || ($previous eq "" && [[$flop findITerm SI] getNet] ne $head) } {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
    }
    set net [qn_net $flop]
    set previous $flop
  }
  if { [lindex $orders $i end] eq [lindex $order end] } {
    continue
  }

  # the new last flop feeds the port buffer, or the port
  set bterm [$block findBTerm "scan_out\[$i\]"]
  set driver [scan_driver [$bterm getNet]]
  if { $driver != "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    # the port buffers are kept from repair, and odb keeps them from rewiring too
    set buffer [$driver getInst]
    set touch [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    set input [lindex [scan_inputs $buffer] 0]
    $input disconnect
    $input connect $net
    $buffer setDoNotTouch $touch
  } else {
    $bterm disconnect
    $bterm connect $net
  }
}

# repeaters and nets left driving nothing
proc drop_unused { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 0
    }
  }
  set driver [scan_driver $net]
  set removed 0
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    if { ![scan_repeater $inst] || [$inst isDoNotTouch] } {
      return 0
    }
    set feeds {}
    foreach iterm [scan_inputs $inst] {
      lappend feeds [[$iterm getNet] getName]
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach feed $feeds {
      incr removed [drop_unused $feed]
    }
  }
  if { [$block findNet $name] != "NULL" } {
    odb::dbNet_destroy [$block findNet $name]
  }
  return $removed
}
set removed 0
foreach name [lsort -unique $touched] {
  incr removed [drop_unused $name]
}

# chains as rewired
for { set i 0 } { $i < $chain_count } { incr i } {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set length 0
  set inversions 0
  while { $length <= [llength $flops] } {
    lassign [scan_load $net] flop inverted
    if { $flop == "NULL" } {
      break
    }
    if { $flop != [lindex $orders $i $length] } {
      error "chain $i: flop $length is [$flop getName] after rewiring, not [[lindex $orders $i $length] getName]"
    }
    incr length
    incr inversions $inverted
    set net [[$flop findITerm QN] getNet]
  }
  lassign [scan_port $net] port inverted
  incr inversions $inverted
  if { $length != [llength [lindex $orders $i]] || $port != "scan_out\[$i\]" } {
    error "chain $i: $length flops up to '$port' after rewiring"
  }
  set polarity [expr { ($length + $inversions) % 2 ? "inverted" : "true" }]
  set placed_polarity [expr { [lindex $chains $i 2] ? "inverted" : "true" }]
  puts "flow: scan chain $i rewired: $length flops to scan_out\[$i\], scan_out $polarity (placed: $placed_polarity)"
}
set cells_after [llength [$block getInsts]]
if { $cells_after > $cells_before } {
  error "rewiring the chains added [expr { $cells_after - $cells_before }] cells"
}
puts "flow: scan chains rewired, $removed repeaters removed, $cells_before cells before and $cells_after after"

# scan enable tree
# both modes hold scan_en constant, so the timer gives its tree no slews and
# repair leaves it as placement built it; its slews are repaired here with
# the constant lifted, against the placement's wire estimate with a margin
# for the routed wires, and its cells are then kept from later resizing,
# which would see no slew on it either
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN)

set tree {}
set nets [list [[$block findBTerm scan_en] getNet]]
while { [llength $nets] > 0 } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $inst ni $tree } {
        lappend tree $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set nets $next
}
foreach inst $tree {
  $inst setDoNotTouch 1
}
puts "flow: scan enable tree of [llength $tree] buffers and inverters repaired for slew and held"
