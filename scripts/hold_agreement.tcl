source $::env(SCRIPTS_DIR)/load.tcl

proc fail { message } {
  puts "flow: hold FAIL $message"
  exit 1
}

proc setting { name default } {
  if { [env_var_exists_and_non_empty $name] } {
    return $::env($name)
  }
  return $default
}

foreach name {HOLD_SIGNOFF HOLD_ESTIMATE PORTIA_SDC} {
  if { ![env_var_exists_and_non_empty $name] } {
    fail "setting $name is missing"
  }
}
set estimate $::env(HOLD_ESTIMATE)
if { $estimate ni {placement global_route extraction spef} } {
  fail "estimate $estimate is none of placement, global_route, extraction and spef"
}
if { $estimate eq "spef" && ![file readable [setting HOLD_SPEF ""]] } {
  fail "the spef estimate needs HOLD_SPEF, a readable parasitics file"
}
set corner [setting HOLD_CORNER fast]
set bound [setting HOLD_BOUND 20]
if { ![string is double -strict $bound] } {
  fail "bound $bound is not a slack in ps"
}
set out_dir [setting HOLD_OUT $::env(REPORTS_DIR)]
file mkdir $out_dir

# sign-off's hold slacks under the bound, in ps
set signoff_file $::env(HOLD_SIGNOFF)
if { ![file readable $signoff_file] } {
  fail "$signoff_file is missing"
}
set signoff {}
set listed {}
set ended 0
set handle [open $signoff_file]
while { [gets $handle line] >= 0 } {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    slack {
      lassign $fields - side role port slack endpoint startpoint
      if { [llength $fields] != 7 || ![string is double -strict $slack] || $side ni {min max} } {
        close $handle
        fail "$signoff_file has a slack line that does not parse: $line"
      }
      set slack [expr { 1000.0 * $slack }]
      if { $side ne "min" || $role ne "hold" || $port ne "0" } {
        continue
      }
      dict set listed $endpoint 1
      if { $slack >= $bound } {
        continue
      }
      if { ![dict exists $signoff $endpoint] || $slack < [lindex [dict get $signoff $endpoint] 0] } {
        dict set signoff $endpoint [list $slack $startpoint]
      }
    }
    end {
      set ended 1
    }
  }
}
close $handle
if { !$ended } {
  fail "$signoff_file has no end line, so it is cut short"
}
if { [dict size $signoff] == 0 } {
  fail "$signoff_file has no hold endpoint under $bound ps"
}

# database and parasitics
load_design [setting HOLD_DB 6_final.odb] [setting HOLD_DB_SDC 6_final.sdc]
set block [ord::get_db_block]

switch $estimate {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    # global_route passes over every net that has a detailed route, so it
    # routes nothing on a routed database until the wires are taken off
    set removed 0
    foreach net [$block getNets] {
      if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    puts "flow: hold wires taken off $removed nets"
    global_route {*}[setting GLOBAL_ROUTE_ARGS {-congestion_iterations 30 -verbose}] \
      -congestion_report_file $out_dir/hold_congestion.rpt
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out_dir/hold_extraction.spef
    foreach scene $::env(CORNERS) {
      read_spef -corner $scene $out_dir/hold_extraction.spef
    }
  }
  spef {
    foreach scene $::env(CORNERS) {
      read_spef -corner $scene $::env(HOLD_SPEF)
    }
  }
}
report_parasitic_annotation

# functional mode with the tree built, read once the parasitics are in, so
# that the port delays count from a register chosen on them, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(PORTIA_SDC)
set_propagated_clock [all_clocks]

# the estimate's hold slack at every endpoint, in ps
set to_ps [expr { [sta::unit_scale time] / 1e-12 }]
set estimated {}
foreach end [find_timing_paths -scenes $corner -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  if { [$end check_role] ne "hold" } {
    continue
  }
  set name [string map {\\ {}} [get_full_name [get_property $end endpoint]]]
  set slack [expr { $to_ps * [get_property $end slack] }]
  if { ![dict exists $estimated $name] || $slack < [dict get $estimated $name] } {
    dict set estimated $name $slack
  }
}
if { [dict size $estimated] == 0 } {
  fail "the $estimate estimate times no hold endpoint at $corner"
}

# endpoint by endpoint
set rows {}
dict for {endpoint entry} $signoff {
  lappend rows [list $endpoint {*}$entry]
}
set table [open $out_dir/hold_$estimate.tsv w]
puts $table "endpoint\tstartpoint\tsignoff_ps\testimate_ps\tdifference_ps"
set differences {}
set missing {}
set largest ""
set from_register ""
foreach row [lsort -real -index 1 $rows] {
  lassign $row endpoint signoff_slack startpoint
  if { ![dict exists $estimated $endpoint] } {
    lappend missing $endpoint
    puts $table [format "%s\t%s\t%.3f\t-\t-" $endpoint $startpoint $signoff_slack]
    continue
  }
  set slack [dict get $estimated $endpoint]
  set difference [expr { $slack - $signoff_slack }]
  lappend differences $difference
  if { $largest eq "" || $difference > [lindex $largest 0] } {
    set largest [list $difference $endpoint]
  }
  # a startpoint without a pin is a port, whose path hangs on the port's model
  if { [string first / $startpoint] >= 0 && ($from_register eq "" || $difference > [lindex $from_register 0]) } {
    set from_register [list $difference $endpoint]
  }
  puts $table [format "%s\t%s\t%.3f\t%.3f\t%+.3f" $endpoint $startpoint $signoff_slack $slack $difference]
}
close $table

set count [llength $differences]
if { $count == 0 } {
  fail "none of the [dict size $signoff] endpoints of sign-off is timed by the $estimate estimate"
}
set sum 0.0
foreach difference $differences {
  set sum [expr { $sum + $difference }]
}
set mean [expr { $sum / $count }]
set squares 0.0
foreach difference $differences {
  set squares [expr { $squares + ($difference - $mean) ** 2 }]
}
set deviation [expr { $count > 1 ? sqrt($squares / ($count - 1)) : 0.0 }]
set sorted [lsort -real $differences]
set percentile [lindex $sorted [expr { int(ceil(0.99 * $count)) - 1 }]]
lassign $largest worst worst_endpoint
set margin [expr { max(0, int(ceil($worst))) }]

puts [format "flow: hold %s at %s: %d endpoints under %g ps at sign-off, %d compared, %d not found" \
  $estimate $corner [dict size $signoff] $bound $count [llength $missing]]
puts [format "flow: hold %s: difference mean %+.2f ps, standard deviation %.2f ps, 99th percentile %+.2f ps" \
  $estimate $mean $deviation $percentile]
puts [format "flow: hold %s: largest optimistic difference %+.2f ps at %s" $estimate $worst $worst_endpoint]
if { $from_register ne "" } {
  puts [format "flow: hold %s: largest from a register %+.2f ps at %s" $estimate {*}$from_register]
}
puts [format "flow: hold %s: margin %d ps, endpoint by endpoint in %s" $estimate $margin $out_dir/hold_$estimate.tsv]
if { [llength $missing] > 0 } {
  fail "[llength $missing] endpoints of sign-off not found, the first [lindex $missing 0]"
}

# every hold endpoint of the database must be one that sign-off lists, or the
# sign-off file belongs to another database
set unlisted {}
foreach name [dict keys $estimated] {
  if { ![dict exists $listed $name] } {
    lappend unlisted $name
  }
}
if { [llength $unlisted] > 0 } {
  fail "[llength $unlisted] hold endpoints of the database are not in $signoff_file, the first [lindex $unlisted 0]"
}
puts [format "flow: hold %s: %d hold endpoints, each listed by sign-off" $estimate [dict size $estimated]]
