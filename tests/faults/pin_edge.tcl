# pkt_in_valid, a north pin, put on the west edge on M4, as a mistyped pin
# constraint would place it

set database $::env(RESULTS_DIR)/3_place.odb
set name pkt_in_valid
read_db $database
set block [ord::get_db_block]
set bterm [$block findBTerm $name]
if { $bterm eq "NULL" } {
  puts "fault: FAIL no pin $name in $database"
  exit 1
}
set layer [[ord::get_db_tech] findLayer M4]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr { round(0.048 * $dbu) }]
set width [expr { round(0.024 * $dbu) }]
set depth [expr { round(0.084 * $dbu) }]

# first free M4 track from the middle of the west edge up
set taken {}
foreach other [$block getBTerms] {
  foreach bpin [$other getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box xMin] == [$die xMin] } {
        lappend taken [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set y [expr { ([$die yMin] + [$die dy] / 2) / $pitch * $pitch }]
set free 0
while { !$free && $y + $width < [$die yMax] } {
  set free 1
  foreach span $taken {
    if { $y < [lindex $span 1] + $pitch && [lindex $span 0] < $y + $width + $pitch } {
      set free 0
    }
  }
  if { !$free } {
    incr y $pitch
  }
}
if { !$free } {
  puts "fault: FAIL no free M4 track on the west edge"
  exit 1
}

# the pin's shapes replaced by one on the west edge
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [$die xMin] $y [expr { [$die xMin] + $depth }] [expr { $y + $width }]
$bpin setPlacementStatus FIRM

# written beside and renamed, never through a link
write_db $database.fault
file rename -force $database.fault $database

# the placed DEF is written from this database, so the one written before goes
file delete $::env(RESULTS_DIR)/placed.def
puts [format "fault: %s moved from the north edge to the west edge on M4 at y %.3f um in %s" $name \
  [expr { double($y) / $dbu }] $database]
