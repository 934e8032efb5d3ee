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
