# timing model and parasitics of the macro at one corner, in a session that
# holds only that corner's libraries

foreach name {VIEWS_ODB VIEWS_SDC VIEWS_LIBS VIEWS_CORNER VIEWS_DIR VIEWS_RC VIEWS_TIMING_TCL VIEWS_ASYNC_INPUTS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts stderr "views: setting $name is missing"
    exit 1
  }
}
set corner $::env(VIEWS_CORNER)
set top portia_blw

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
# the timer's settings that make its delays those of the sign-off timer
source $::env(VIEWS_TIMING_TCL)

# stage from the database's name: before the tree, after it, or routed
if { ![regexp {^([0-9])_} [file tail $::env(VIEWS_ODB)] -> stage] } {
  puts stderr "views: no flow stage in the name of $::env(VIEWS_ODB)"
  exit 1
}
# port delays count from the mean clock arrival once the tree is built, as in
# the flow, so that the slack printed here matches the flow's; the model
# itself leaves them out
if { $stage >= 4 } {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SDC)
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}

# parasitics go through a SPEF file, so that the model and the checks that
# read the file time the same wires
set spef [file join $::env(VIEWS_DIR) ${top}_${corner}.spef]
if { $stage >= 5 } {
  if { ![info exists ::env(VIEWS_RCX_RULES)] } {
    puts stderr "views: a routed database needs VIEWS_RCX_RULES"
    exit 1
  }
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $spef
  puts "views: $corner parasitics extracted from the routed database"
} else {
  source $::env(VIEWS_RC)
  estimate_parasitics -placement -spef_file $spef
  puts "views: $corner parasitics estimated from the placement (stage $stage)"
}
read_spef $spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${top}_${corner} -cell_name $top \
  [file join $::env(VIEWS_DIR) ${top}_${corner}.lib]

# The asynchronous inputs are bounded by set_max_delay -ignore_clock_latency,
# which no Liberty arc carries: a second model with ideal clocks gives their
# setup arcs without the latency, and scripts/async_arcs.py takes them over.
# Each ideal clock gets the slew that the tree gives at the register that
# captures an asynchronous input, since the setup time depends on it.
set async_slews {}
foreach port $::env(VIEWS_ASYNC_INPUTS) {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
  if { $path eq "" } {
    puts stderr "views: no timed path from the asynchronous input $port"
    exit 1
  }
  set clock [get_name [get_property $path endpoint_clock]]
  set pin [get_property $path endpoint_clock_pin]
  set slews [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  if { [dict exists $async_slews $clock] && [dict get $async_slews $clock] ne $slews } {
    puts stderr "views: asynchronous inputs on $clock are captured at unlike clock slews"
    exit 1
  }
  dict set async_slews $clock $slews
  puts [format "views: %s captured at %s, clock slew %.2f/%.2f ps" $port [get_full_name $pin] {*}$slews]
}
unset_propagated_clock [all_clocks]
dict for {clock slews} $async_slews {
  set_clock_transition -rise [lindex $slews 0] [get_clocks $clock]
  set_clock_transition -fall [lindex $slews 1] [get_clocks $clock]
}
write_timing_model -library_name ${top}_${corner} -cell_name $top \
  [file join $::env(VIEWS_DIR) ${top}_${corner}.async.lib]
puts "views: wrote ${top}_${corner}.lib, ${top}_${corner}.async.lib and ${top}_${corner}.spef from $::env(VIEWS_ODB)"
