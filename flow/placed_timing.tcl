# timing of the placed design at the slow corner, in one mode
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode $::env(TIMING_MODE)
set report $::env(REPORTS_DIR)/3_7_timing_$mode.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
puts [format "flow: timing %s at SS: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $setup $tns $hold]

# the same without the scan ports, whose budgets follow the mode
set worst ""
set total 0.0
set failing 0
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
  set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if { [lsearch -regexp $ends {^scan_(in|out)\[}] >= 0 } {
    continue
  }
  set slack [get_property $path slack]
  if { $worst eq "" } {
    set worst $slack
    puts "flow: worst path without scan ports: [lindex $ends 0] -> [lindex $ends 1]"
  }
  if { $slack < 0 } {
    set total [expr { $total + $slack }]
    incr failing
  }
}
puts [format "flow: timing %s at SS without scan ports: setup WNS %.1f ps, TNS %.1f ps, %d endpoints failing" \
  $mode $worst $total $failing]
