# SRAM clock tree of its own
# The eight SRAM clock pins get a small tree of their own: a BUFx12f beside
# each pin, whose 25 fF took a BUFx4 55 ps at SS, a BUFx12f for each row
# beside the pin nearest the row's middle, and a root buffer beside the
# register-tree net that feeds it. The feed and the root buffer's size are
# chosen together by the arrival they give the SRAM pins, with placement
# parasitics, nearest SRAM_CLOCK_LEAD ahead of the register mean. Eight
# buffers hung on one register-tree net, each with its own long wire to the
# rows, had slowed that net by more than a feed chosen by its driver's
# arrival allows for.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sram_tree_location { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [center $iterm] { expr { double($value) / $dbu } }]
}

proc sram_tree_arrivals { pins } {
  set arrivals {}
  foreach name $pins {
    lappend arrivals [get_property [get_pins $name] arrival_max_rise]
  }
  return $arrivals
}

proc sram_tree_mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# aim
set registers [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]
set total 0.0
foreach pin $registers {
  set total [expr { $total + [get_property $pin arrival_max_rise] }]
}
set target [expr { $total / [llength $registers] }]
set lead 0.0
if { [env_var_exists_and_non_empty SRAM_CLOCK_LEAD] } {
  set lead $::env(SRAM_CLOCK_LEAD)
}
set sram_target [expr { $target - $lead }]

# candidate feeds: nets of the register tree built on the SRAMs' old net,
# neither inverted nor behind another clock gate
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
      lappend candidates [list [$net getName] [sram_tree_location $driver] [get_property $driver_pin arrival_max_rise]]
    }
  }
  set nets $next
}
puts "flow: [llength $candidates] register-tree nets can feed the SRAM clock tree"

# leaf buffers beside the pins, on the root net to begin with
set root_net [$block findNet $::sram_clock_net]
set leaves {}
set index 0
foreach name $::sram_clock_pins {
  lassign [split $name /] inst_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  connect_pin [$root_net getName] [get_pins $name]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list [get_pins $name]] \
    -location [sram_tree_location $iterm] -buffer_name sram_clkbuf_$index -net_name sram_clk_$index]
  lappend leaves [list [get_full_name $buffer] [sram_tree_location $iterm]]
  incr index
}

# one buffer a row, split by the core's middle, beside the leaf nearest the
# row's middle
set core [$block getCoreArea]
set middle_y [expr { double([$core yMin] + [$core yMax]) / 2 / $dbu }]
set row_buffers {}
foreach row {north south} {
  set members {}
  foreach leaf $leaves {
    lassign $leaf name location
    if { ([lindex $location 1] > $middle_y) == ($row eq "north") } {
      lappend members $leaf
    }
  }
  if { [llength $members] == 0 } {
    error "no SRAM clock pin in the $row row"
  }
  set row_x [sram_tree_mean [lmap leaf $members { lindex $leaf 1 0 }]]
  set nearest [lindex [lsort -real -index 0 [lmap leaf $members { list [expr { abs([lindex $leaf 1 0] - $row_x) }] [lindex $leaf 1] }]] 0 1]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [lmap leaf $members { get_pins [lindex $leaf 0]/A }] \
    -location $nearest -buffer_name sram_clkbuf_$row -net_name sram_clk_$row]
  lappend row_buffers [get_full_name $buffer]
}

# root buffer, moved beside each candidate's driver as it is tried
set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [lmap name $row_buffers { get_pins $name/A }] \
  -location [lindex $candidates 0 1] -buffer_name sram_clkbuf_root -net_name sram_clk_root]
set root_name [get_full_name $root]
set root_inst [$block findInst $root_name]
set root_input [get_pins $root_name/A]
set feed [$root_net getName]

proc sram_tree_try { candidate } {
  upvar 1 feed feed root_inst root_inst root_input root_input
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  disconnect_pin $feed $root_input
  connect_pin [lindex $candidate 0] $root_input
  set feed [lindex $candidate 0]
  lassign [lindex $candidate 1] x y
  $root_inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  estimate_parasitics -placement
  return [sram_tree_arrivals $::sram_clock_pins]
}

# every net whose driver switches at least 60 ps ahead of the aim, the least
# that three buffers take, latest first and at most 16; a net later than that
# cannot reach the aim
set tried {}
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
  if { [lindex $candidate 2] > $sram_target - 60.0 } {
    continue
  }
  set mean [sram_tree_mean [sram_tree_try $candidate]]
  lappend tried [list [lindex $candidate 0] [expr { $mean - $sram_target }] $candidate]
  puts [format "flow: SRAM clock tree on %s (driver at %.1f ps): pins at %.1f ps on average" \
    [lindex $candidate 0] [lindex $candidate 2] $mean]
  if { [llength $tried] >= 16 } {
    break
  }
}
if { [llength $tried] == 0 } {
  error "no register-tree net switches 60 ps ahead of the SRAM clock aim of $sram_target ps"
}

# the root buffer's size sets the last few ps: the four nearest feeds are
# tried again with each size
set sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set nearest [lrange [lsort -real -index 0 [lmap entry $tried { list [expr { abs([lindex $entry 1]) }] [lindex $entry 2] }]] 0 3]
set best ""
foreach entry $nearest {
  set candidate [lindex $entry 1]
  foreach size $sizes {
    replace_cell [get_cells $root_name] $size
    set error [expr { [sram_tree_mean [sram_tree_try $candidate]] - $sram_target }]
    if { $best eq "" || abs($error) < abs([lindex $best 2]) } {
      set best [list $candidate $size $error]
    }
  }
}
lassign $best candidate size error
replace_cell [get_cells $root_name] $size
sram_tree_try $candidate
puts [format "flow: SRAM clock tree fed from %s by %s, %d nets tried, pins %.1f ps off the aim of %.1f ps" \
  [lindex $candidate 0] $size [llength $tried] $error $sram_target]

detailed_placement
estimate_parasitics -placement
foreach name [concat [lmap leaf $leaves { lindex $leaf 0 }] $row_buffers [list $root_name]] {
  set_dont_touch [get_cells $name]
}
foreach name $::sram_clock_pins {
  puts [format "flow: %s at %.1f ps, registers at %.1f ps on average" $name \
    [get_property [get_pins $name] arrival_max_rise] $target]
}
