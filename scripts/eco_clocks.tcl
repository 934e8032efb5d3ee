# clocks of the registers that an ECO added: each hangs below the root gate on a
# leaf net of the built tree, never on the root gate's own output, and sees the
# clock within ECO_ARRIVAL_LIMIT ps of the registers beside it on that net

proc fail { message } {
  puts "eco clocks: FAIL $message"
  exit 1
}

foreach name {ECO_REPORT ECO_DB ECO_SPEF ECO_SDC ECO_ARRIVAL_LIMIT SLOW_LIB_FILES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "setting $name is missing"
  }
}
foreach name {ECO_REPORT ECO_DB ECO_SPEF ECO_SDC} {
  if { ![file exists $::env($name)] } {
    fail "$::env($name) does not exist"
  }
}
set limit $::env(ECO_ARRIVAL_LIMIT)

# new registers from the ECO's one-line-a-cell report
set registers {}
set report [open $::env(ECO_REPORT)]
while { [gets $report line] >= 0 } {
  if { [regexp {^added (\S+) (SDF\S+) register$} $line -> name master] } {
    lappend registers $name
  } elseif { ![regexp {^(added|removed|resized|moved|clock|scan) } $line] } {
    fail "unread report line: $line"
  }
}
close $report
if { [llength $registers] == 0 } {
  fail "the report lists no new register"
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]

set root [$block findInst u_clock_control.u_root_gate.u_icg]
if { $root eq "NULL" } {
  fail "root gate not found"
}
set root_net [[$root findITerm GCLK] getNet]

# the clock gates above a net, through buffers and inverters
proc gates_above { net } {
  set gates {}
  while { 1 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return $gates
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^ICG} $master] } {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV)} $master] } {
      set net NULL
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set net [$iterm getNet]
        }
      }
      if { $net eq "NULL" } {
        return $gates
      }
    } else {
      return $gates
    }
  }
}

# the timer's pattern for a database name, whose bus bits are escaped there
proc clock_pin { name } {
  return [get_pins [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]/CLK]
}

proc mean_arrival { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] } {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr { ($late + $early) / 2.0 }]
}

set failures 0
foreach name $registers {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    fail "register $name is not in the database"
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    fail "register $name has no clock"
  }
  set gates [gates_above $net]
  if { $net eq $root_net } {
    puts "eco clocks: FAIL $name is on the root gate's output, ahead of the tree"
    incr failures
    continue
  }
  if { [lsearch -exact $gates [$root getName]] < 0 } {
    puts "eco clocks: FAIL $name is not clocked through the root gate (gates above: $gates)"
    incr failures
    continue
  }
  set own [mean_arrival [clock_pin $name]]
  set neighbours {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if { [$iterm isInputSignal] && $other ne $inst && [lsearch -exact $registers [$other getName]] < 0
         && [regexp {^(SDF|DFF)} [[$other getMaster] getName]] } {
      lappend neighbours [mean_arrival [clock_pin [$other getName]]]
    }
  }
  if { [llength $neighbours] == 0 } {
    puts "eco clocks: FAIL $name has no released register on its leaf net [$net getName]"
    incr failures
    continue
  }
  set mean [expr { [tcl::mathop::+ {*}$neighbours] / [llength $neighbours] }]
  set offset [expr { $own - $mean }]
  puts [format "eco clocks: %s on %s below %s: arrival %.1f ps, %d neighbours at %.1f ps (%+.1f ps)" \
    $name [$net getName] [lindex $gates 0] $own [llength $neighbours] $mean $offset]
  if { abs($offset) > $limit } {
    puts [format "eco clocks: FAIL %s sees the clock %+.1f ps from its neighbours, limit %.1f ps" $name $offset $limit]
    incr failures
  }
}
if { $failures > 0 } {
  fail "$failures of [llength $registers] new registers"
}
puts "eco clocks: pass, [llength $registers] new registers"
