# packet paths between two stacked copies, timed through their timing models:
# the upper copy's south outputs drive the lower copy's north inputs, and the
# lower copy's pkt_in_ready drives the upper copy's pkt_out_ready

foreach name {STACK_NETLIST STACK_SDC STACK_MODEL STACK_CORNER STACK_DIR STACK_PROPAGATED} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "stack: FAIL setting $name is missing"
    exit 1
  }
}
source [file join [file dirname [info script]] macro_ports.tcl]
set top portia_blw
set ports [macro_ports $::env(STACK_NETLIST) $top]

# the pair has the macro's ports; the lower copy's north and the upper copy's
# south pins meet on inner nets, and the upper copy's west and east data pins
# are left open
proc north_pin { name } {
  return [regexp {^(pkt_in_|scan_in$)} $name]
}
proc south_pin { name } {
  return [regexp {^(pkt_out_|scan_out$)} $name]
}
proc twin { name } {
  return [string map {pkt_in_ pkt_out_ pkt_out_ pkt_in_ scan_in scan_out scan_out scan_in} $name]
}
set shared {clk mgmt_clk rst_n mgmt_rst_n scan_en}

set corner $::env(STACK_CORNER)
set wrapper [file join $::env(STACK_DIR) stacked_pair_$corner.v]
set stream [open $wrapper w]
puts $stream "module stacked_pair ([join [lmap port $ports { lindex $port 2 }] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $stream "  $direction [expr { $range eq {} ? {} : "$range " }]$name;"
}
set lower {}
set upper {}
foreach port $ports {
  lassign $port direction range name
  if { [north_pin $name] } {
    puts $stream "  wire [expr { $range eq {} ? {} : "$range " }]seam_$name;"
    lappend lower ".$name\(seam_$name\)"
    lappend upper ".[twin $name]\(seam_$name\)"
    lappend upper ".$name\($name\)"
  } elseif { [south_pin $name] } {
    lappend lower ".$name\($name\)"
  } elseif { $name in $shared } {
    lappend lower ".$name\($name\)"
    lappend upper ".$name\($name\)"
  } else {
    lappend lower ".$name\($name\)"
  }
}
puts $stream "  $top u_lower ([join $lower {, }]);"
puts $stream "  $top u_upper ([join $upper {, }]);"
puts $stream "endmodule"
close $stream

set failures 0
read_liberty $::env(STACK_MODEL)
read_verilog $wrapper
link_design stacked_pair
read_sdc_without_cells $::env(STACK_SDC)
if { $::env(STACK_PROPAGATED) } {
  set_propagated_clock [all_clocks]
}

set seam_inputs [get_pins -quiet {u_lower/pkt_in_data* u_lower/pkt_in_valid u_lower/pkt_in_start u_lower/pkt_in_end u_upper/pkt_out_ready}]
if { [llength $seam_inputs] != 20 } {
  puts "stack: FAIL $corner: [llength $seam_inputs] packet inputs on the seam, expected 20"
  exit 1
}
set period [get_property [get_clocks mgmt_clk] period]
foreach delay {max min} {
  set ends [find_timing_paths -to $seam_inputs -path_delay $delay -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $ends] != 20 } {
    puts "stack: FAIL $corner: [llength $ends] of 20 joined packet paths are timed ($delay)"
    incr failures
    continue
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  if { $delay eq "max" } {
    puts [format "stack: %s: setup margin %.1f ps in the %.0f ps management period on the joined packet paths, worst %s -> %s" \
      $corner $slack $period $start $end]
  } else {
    puts [format "stack: %s: hold slack %.1f ps on the joined packet paths, worst %s -> %s" $corner $slack $start $end]
  }
  if { $slack < 0 } {
    puts "stack: FAIL $corner: joined packet paths miss [expr { $delay eq {max} ? {setup} : {hold} }]"
    incr failures
  }
  report_checks -to [get_property $worst endpoint] -path_delay $delay -format full_clock_expanded -digits 1 \
    > [file join $::env(STACK_DIR) stack_timing_${corner}_$delay.rpt]
}

if { $failures > 0 } {
  puts "stack: FAIL ($failures faults)"
  exit 1
}
puts "stack: timing pass"
