foreach name {POWER_DEF POWER_LEFS POWER_LIBERTY POWER_SDC POWER_RC POWER_SAIF POWER_SCOPE POWER_JSON} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "power: FAIL $name is not set"
    exit 1
  }
}

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# parasitics
if { [info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne "" } {
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics from $::env(POWER_SPEF)"
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
  puts "power: parasitics estimated from placement"
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
report_power -digits 9 -format json > $::env(POWER_JSON)

# power of every instance, in sign-off's columns
if { [info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne "" } {
  set cells [get_cells *]
  set report $::env(POWER_INSTANCES).report
  report_power -instances $cells -digits 9 > $report
  # the report escapes brackets in names, and get_full_name does not
  foreach cell $cells {
    set master([string map {\\ {}} [get_full_name $cell]]) [get_property $cell ref_name]
  }
  set input [open $report]
  set table [open $::env(POWER_INSTANCES) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set rows 0
  while { [gets $input line] >= 0 } {
    if { ![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
         || ![string is double -strict $total] } {
      continue
    }
    set name [string map {\\ {}} $name]
    if { ![info exists master($name)] } {
      puts "power: FAIL the instance report names $name, which is no cell"
      exit 1
    }
    puts $table [join [list $name $master($name) $internal $switching $leakage $total] \t]
    incr rows
  }
  close $input
  close $table
  puts "instances [llength $cells]"
  puts "instance rows $rows"
}
