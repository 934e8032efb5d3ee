# compute-clock insertion delay at the slow corner, SRAM clock pins included
# needs INSERTION_DB (database or DEF), INSERTION_SDC and INSERTION_LIMIT in ps,
# the slow Liberty files in SLOW_LIB_FILES and the platform in PLATFORM_DIR;
# INSERTION_SPEF gives extracted parasitics, else wires are estimated from the
# placement with the upper-metal clock wire model that the tree was built with

proc fail { message } {
  puts "insertion: FAIL $message"
  exit 1
}

foreach name {INSERTION_DB INSERTION_SDC INSERTION_LIMIT SLOW_LIB_FILES PLATFORM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "setting $name is missing"
  }
}
set limit $::env(INSERTION_LIMIT)
if { ![string is double -strict $limit] || $limit <= 0 } {
  fail "limit $limit is not a time in ps"
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set database $::env(INSERTION_DB)
if { ![file exists $database] } {
  fail "$database does not exist"
}
if { [file extension $database] eq ".def" } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(INSERTION_SPEF)] && $::env(INSERTION_SPEF) ne "" } {
  read_spef $::env(INSERTION_SPEF)
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# registers behind the root gate, through buffers and clock gates
# the database escapes brackets in names, the timer does not
set block [ord::get_db_block]
set root_gate [get_cells -quiet u_clock_control.u_root_gate*]
if { [llength $root_gate] != 1 } {
  fail "root gate not found"
}
set gated {}
set nets [list [[[$block findInst [get_full_name $root_gate]] findITerm GCLK] getNet]]
while { [llength $nets] > 0 } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      } else {
        dict set gated [string map {\\ ""} [$inst getName]] 1
      }
    }
  }
  set nets $next
}

# late and mean arrival at each sink of clk
set sinks [all_registers -clock clk -rise_clock clk -clock_pins]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macros [string map {\\ ""} [$inst getName]] 1
  }
}
set listed [lmap sink $sinks { get_full_name $sink }]
dict for {name flag} $macros {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/clk]
  if { $pin ne "" && [lsearch -exact $listed [get_full_name $pin]] < 0 } {
    lappend sinks $pin
  }
}
if { [llength $sinks] == 0 } {
  fail "clk reaches no register"
}
set worst -1e9
set worst_pin ""
set total 0.0
set count 0
set srams {}
set ungated {}
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late eq "" || $early eq "" || ![string is double -strict $late] } {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  set inst_name [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
  if { $late > $worst } {
    set worst $late
    set worst_pin $name
  }
  if { [dict exists $macros $inst_name] } {
    lappend srams $late
    continue
  }
  set mean [expr { ($late + $early) / 2.0 }]
  set total [expr { $total + $mean }]
  incr count
  if { ![dict exists $gated $inst_name] } {
    lappend ungated $mean
  }
}
set register_mean [expr { $total / $count }]

puts "insertion: parasitics $parasitics, slow corner with the constraints' derates"
puts [format "insertion: registers %d, mean arrival %.1f ps" $count $register_mean]
if { [llength $srams] > 0 } {
  puts [format "insertion: SRAM clock pins %d, late arrival %.1f to %.1f ps" [llength $srams] \
    [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
}
if { [llength $ungated] > 0 } {
  set ungated_mean [expr { [tcl::mathop::+ {*}$ungated] / [llength $ungated] }]
  puts [format "insertion: registers ahead of the root gate %d, mean arrival %.1f ps (%+.1f ps from all)" \
    [llength $ungated] $ungated_mean [expr { $ungated_mean - $register_mean }]]
}
puts [format "insertion: largest %.1f ps at %s, limit %.1f ps" $worst $worst_pin $limit]
if { $worst > $limit } {
  fail [format "insertion delay %.1f ps is over %.1f ps" $worst $limit]
}
puts "insertion: pass"
