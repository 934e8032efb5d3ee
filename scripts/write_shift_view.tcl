# timing model of the macro at one corner under the shift mode's constraints,
# from the parasitics that the functional session wrote; only the scan
# inputs' setup arcs are taken from it

foreach name {VIEWS_ODB VIEWS_SHIFT_SDC VIEWS_LIBS VIEWS_CORNER VIEWS_DIR VIEWS_TIMING_TCL} {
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
source $::env(VIEWS_TIMING_TCL)

if { ![regexp {^([0-9])_} [file tail $::env(VIEWS_ODB)] -> stage] } {
  puts stderr "views: no flow stage in the name of $::env(VIEWS_ODB)"
  exit 1
}
if { $stage >= 4 } {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SHIFT_SDC)
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
read_spef [file join $::env(VIEWS_DIR) ${top}_${corner}.spef]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${top}_${corner} -cell_name $top \
  [file join $::env(VIEWS_DIR) ${top}_${corner}.shift.lib]
puts "views: wrote ${top}_${corner}.shift.lib in the shift mode"
