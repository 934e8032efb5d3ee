# netlist and LEF abstract of the macro

foreach name {VIEWS_ODB VIEWS_LIBS VIEWS_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts stderr "views: setting $name is missing"
    exit 1
  }
}
set top portia_blw

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# taps, fillers and other cells without a timing view stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      continue
    }
    if { [llength [get_lib_cells -quiet [$master getName]]] == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $::env(VIEWS_DIR) $top.v]
puts "views: netlist without [llength $physical] physical-only masters"

write_abstract_lef [file join $::env(VIEWS_DIR) $top.lef]
puts "views: wrote $top.v and $top.lef from $::env(VIEWS_ODB)"
