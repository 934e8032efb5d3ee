read_db $::env(LIST_CELLS_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set out [open $::env(LIST_CELLS_OUT) w]
puts $out "name\tmaster\tx_um\ty_um\tstatus"
set count 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out [format "%s\t%s\t%.4f\t%.4f\t%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getPlacementStatus]]
  incr count
}
close $out

if {$count == 0} {
  puts "list-cells: FAIL no instance in $::env(LIST_CELLS_DB)"
  exit 1
}
puts "list-cells: $count instances of $::env(LIST_CELLS_DB) in $::env(LIST_CELLS_OUT)"
