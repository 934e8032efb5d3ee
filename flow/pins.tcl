# pins by edge, layers alternating within a group
# north and south pins are twins at the same x, layer and width, so that two
# macros stepped vertically join by straight wires

proc bus_bits { name high low } {
  set bits {}
  for { set i $high } { $i >= $low } { incr i -1 } {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# places names from the first position on, one step apart
proc place_side { names edge start step layers } {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_width [expr { double([$die xMax]) / $dbu }]
  set die_height [expr { double([$die yMax]) / $dbu }]
  set position $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr { $position + $step }]
    incr index
  }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]

# west: samples around the clock pin, which sits at mid-height beside the root gate
set pitch_side 0.48
set west [concat \
  [bus_bits eq_sample 49 25] \
  {clk eq_idle_req rst_n scan_en} \
  [bus_bits eq_sample 24 0]]
set west_start [expr { $die_height / 2 + 26 * $pitch_side }]
place_side $west west $west_start -$pitch_side {M6 M4}

# management clock and reset above the samples
place_side {mgmt_clk mgmt_rst_n} west [expr { $west_start + 4.0 }] -$pitch_side {M6 M4}

# east: decisions and errors lane by lane from the north, valid after lane 3
set east {}
for { set lane 4 } { $lane >= 0 } { incr lane -1 } {
  set east [concat $east \
    [bus_bits dec_symbol [expr { 2 * $lane + 1 }] [expr { 2 * $lane }]] \
    [bus_bits dec_error [expr { 8 * $lane + 7 }] [expr { 8 * $lane }]]]
  if { $lane == 3 } {
    lappend east dec_valid
  }
}
place_side $east east [expr { $die_height / 2 + 25 * $pitch_side }] -$pitch_side {M4 M6}

# north and south twins in the west third
set pitch_twin 1.2
set north [concat [bus_bits pkt_in_data 15 0] {pkt_in_valid pkt_in_start pkt_in_end pkt_in_ready} \
  [bus_bits scan_in 7 0]]
set south {}
foreach name $north {
  lappend south [string map {pkt_in_ pkt_out_ scan_in scan_out} $name]
}
set twin_start [expr { 0.08 * $die_width }]
place_side $north north $twin_start $pitch_twin {M5 M7}
place_side $south south $twin_start $pitch_twin {M5 M7}
