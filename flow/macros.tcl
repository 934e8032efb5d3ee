# SRAM rows on the north and south core edges
# A row is [S0 pins east] channel [pins west S1][S2 pins east] channel [pins west S3]
# and ends at the east core edge, so no short row is left beside it. The SRAM has
# all its pins on its west edge with the address and control pins at the top, so
# the north row is flipped to turn them towards the band between the rows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAM n is u_far_tail.u_sram<n>: taps in 0 to 5, history in 6 and 7;
# SRAM_ROWS can name each row's SRAMs from west to east
set rows {
  north {0 1 2 3}
  south {4 5 6 7}
}
if { [info exists ::env(SRAM_ROWS)] } {
  set rows $::env(SRAM_ROWS)
}

set by_number {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram7_128x64" } {
    continue
  }
  if { ![regexp {u_sram([0-7])\.} [$inst getName] -> number] || [dict exists $by_number $number] } {
    error "SRAM [$inst getName] has no number of its own"
  }
  dict set by_number $number $inst
}
if { [dict size $by_number] != 8 } {
  error "expected 8 SRAMs, found [dict size $by_number]"
}
set srams [dict values $by_number]

set master [[lindex $srams 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set channel [expr { round($::env(SRAM_CHANNEL) * $dbu) }]

# left edges from the east, with the two middle SRAMs back to back
set x3 [expr { [$core xMax] - $width }]
set x2 [expr { $x3 - $channel - $width }]
set x1 [expr { $x2 - $width }]
set x0 [expr { $x1 - $channel - $width }]
set columns [list $x0 $x1 $x2 $x3]

# pins east in columns 0 and 2, west in 1 and 3
set orients {
  north {R180 MX R180 MX}
  south {MY R0 MY R0}
}

# The SRAM pins sit on the M4 track pitch, but on the core edge a row can
# fall between tracks, which leaves the router no access to them. An SRAM
# edge on the core edge also meets the end of the rail there, which breaks
# the M2 end-of-line rule. So the south row moves up and the north row down,
# off the core edge, onto the nearest tracks.
set ::m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
proc track_shift { inst row } {
  set box [[$inst findITerm clk] getBBox]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set shift ""
  foreach track $::m4_tracks {
    set distance [expr { $track - $pin_y }]
    if { ($row == "south" && $distance > 0) || ($row == "north" && $distance < 0) } {
      if { $shift eq "" || abs($distance) < abs($shift) } {
        set shift $distance
      }
    }
  }
  return $shift
}

dict for {row numbers} $rows {
  if { $row == "north" } {
    set y [expr { [$core yMax] - $height }]
  } else {
    set y [$core yMin]
  }
  for { set column 0 } { $column < 4 } { incr column } {
    set inst [dict get $by_number [lindex $numbers $column]]
    $inst setOrient [lindex [dict get $orients $row] $column]
    $inst setLocation [lindex $columns $column] $y
    $inst setLocation [lindex $columns $column] [expr { $y + [track_shift $inst $row] }]
    $inst setPlacementStatus FIRM
    puts [format "flow: SRAM %d %s at (%.3f, %.3f) %s" [lindex $numbers $column] [$inst getName] \
      [expr { double([lindex $columns $column]) / $dbu }] [expr { double([lindex [$inst getLocation] 1]) / $dbu }] \
      [$inst getOrient]]
  }
}

puts [format "flow: SRAM rows start %.2f um west of the core centre" \
  [expr { (([$core xMin] + [$core xMax]) / 2.0 - $x0) / $dbu }]]
