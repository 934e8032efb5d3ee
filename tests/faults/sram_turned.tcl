# one SRAM of the south row turned half a turn where it stands, as a wrong
# orientation in the macro placement would leave it

set database $::env(RESULTS_DIR)/3_place.odb
set name u_far_tail.u_sram5.u_macro
read_db $database
set block [ord::get_db_block]
set inst [$block findInst $name]
if { $inst eq "NULL" } {
  puts "fault: FAIL no SRAM $name in $database"
  exit 1
}

# same box, other orientation
set old [$inst getOrient]
set turned [dict get {R0 R180 R180 R0 MX MY MY MX} $old]
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient $turned
$inst setLocation $x $y
$inst setPlacementStatus $status

# written beside and renamed, never through a link
write_db $database.fault
file rename -force $database.fault $database

# the placed DEF is written from this database, so the one written before goes
file delete $::env(RESULTS_DIR)/placed.def
puts "fault: $name turned from $old to [$inst getOrient] at [$inst getLocation] in $database"
