# timing model and parasitics of the macro at one corner, in a session that
# holds only that corner's libraries

foreach name {VIEWS_ODB VIEWS_SDC VIEWS_LIBS VIEWS_CORNER VIEWS_DIR VIEWS_RC} {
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
puts "views: wrote ${top}_${corner}.lib and ${top}_${corner}.spef from $::env(VIEWS_ODB)"
