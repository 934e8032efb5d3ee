# clock wires on the upper metal
# the platform's clock wire value is that of the lower layers, nearly three
# times the resistance of M5, where the trunks of the tree run
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_sequential { inst } {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# root gate and idle controller
set root_gate [get_cells u_clock_control.u_root_gate*]
set idle_flops [get_cells u_clock_control.idle_count*]
if { [llength $root_gate] != 1 || [llength $idle_flops] == 0 } {
  error "root gate or idle controller not found"
}
set anchors {}
foreach cell [concat $root_gate $idle_flops] {
  lappend anchors [$block findInst [get_full_name $cell]]
}

# logic between them: the fan-in of the gate enable and of the counter that
# drives nothing else
set cone {}
set frontier {}
foreach inst $anchors {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getName] ni {CLK SE SI} } {
      lappend frontier [$iterm getNet]
    }
  }
}
for { set level 0 } { $level < 8 && [llength $frontier] > 0 } { incr level } {
  set next {}
  foreach net $frontier {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [is_sequential $inst] || $inst in $cone || $inst in $anchors } {
      continue
    }
    lappend cone $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend next [$iterm getNet]
      }
    }
  }
  set frontier $next
}
set changed 1
while { $changed } {
  set changed 0
  set kept {}
  foreach inst $cone {
    set own 1
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] && [$load getInst] ni $cone && [$load getInst] ni $anchors } {
          set own 0
        }
      }
      if { [llength [[$iterm getNet] getBTerms]] > 0 } {
        set own 0
      }
    }
    if { $own } {
      lappend kept $inst
    } else {
      set changed 1
    }
  }
  set cone $kept
}

# beside the clk pin, the gate on the pin's row and the rest above and below it
set pin_box [[$block findBTerm clk] getBBox]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set core [$block getCoreArea]
set site_x [expr { [$core xMin] + round(0.6 * $dbu) }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_y [expr { [$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height }]
set offsets {0 1 -1 2 -2 3 -3 4 -4}
set index 0
foreach inst [concat $anchors $cone] {
  set y [expr { $row_y + [lindex $offsets [expr { $index % [llength $offsets] }]] * $row_height }]
  set x [expr { $site_x + ($index / [llength $offsets]) * round(2.0 * $dbu) }]
  $inst setLocation $x $y
  incr index
}
puts [format "flow: root gate, %d idle flops and %d gates of their logic moved beside clk at y %.2f um" \
  [llength $idle_flops] [llength $cone] [expr { double($pin_y) / $dbu }]]
detailed_placement
check_placement

# the tree builder moves clock gates towards their sinks, which would take the
# root gate away from the pin
[lindex $anchors 0] setPlacementStatus FIRM

# SRAM clock pins
# they stay off the net while the tree is built, or the builder gives them a
# tree of their own, clocked well before the registers; the hook after the
# tree hangs them on the register tree
set ::sram_clock_pins {}
set ::sram_clock_net ""
foreach cell [get_cells -filter "ref_name == fakeram7_128x64" *] {
  set pin [get_pins [get_full_name $cell]/clk]
  set net [get_nets -of_objects $pin]
  if { $::sram_clock_net eq "" } {
    set ::sram_clock_net [get_full_name $net]
  } elseif { $::sram_clock_net ne [get_full_name $net] } {
    error "SRAM clock pins lie on more than one net"
  }
  lappend ::sram_clock_pins [get_full_name $pin]
  disconnect_pin $::sram_clock_net $pin
}
puts "flow: [llength $::sram_clock_pins] SRAM clock pins taken off $::sram_clock_net"
