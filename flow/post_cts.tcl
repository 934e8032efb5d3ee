set block [ord::get_db_block]

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# SRAM clock pins onto the register tree
# a layout may name a script of its own for them in SRAM_CLOCK_TREE_TCL
if { [env_var_exists_and_non_empty SRAM_CLOCK_TREE_TCL] } {
  source $::env(SRAM_CLOCK_TREE_TCL)
} else {
  # Each SRAM gets a buffer of its own beside its clock pin, fed from a net of
  # the tree that was built on its old net, and clocked like the registers on
  # average. The feeding net is the nearest one with the right arrival; a second
  # pass corrects the guess of the buffer's delay with the measured arrival.
  # Nets behind other clock gates or with the clock inverted are left out.
  set buffer_cell BUFx4_ASAP7_75t_SL
  set total 0.0
  set registers [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]
  foreach pin $registers {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  set target [expr { $total / [llength $registers] }]

  # an SRAM clock pin may be set this far ahead of the register mean, in ps,
  # so that its inputs meet the SRAM's long hold time without hold cells
  set lead 0.0
  if { [env_var_exists_and_non_empty SRAM_CLOCK_LEAD] } {
    set lead $::env(SRAM_CLOCK_LEAD)
  }
  set sram_target [expr { $target - $lead }]

  set candidates {}
  set nets [list [list [$block findNet $::sram_clock_net] 0]]
  while { [llength $nets] > 0 } {
    set next {}
    foreach entry $nets {
      lassign $entry net inverted
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [is_repeater $inst] && [[$inst findITerm Y] getNet] != "NULL" } {
          lappend next [list [[$inst findITerm Y] getNet] [expr { $inverted ^ [regexp {INV} [[$inst getMaster] getName]] }]]
        }
      }
      if { !$inverted } {
        set driver [driver_of $net]
        set driver_pin [get_pins [string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
        lappend candidates [list [$net getName] [center $driver] [get_property $driver_pin arrival_max_rise]]
      }
    }
    set nets $next
  }

  proc feeding_net { candidates location arrival } {
    lassign $location x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_cost 0
    foreach candidate $candidates {
      lassign [lindex $candidate 1] driver_x driver_y
      set distance [expr { double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu }]
      set cost [expr { abs([lindex $candidate 2] - $arrival) + 0.5 * $distance }]
      if { $best eq "" || $cost < $best_cost } {
        set best $candidate
        set best_cost $cost
      }
    }
    return $best
  }

  set dbu [$block getDbUnitsPerMicron]
  set feeds {}
  set index 0
  foreach name $::sram_clock_pins {
    set pin [get_pins $name]
    lassign [split $name /] inst_name
    set location [center [[$block findInst $inst_name] findITerm clk]]
    set feed [feeding_net $candidates $location [expr { $sram_target - 45.0 }]]
    connect_pin [lindex $feed 0] $pin
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
      -location [lmap value $location { expr { double($value) / $dbu } }] \
      -buffer_name sram_clkbuf_$index -net_name sram_clk_$index]
    lappend feeds [list $name $buffer $feed $location]
    incr index
  }
  detailed_placement
  estimate_parasitics -placement

  foreach entry $feeds {
    lassign $entry name buffer feed location
    set error [expr { [get_property [get_pins $name] arrival_max_rise] - $sram_target }]
    set better [feeding_net $candidates $location [expr { [lindex $feed 2] - $error }]]
    if { [lindex $better 0] ne [lindex $feed 0] } {
      set input [get_pins [get_full_name $buffer]/A]
      disconnect_pin [lindex $feed 0] $input
      connect_pin [lindex $better 0] $input
    }
  }
  estimate_parasitics -placement
  foreach entry $feeds {
    lassign $entry name buffer
    set_dont_touch $buffer
    puts [format "flow: %s at %.1f ps, registers at %.1f ps on average" $name \
      [get_property [get_pins $name] arrival_max_rise] $target]
  }
}

# output ports behind buffers of their own
# a scan chain's last flop can drive its scan_out port and logic at once,
# with no port buffer left between them
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" } {
    continue
  }
  set driver [driver_of $net]
  if { $driver != "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [$net getITermCount] == 1 } {
    continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
  set port_net [odb::dbNet_create $block port_net_$name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells port_buffer_$name]
  puts "flow: [$bterm getName] gets a port buffer"
}
global_connect

# scan chains again, from the tree as built
if { [env_var_exists_and_non_empty SCAN_RESTITCH_TCL] } {
  source $::env(SCAN_RESTITCH_TCL)
}

# timing repair once the tree is built
# the constraints set port latencies from the mean clock arrival only once the
# tree exists, so they are read again before repair
set ::clock_tree_built 1
read_sdc $::env(PORTIA_SDC)
estimate_parasitics -placement
set repair_args {}
if { [env_var_exists_and_non_empty REPAIR_TIMING_ARGS] } {
  set repair_args $::env(REPAIR_TIMING_ARGS)
}
repair_timing_helper {*}$repair_args
detailed_placement
check_placement -verbose
