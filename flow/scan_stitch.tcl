# scan chains by location after the first global placement
# seven chains cover the compute domain in vertical strips of equal flop count
# and one covers the management domain, each running north to south from
# scan_in[i] to scan_out[i]. Every link goes from QN to SI, so the chains invert:
# flop k of a chain, counted from 1 at scan_in[i], stores the bit shifted in
# there inverted when k is even, and scan_out[i] gives it inverted when the
# chain length is odd. A synchronizer's first stage is always followed by its
# own second stage, so no chain ends on it and its output reaches no other flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set compute_chains $::env(SCAN_CHAINS_COMPUTE)
set ::scan_band [expr { 5.4 * $dbu }]
set async_inputs {rst_n mgmt_rst_n}

proc is_flop { inst } {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc output_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms { inst } {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# clock port behind a flop, through repeaters and clock gates
proc clock_root { net } {
  upvar #0 clock_roots roots
  if { [info exists roots($net)] } {
    return $roots($net)
  }
  set root unknown
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set root [$bterm getName]
    }
  }
  set driver [output_iterm $net]
  if { $root == "unknown" && $driver != "NULL" } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif { [is_repeater $inst] } {
      set root [clock_root [[lindex [input_iterms $inst] 0] getNet]]
    }
  }
  set roots($net) $root
  return $root
}

# domains and ports that a flop's D pin sees within a few levels of logic
proc d_sources { flop depth } {
  set sources {}
  set nets [list [[$flop findITerm D] getNet]]
  for { set level 0 } { $level < $depth && [llength $nets] > 0 } { incr level } {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "INPUT" } {
          lappend sources [$bterm getName]
        }
      }
      set driver [output_iterm $net]
      if { $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { [info exists ::domain_of($inst)] } {
        lappend sources $::domain_of($inst)
      } else {
        foreach iterm [input_iterms $inst] {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $sources]
}

# flops that a flop's QN reaches through a few levels of logic
proc qn_loads { flop depth } {
  set loads {}
  set ports 0
  set net [[$flop findITerm QN] getNet]
  if { $net == "NULL" } {
    return [list {} 0]
  }
  set nets [list $net]
  for { set level 0 } { $level < $depth && [llength $nets] > 0 } { incr level } {
    set next {}
    foreach net $nets {
      incr ports [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_flop $inst] } {
          lappend loads $inst
        } elseif { ![string match ICG* [[$inst getMaster] getName]] } {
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

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if { [is_flop $inst] } {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    switch $root {
      clk { set ::domain_of($inst) compute }
      mgmt_clk { set ::domain_of($inst) management }
      default { error "scan flop [$inst getName] is clocked from $root" }
    }
    lappend flops $inst
  }
}

# synchronizer pairs: a first stage takes another domain or an asynchronous
# input, and its output goes to one flop of its own domain. Data registers
# that take a held value across the domains look alike and are kept in order
# too, which costs nothing.
set follower {}
set followed {}
foreach flop $flops {
  set foreign 0
  foreach source [d_sources $flop 4] {
    if { ($source in {compute management} && $source != $::domain_of($flop)) || $source in $async_inputs } {
      set foreign 1
    }
  }
  if { !$foreign } {
    continue
  }
  lassign [qn_loads $flop 3] loads ports
  set next [lindex $loads 0]
  if { [llength $loads] != 1 || $ports != 0 || $::domain_of($next) != $::domain_of($flop) ||
       [dict exists $followed $next] || $next == $flop } {
    continue
  }
  # no loop: the new link must not lead back to this flop
  set head $flop
  while { [dict exists $followed $head] } {
    set head [dict get $followed $head]
  }
  set tail $next
  while { [dict exists $follower $tail] } {
    set tail [dict get $follower $tail]
  }
  if { $tail == $head || $tail == $flop } {
    continue
  }
  dict set follower $flop $next
  dict set followed $next $flop
  puts "flow: kept in order: [$flop getName] -> [$next getName]"
}

# placement units: a flop, or flops kept in order behind a first stage
set units {compute {} management {}}
set placed 0
foreach flop $flops {
  if { [dict exists $followed $flop] } {
    continue
  }
  set unit [list $flop]
  while { [dict exists $follower [lindex $unit end]] } {
    lappend unit [dict get $follower [lindex $unit end]]
  }
  incr placed [llength $unit]
  lassign [center $flop] x y
  dict lappend units $::domain_of($flop) [list $x $y $unit]
}
if { $placed != [llength $flops] } {
  error "[expr { [llength $flops] - $placed }] flops left out of the chains"
}

# serpentine from north to south, alternating east and west by band
proc serpentine { units } {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr { int(($::ymax - $y) / $::scan_band) }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $key $unit]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}
set ::ymax [[$block getDieArea] yMax]

# strips of the compute domain with equal flop counts
set compute [lsort -integer -index 0 [dict get $units compute]]
set total 0
foreach unit $compute {
  incr total [llength [lindex $unit 2]]
}
set chains {}
set strip {}
set count 0
set index 1
foreach unit $compute {
  lappend strip $unit
  incr count [llength [lindex $unit 2]]
  if { $count >= $index * $total / double($compute_chains) && $index < $compute_chains } {
    lappend chains [list compute $strip]
    set strip {}
    incr index
  }
}
lappend chains [list compute $strip]
lappend chains [list management [dict get $units management]]

# chains to scan ports: compute chains on 0 to 6, the management chain on 7,
# and the compute strips on their ports from west to east
proc pin_x { name } {
  set box [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  return [[$box getBBox] xMin]
}
set compute_ports {}
for { set i 0 } { $i < $compute_chains } { incr i } {
  lappend compute_ports [list $i [pin_x "scan_in\[$i\]"]]
}
set ports [concat [lsort -integer -index 1 $compute_ports] [list [list $compute_chains 0]]]

# stitching
proc qn_net { flop } {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# removes a net that feeds nothing, with the cell that drives it
proc remove_unused { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver [output_iterm $net]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    foreach iterm [input_iterms $inst] {
      set feed [$iterm getNet]
      $iterm disconnect
      remove_unused $feed
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# the chain's last QN drives the port, through the port buffer if there is one
proc drive_port { port net } {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  set driver [output_iterm $old]
  if { $driver != "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    set input [lindex [input_iterms [$driver getInst]] 0]
    set feed [$input getNet]
    $input disconnect
    $input connect $net
    remove_unused $feed
  } else {
    $bterm connect $net
    remove_unused $old
  }
}

set links 0
for { set i 0 } { $i < [llength $chains] } { incr i } {
  lassign [lindex $chains $i] domain strip
  set port [lindex [lindex $ports $i] 0]
  set order {}
  foreach unit [serpentine $strip] {
    set order [concat $order [lindex $unit 2]]
  }
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [qn_net $flop]
    incr links
  }
  drive_port "scan_out\[$port\]" $net
  set polarity [expr { [llength $order] % 2 ? "inverted" : "true" }]
  puts "flow: chain $port $domain [llength $order] flops, scan_out $polarity"
}
puts "flow: $links flops stitched into [llength $chains] chains"
