# the ECO's per-edge clip flag moved onto the root gate's own output, ahead of
# the tree, as a patch that took the nearest compute clock net would leave it

set database $::env(RESULTS_DIR)/6_final.odb
read_db $database
set block [ord::get_db_block]

set root [$block findInst u_clock_control.u_root_gate.u_icg]
set flag ""
foreach inst [$block getInsts] {
  if { [string match {u_far_tail.u_config.frame_clipped*} [$inst getName]] } {
    set flag $inst
  }
}
if { $root eq "NULL" || $flag eq "" } {
  puts "fault: FAIL root gate or clip flag not found in $database"
  exit 1
}
set clock [$flag findITerm CLK]
$clock disconnect
$clock connect [[$root findITerm GCLK] getNet]
write_db $database
puts "fault: [$flag getName] clocked from the root gate's output in $database"
