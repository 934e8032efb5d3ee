# timing of the routed design in one mode at one corner, from the extracted
# parasitics; one corner a session, as the libraries of two would mix
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set report $::env(REPORTS_DIR)/6_timing_${mode}_${corner}.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1 >> $report

# setup, and hold with its total over failing ends
set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_total 0.0
set hold_failing 0
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
  set hold_total [expr { $hold_total + [get_property $path slack] }]
  incr hold_failing
}
set setup_failing [llength [find_timing_paths -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]]
puts [format "flow: %s at %s: setup WNS %.1f ps, TNS %.1f ps, %d ends; hold WNS %.1f ps, TNS %.1f ps, %d ends" \
  $mode $corner $setup $setup_total $setup_failing $hold $hold_total $hold_failing]
