foreach name {TRIAL_TECH_LEF TRIAL_LEF TRIAL_MODEL TRIAL_NETLIST TRIAL_SDC TRIAL_MODE TRIAL_CORNER TRIAL_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "handoff-trial: column: FAIL setting $name is missing"
    exit 1
  }
}
source [file join [file dirname [info script]] macro_ports.tcl]
set top portia_blw
set copies 4
set mode $::env(TRIAL_MODE)
set corner $::env(TRIAL_CORNER)
set label "column $corner $mode"
set stem [file join $::env(TRIAL_DIR) column_${corner}_$mode]

set failures 0
proc fault { message } {
  puts "handoff-trial: $::label: FAIL $message"
  incr ::failures
}

# column top
# copy 0 stands at the north end, and the south pins of copy k meet the north
# pins of copy k + 1 on the wires of seam k
set ports [macro_ports $::env(TRIAL_NETLIST) $top]
proc north_pin { name } {
  return [regexp {^(pkt_in_|scan_in$)} $name]
}
proc south_pin { name } {
  return [regexp {^(pkt_out_|scan_out$)} $name]
}
proc twin { name } {
  return [string map {pkt_in_ pkt_out_ pkt_out_ pkt_in_ scan_in scan_out scan_out scan_in} $name]
}
proc declared { range } {
  return [expr { $range eq {} ? {} : "$range " }]
}
set shared {clk mgmt_clk rst_n mgmt_rst_n scan_en}

set column_ports {}
foreach port $ports {
  set name [lindex $port 2]
  if { $name in $shared || [north_pin $name] || [south_pin $name] } {
    lappend column_ports $port
  }
}
set stream [open $stem.v w]
puts $stream "module portia_column ([join [lmap port $column_ports { lindex $port 2 }] {, }]);"
foreach port $column_ports {
  lassign $port direction range name
  puts $stream "  $direction [declared $range]$name;"
}
for { set seam 0 } { $seam < $copies - 1 } { incr seam } {
  foreach port $ports {
    lassign $port direction range name
    if { [south_pin $name] } {
      puts $stream "  wire [declared $range]seam${seam}_$name;"
    }
  }
}
for { set copy 0 } { $copy < $copies } { incr copy } {
  set connections {}
  foreach port $ports {
    set name [lindex $port 2]
    if { $name in $shared } {
      lappend connections ".$name\($name\)"
    } elseif { [north_pin $name] } {
      set net [expr { $copy == 0 ? $name : "seam[expr { $copy - 1 }]_[twin $name]" }]
      lappend connections ".$name\($net\)"
    } elseif { [south_pin $name] } {
      set net [expr { $copy == $copies - 1 ? $name : "seam${copy}_$name" }]
      lappend connections ".$name\($net\)"
    }
  }
  puts $stream "  $top u_$copy ([join $connections {, }]);"
}
puts $stream "endmodule"
close $stream

# joined pins as {upper lower downward}, since packet words and scan chains
# run down the column and pkt_in_ready answers up it
set joins {}
for { set seam 0 } { $seam < $copies - 1 } { incr seam } {
  foreach port $ports {
    lassign $port direction range name
    if { ![north_pin $name] } {
      continue
    }
    foreach bit [port_bits $port] {
      lappend joins [list u_$seam/[twin $bit] u_[expr { $seam + 1 }]/$bit [expr { $direction eq "input" }]]
    }
  }
}

# column constraints
# clocks, uncertainty, case analysis and derates are taken from the mode's
# hand-off constraints, and the macro's port budgets of the mode are put on
# the column's ends
set stream [open $::env(TRIAL_SDC)]
set handoff_sdc [split [read $stream] "\n"]
close $stream
set stream [open $stem.sdc w]
set clocks 0
foreach line $handoff_sdc {
  if { [regexp {^(create_clock|set_clock_uncertainty|set_case_analysis|set_timing_derate)\M} $line]
       && ![regexp {get_(cells|pins|nets|lib_cells)\M} $line] } {
    puts $stream $line
    incr clocks [regexp {^create_clock\M} $line]
  }
}
foreach port $column_ports {
  lassign $port direction range name
  if { $name in $shared } {
    continue
  }
  foreach bit [port_bits $port] {
    set compute [regexp {^scan_(in|out)\[[0-6]\]$} $bit]
    set clock [expr { $compute ? "clk" : "mgmt_clk" }]
    set budget [expr { $mode eq "func" && [regexp {^pkt_} $bit] ? 2000 : 1800 }]
    set command [expr { $direction eq "input" ? "set_input_delay" : "set_output_delay" }]
    puts $stream "$command -clock $clock -max $budget \[get_ports {$bit}\]"
    puts $stream "$command -clock $clock -min 0 \[get_ports {$bit}\]"
  }
}
# scan_en is low in the functional mode, so no register takes the compute
# chains and their joins keep only hold checks, as inside the macro
if { $mode eq "func" } {
  set exempt {}
  foreach pair $joins {
    if { [regexp {/scan_in\[[0-6]\]$} [lindex $pair 1]] } {
      lappend exempt [lindex $pair 1]
    }
  }
  puts $stream "set_false_path -setup -from \[get_ports {scan_in\[0\] scan_in\[1\] scan_in\[2\] scan_in\[3\] scan_in\[4\] scan_in\[5\] scan_in\[6\]}\]"
  puts $stream "set_false_path -setup -to \[get_ports {scan_out\[0\] scan_out\[1\] scan_out\[2\] scan_out\[3\] scan_out\[4\] scan_out\[5\] scan_out\[6\]}\]"
  puts $stream "set_false_path -setup -to \[get_pins {$exempt}\]"
}
close $stream
if { $clocks != 2 } {
  puts "handoff-trial: $label: FAIL $clocks clocks in $::env(TRIAL_SDC), expected clk and mgmt_clk"
  exit 1
}

# views
read_lef $::env(TRIAL_TECH_LEF)
read_lef $::env(TRIAL_LEF)
read_liberty $::env(TRIAL_MODEL)
read_verilog $stem.v
link_design portia_column
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $top]
if { $master eq "NULL" || $master eq "" } {
  puts "handoff-trial: $label: FAIL no macro $top in $::env(TRIAL_LEF)"
  exit 1
}

set lef_pins {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    lappend lef_pins [$mterm getName]
  }
}
# the model lists each bus and its bits
set model_pins {}
foreach pin [get_lib_pins -quiet */$top/*] {
  if { ![$pin is_bus] } {
    lappend model_pins [get_name $pin]
  }
}
foreach pin [lsort $lef_pins] {
  if { $pin ni $model_pins } {
    fault "LEF pin $pin is not in the model"
  }
}
foreach pin [lsort $model_pins] {
  if { $pin ni $lef_pins } {
    fault "model pin $pin is not in the LEF"
  }
}

# four copies stepped at the macro's height
set height [$master getHeight]
for { set copy 0 } { $copy < $copies } { incr copy } {
  set inst [$block findInst u_$copy]
  $inst setOrient R0
  $inst setLocation 0 [expr { ($copies - 1 - $copy) * $height }]
  $inst setPlacementStatus PLACED
}
proc pin_shapes { pin } {
  lassign [split $pin /] inst_name term_name
  set inst [$::block findInst $inst_name]
  lassign [$inst getLocation] x y
  set shapes {}
  foreach mpin [[[$inst getMaster] findMTerm $term_name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
    }
  }
  return $shapes
}
set abutting 0
foreach pair $joins {
  lassign $pair upper lower
  set upper_shapes [pin_shapes $upper]
  set lower_shapes [pin_shapes $lower]
  if { [llength $upper_shapes] != 1 || [llength $lower_shapes] != 1 } {
    fault "$upper or $lower has more than one shape"
    continue
  }
  lassign [lindex $upper_shapes 0] upper_layer upper_x1 upper_y1 upper_x2
  lassign [lindex $lower_shapes 0] lower_layer lower_x1 lower_y1 lower_x2 lower_y2
  if { $upper_layer ne $lower_layer || $upper_x1 != $lower_x1 || $upper_x2 != $lower_x2 || $upper_y1 != $lower_y2 } {
    fault "$upper ([lindex $upper_shapes 0]) and $lower ([lindex $lower_shapes 0]) do not abut"
    continue
  }
  incr abutting
}
puts [format "handoff-trial: %s: LEF and model agree on %d signal pins, %d copies stepped %.3f um apart, %d of %d joined pins abut at the same x, layer and width" \
  $label [llength $lef_pins] $copies [expr { double($height) / [$block getDbUnitsPerMicron] }] $abutting [llength $joins]]

# timing of the joined paths
sta::redirect_string_begin
set status [catch { read_sdc $stem.sdc } error]
set messages [sta::redirect_string_end]
if { $status } {
  fault "column constraints: $error"
}
foreach message [split [string trim $messages] "\n"] {
  if { $message ne "" } {
    fault "column constraints: $message"
  }
}
# the models hold the routed macro's clock trees, which count only on a
# propagated clock
set_propagated_clock [all_clocks]
set table [open $stem.tsv w]
puts $table "driver\tload\tcheck\tslack_ps"
foreach delay {max min} {
  set check [expr { $delay eq "max" ? "setup" : "hold" }]
  set expected 0
  set timed 0
  set exempt_count 0
  set worst ""
  set untimed {}
  foreach pair $joins {
    lassign $pair upper lower downward
    lassign [expr { $downward ? [list $upper $lower] : [list $lower $upper] }] driver load
    if { $delay eq "max" && $mode eq "func" && [regexp {/scan_in\[[0-6]\]$} $load] } {
      incr exempt_count
      continue
    }
    incr expected
    set path [lindex [find_timing_paths -through [get_pins $driver] -to [get_pins $load] -path_delay $delay] 0]
    if { $path eq "" } {
      lappend untimed "$driver -> $load"
      puts $table "$driver\t$load\t$check\tuntimed"
      continue
    }
    incr timed
    set slack [get_property $path slack]
    puts $table [format "%s\t%s\t%s\t%.1f" $driver $load $check $slack]
    if { $slack < 0 } {
      fault [format "%s slack %.1f ps on %s -> %s" $check $slack $driver $load]
    }
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack $driver $load]
    }
  }
  if { [llength $untimed] > 0 } {
    fault "$check untimed on [llength $untimed] joined paths: [join $untimed {, }]"
  }
  set exempt_note [expr { $exempt_count ? ", $exempt_count compute-chain joins exempt" : "" }]
  if { $worst eq "" } {
    fault "$check: no joined path timed, 0 of $expected$exempt_note"
    continue
  }
  lassign $worst slack driver load
  puts [format "handoff-trial: %s: %s worst %.1f ps (%s -> %s), %d of %d joined paths timed%s" \
    $label $check $slack $driver $load $timed $expected $exempt_note]
  report_checks -through [get_pins $driver] -to [get_pins $load] -path_delay $delay -format full_clock_expanded \
    -digits 1 > $stem.$check.rpt
}
close $table

if { $failures > 0 } {
  puts "handoff-trial: $label: FAIL ($failures faults)"
  exit 1
}
puts "handoff-trial: $label: pass"
