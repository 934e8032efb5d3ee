# needs the flow's environment: PLACED_DEF and the settings of flow/config.mk

set settings {
  PLACED_DEF TECH_LEF SC_LEF ADDITIONAL_LEFS DIE_AREA CORE_AREA TARGET_UTILIZATION
  STRAP_PITCH_M8 SRAM_CHANNEL MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER
  SUPPLY_PIN_LAYER SCAN_CHAINS_COMPUTE SCAN_CHAINS_MANAGEMENT
}
foreach name $settings {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "check: FAIL setting $name is missing"
    exit 1
  }
}

set failures 0
proc check { ok message } {
  if { $ok } {
    puts "check: pass $message"
  } else {
    puts "check: FAIL $message"
    incr ::failures
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { double($value) / $::dbu }]
}
set tolerance 2

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_expected [lmap value $::env(DIE_AREA) { expr { round($value * $dbu) } }]
set core_expected [lmap value $::env(CORE_AREA) { expr { round($value * $dbu) } }]
check [expr { [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] == $die_expected }] \
  "die is $::env(DIE_AREA) as the flow settings give"
check [expr { [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] == $core_expected }] \
  "core is $::env(CORE_AREA) as the flow settings give"
set pitch [expr { round($::env(STRAP_PITCH_M8) * $dbu) }]
check [expr { [$die dy] % $pitch == 0 }] \
  [format "die height %.3f um is a whole number of %s um M8 pitches" [um [$die dy]] $::env(STRAP_PITCH_M8)]
set aspect [expr { double([$die dx]) / [$die dy] }]
set aspect_min [expr { [info exists ::env(OUTLINE_ASPECT_MIN)] ? $::env(OUTLINE_ASPECT_MIN) : 1.8 }]
set aspect_max [expr { [info exists ::env(OUTLINE_ASPECT_MAX)] ? $::env(OUTLINE_ASPECT_MAX) : 2.3 }]
check [expr { $aspect > $aspect_min && $aspect < $aspect_max }] \
  [format "die is %.2f times as wide as tall, within %s to %s" $aspect $aspect_min $aspect_max]
if { [info exists ::env(OUTLINE_MAX_WIDTH)] && $::env(OUTLINE_MAX_WIDTH) ne "" } {
  check [expr { [$die dx] <= round($::env(OUTLINE_MAX_WIDTH) * $dbu) }] \
    [format "die width %.3f um is at most %s um" [um [$die dx]] $::env(OUTLINE_MAX_WIDTH)]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
check [expr { [$core dx] % $site_width == 0 }] \
  [format "core width %.3f um is a whole number of %.3f um sites" [um [$core dx]] [um $site_width]]

# utilization: cells without taps, with the SRAMs, over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { [$master getType] == "CORE_WELLTAP" } {
    lappend taps $inst
  } else {
    set cell_area [expr { $cell_area + $area }]
    lappend cells $inst
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]]) }]
set target $::env(TARGET_UTILIZATION)
check [expr { $utilization >= $target - 1 && $utilization <= $target + 8 }] \
  [format "utilization %.1f%% after placement and repair, floorplan target %s%%" $utilization $target]

# SRAM rows: tap SRAMs 0 to 3 north, tap SRAMs 4 and 5 and history SRAMs 6
# and 7 south, unless SRAM_ROWS names them
set sram_rows {north {0 1 2 3} south {4 5 6 7}}
if { [info exists ::env(SRAM_ROWS)] } {
  set sram_rows $::env(SRAM_ROWS)
}
check [expr { [llength $macros] == 8 }] "[llength $macros] SRAMs"
set north {}
set south {}
# a row stands up to one M4 track pitch off its edge, to put the pins on tracks
set track_pitch [expr { round(0.048 * $dbu) }]
foreach inst $macros {
  set box [$inst getBBox]
  if { [$core yMax] - [$box yMax] >= 0 && [$core yMax] - [$box yMax] <= $track_pitch } {
    lappend north [list [$box xMin] $inst]
  } elseif { [$box yMin] - [$core yMin] >= 0 && [$box yMin] - [$core yMin] <= $track_pitch } {
    lappend south [list [$box xMin] $inst]
  } else {
    check 0 "SRAM [$inst getName] lies on neither the north nor the south core edge"
  }
}
# pins of an SRAM lie on its west edge unless mirrored about the y axis
proc pin_side { orient } {
  return [expr { $orient in {MY R180} ? "east" : "west" }]
}
set channel [expr { round($::env(SRAM_CHANNEL) * $dbu) }]
foreach row {north south} numbers [list [dict get $sram_rows north] [dict get $sram_rows south]] \
        flipped {{MX R180} {R0 MY}} {
  set members [lsort -integer -index 0 [set $row]]
  check [expr { [llength $members] == 4 }] "$row row holds [llength $members] SRAMs"
  if { [llength $members] != 4 } {
    continue
  }
  set boxes [lmap member $members { [lindex $member 1] getBBox }]
  set insts [lmap member $members { lindex $member 1 }]
  check [expr { [[lindex $boxes 3] xMax] == [$core xMax] }] "$row row ends at the core's east edge"
  set gap01 [expr { [[lindex $boxes 1] xMin] - [[lindex $boxes 0] xMax] }]
  set gap12 [expr { [[lindex $boxes 2] xMin] - [[lindex $boxes 1] xMax] }]
  set gap23 [expr { [[lindex $boxes 3] xMin] - [[lindex $boxes 2] xMax] }]
  check [expr { abs($gap01 - $channel) <= $tolerance && abs($gap23 - $channel) <= $tolerance }] \
    [format "$row channels %.3f and %.3f um" [um $gap01] [um $gap23]]
  check [expr { $gap12 == 0 }] "$row middle SRAMs abut back to back"
  set sides [lmap inst $insts { pin_side [$inst getOrient] }]
  check [expr { $sides == {east west east west} }] "$row pins face the channels ($sides)"
  set orients [lmap inst $insts { $inst getOrient }]
  set facing 1
  foreach orient $orients {
    if { $orient ni $flipped } {
      set facing 0
    }
  }
  check $facing "$row control pins face the band between the rows ($orients)"
  set names [lmap inst $insts { $inst getName }]
  set found [lmap name $names { expr { [regexp {u_sram([0-7])\.} $name -> number] ? $number : "?" } }]
  check [expr { $found == $numbers }] "$row row holds SRAMs $found from west to east"
}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  lassign [$inst getOrigin] x y
  set ok [expr { [$inst getPlacementStatus] in {FIRM LOCKED COVER} && $x % $grid == 0 && $y % $grid == 0 }]
  check $ok "SRAM [$inst getName] is fixed on the grid at [um $x] [um $y] [$inst getOrient]"
}

# keep-outs: no cell on an SRAM or within the row halo above and below it
set halo [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
set intruders 0
foreach inst [concat $cells $taps] {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if { [$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] &&
         [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax] } {
      incr intruders
      if { $intruders <= 5 } {
        puts "check: [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
check [expr { $intruders == 0 }] "$intruders cells in SRAM keep-outs"

# channels keep tapped rows
foreach row {north south} {
  set members [lsort -integer -index 0 [set $row]]
  foreach {left right} {0 1 2 3} {
    if { [llength $members] != 4 } {
      continue
    }
    set west [[lindex [lindex $members $left] 1] getBBox]
    set east [[lindex [lindex $members $right] 1] getBBox]
    set count 0
    foreach tap $taps {
      set box [$tap getBBox]
      if { [$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin] &&
           [$box yMax] > [$west yMin] && [$box yMin] < [$west yMax] } {
        incr count
      }
    }
    check [expr { $count >= 2 * [$west getDY] / 270 }] "$row channel $left-$right holds $count taps"
  }
}

# pins by side, layer and twin
proc pin_of { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc side_of { pin } {
  lassign $pin layer x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  if { $x0 == [$die xMin] } { return west }
  if { $x1 == [$die xMax] } { return east }
  if { $y1 == [$die yMax] } { return north }
  if { $y0 == [$die yMin] } { return south }
  return inside
}
set sides {
  west {{eq_sample\[\d+\]} clk mgmt_clk rst_n mgmt_rst_n scan_en eq_idle_req}
  east {{dec_symbol\[\d+\]} {dec_error\[\d+\]} dec_valid}
  north {{pkt_in_\w+(\[\d+\])?} {scan_in\[\d+\]}}
  south {{pkt_out_\w+(\[\d+\])?} {scan_out\[\d+\]}}
}
set layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set misplaced 0
set bterms 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  incr bterms
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if { [regexp "^${pattern}\$" $name] } {
        set expected $side
      }
    }
  }
  set pin [pin_of $name]
  set side [side_of $pin]
  if { $side != $expected || [lindex $pin 0] ni [dict get $layers $expected] } {
    incr misplaced
    puts "check: pin $name is on the $side edge on [lindex $pin 0], expected $expected"
  }
}
check [expr { $misplaced == 0 }] "$bterms signal pins on their edges and layers"

set west_third [expr { [$die xMin] + [$die dx] / 3 }]
set twins 0
set twin_faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(pkt_in_|scan_in)} $name] } {
    continue
  }
  incr twins
  set twin [string map {pkt_in_ pkt_out_ scan_in scan_out} $name]
  set a [pin_of $name]
  set b [pin_of $twin]
  if { $b == {} } {
    incr twin_faults
    puts "check: $name has no twin $twin"
    continue
  }
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  if { $layer_a != $layer_b || $ax0 != $bx0 || $ax1 != $bx1 || $ax1 > $west_third } {
    incr twin_faults
    puts [format "check: %s (%s x %.3f-%.3f) and %s (%s x %.3f-%.3f) differ or leave the west third" \
      $name $layer_a [um $ax0] [um $ax1] $twin $layer_b [um $bx0] [um $bx1]]
  }
}
check [expr { $twins == 28 && $twin_faults == 0 }] \
  "$twins north pins with south twins at the same x, layer and width, in the west third"

# routing layers
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
check [expr { $highest <= [[$tech findLayer M7] getRoutingLevel] && $lowest >= 1 }] \
  "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  foreach shape [$wire getShapes] {
    if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $highest } {
      incr high_wires
    }
  }
}
check [expr { $high_wires == 0 }] "$high_wires signal wires above $::env(MAX_ROUTING_LAYER)"

set supply_layer $::env(SUPPLY_PIN_LAYER)
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set boxes {}
  set straps {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box xMax]]
        if { [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax] } {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  # pins at the die edge may only be the ends of the full-height straps
  set wrong 0
  foreach box $boxes {
    lassign $box layer x0 x1
    if { $layer != $supply_layer || [list $x0 $x1] ni $straps } {
      incr wrong
    }
  }
  check [expr { [llength $straps] > 0 && $wrong == 0 }] \
    "$name has [llength $straps] pin straps on $supply_layer over the full height, $wrong other pins"

  # M8 straps repeat at the pitch, so they continue into a copy stepped above
  set offsets {}
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M8" && [$box getDX] > [$box getDY] } {
        lappend offsets [expr { ([$box yMin] - [$die yMin]) % $pitch }]
        incr straps
      }
    }
  }
  set offsets [lsort -unique $offsets]
  check [expr { [llength $offsets] == 1 && $straps == [$die dy] / $pitch }] \
    "$name has $straps M8 straps, one every M8 pitch"
}

# scan chains: from scan_in[i] through SI pins to scan_out[i]
proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}
proc clock_root { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [$bterm getName]
    }
  }
  set iterm [driver $net]
  if { $iterm == "NULL" } {
    return unknown
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    return [clock_root [[$inst findITerm CLK] getNet]]
  }
  foreach input [$inst getITerms] {
    if { [$input isInputSignal] && [$input getNet] != "NULL" } {
      return [clock_root [$input getNet]]
    }
  }
  return unknown
}
# the flop whose SI a net reaches, through repeaters that repair put in, and
# the number of inverters on the way; a repeater tree serves one driver's net,
# so it holds at most one SI, and repair can make it several levels deep on a
# flop that also drives wide logic (eight levels followed)
proc scan_load { net { depth 0 } } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" } {
      return [list [$iterm getInst] 0]
    }
  }
  if { $depth < 8 } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lassign [scan_load [$output getNet] [expr { $depth + 1 }]] flop inversions
            if { $flop != "NULL" } {
              return [list $flop [expr { $inversions + [string match INV* $master] }]]
            }
          }
        }
      }
    }
  }
  return [list NULL 0]
}
# the ports that a chain's last net reaches, through repeaters; before the
# port buffers go in, the last flop of a chain may drive its scan_out port and
# a functional output port on one net
proc reaches_ports { net { depth 0 } } {
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  if { $depth < 8 } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend ports {*}[reaches_ports [$output getNet] [expr { $depth + 1 }]]
          }
        }
      }
    }
  }
  return $ports
}

set scan_flops 0
foreach inst $cells {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set chains [expr { $::env(SCAN_CHAINS_COMPUTE) + $::env(SCAN_CHAINS_MANAGEMENT) }]
set found 0
set stitched 0
set lengths {compute {} management {}}
for { set i 0 } { $i < $chains } { incr i } {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  if { $bterm == "NULL" } {
    check 0 "scan_in\[$i\] exists"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set domains {}
  set last NULL
  while { $length <= $scan_flops } {
    lassign [scan_load $net] flop inverted
    if { $flop == "NULL" } {
      break
    }
    set root [clock_root [[$flop findITerm CLK] getNet]]
    dict set domains $root 1
    incr length
    incr inversions $inverted
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  set ports [reaches_ports $net]
  set port [expr { "scan_out\[$i\]" in $ports ? "scan_out\[$i\]" : [lindex $ports 0] }]
  set roots [dict keys $domains]
  set domain [expr { $roots == "clk" ? "compute" : ($roots == "mgmt_clk" ? "management" : "mixed") }]
  set polarity [expr { ($length + $inversions) % 2 ? "inverted" : "true" }]
  check [expr { $port == "scan_out\[$i\]" && $domain != "mixed" }] \
    "chain $i: $length flops, $domain domain ($roots), ends at $port, scan_out $polarity"
  if { $domain != "mixed" } {
    dict lappend lengths $domain $length
  }
  incr stitched $length
  incr found

  # the last flop takes nothing from another domain or a reset pin
  if { $last != "NULL" } {
    set nets [list [[$last findITerm D] getNet]]
    set foreign 0
    for { set level 0 } { $level < 4 } { incr level } {
      set next {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if { [$bterm getName] in {rst_n mgmt_rst_n} } {
            set foreign 1
          }
        }
        set iterm [driver $net]
        if { $iterm == "NULL" } {
          continue
        }
        set inst [$iterm getInst]
        if { [regexp {^SDF} [[$inst getMaster] getName]] } {
          if { [clock_root [[$inst findITerm CLK] getNet]] ni $roots } {
            set foreign 1
          }
          continue
        }
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            lappend next [$input getNet]
          }
        }
      }
      set nets $next
    }
    check [expr { !$foreign }] "chain $i does not end on a synchronizer's first stage ([$last getName])"
  }
}
check [expr { $stitched == $scan_flops }] "$stitched of $scan_flops scan flops are in the chains"
set compute [dict get $lengths compute]
set management [dict get $lengths management]
check [expr { [llength $compute] == $::env(SCAN_CHAINS_COMPUTE) && [llength $management] == $::env(SCAN_CHAINS_MANAGEMENT) }] \
  "[llength $compute] compute chains and [llength $management] management chain"
if { [llength $compute] > 0 } {
  set spread [expr { [tcl::mathfunc::max {*}$compute] - [tcl::mathfunc::min {*}$compute] }]
  check [expr { $spread <= 2 }] "compute chains balanced: $compute"
}

if { $failures > 0 } {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all passed"
