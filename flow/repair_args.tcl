# the global-route stage calls the flow's repair helper with no options of its
# own, so the helper is wrapped here to take REPAIR_TIMING_ARGS as the other
# stages do
if { [env_var_exists_and_non_empty REPAIR_TIMING_ARGS] && [info commands ::stock_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::stock_repair_timing_helper {*}$args {*}$::env(REPAIR_TIMING_ARGS)
  }
  puts "flow: timing repair takes $::env(REPAIR_TIMING_ARGS)"
}
