# any fault fails the run, and the placed DEF is written only when all pass

set faults 0
proc fault { message } {
  puts "flow: FAIL $message"
  incr ::faults
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
# the SDC is sourced with each object query checked pattern by pattern
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    set checked 1
    while { [llength $args] > 0 } {
      set args [lassign $args word]
      switch -glob -- $word {
        -of_objects - -filter { set checked 0; lappend flags $word [lindex $args 0]; set args [lrange $args 1 end] }
        -hsc { lappend flags $word [lindex $args 0]; set args [lrange $args 1 end] }
        -quiet { }
        -* { lappend flags $word }
        default { set patterns [concat $patterns $word] }
      }
    }
    if { $checked } {
      foreach pattern $patterns {
        if { [llength [sdc_COMMAND -quiet {*}$flags $pattern]] == 0 } {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return [sdc_COMMAND -quiet {*}$flags $patterns]
  }]
}
source $::env(PORTIA_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::sdc_$command ::$command
}
foreach query $unmatched {
  fault "constraint matches nothing: $query"
}
puts "flow: constraints: [llength $unmatched] queries match nothing"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints
# check_setup also lists endpoints that only a set_max_delay times, such as
# the first stage of a reset synchronizer; those reached by a timed path pass
set report $::env(REPORTS_DIR)/3_6_check_setup.rpt
check_setup -verbose > $report
set stream [open $report]
set text [read $stream]
close $stream
puts -nonewline $text
set listed {}
set section ""
foreach line [split $text "\n"] {
  if { [regexp {^Warning: There are \d+ (.*)\.$} $line -> section] } {
    continue
  }
  if { $section == "unconstrained endpoints" && [regexp {^\s+(\S+)$} $line -> name] } {
    lappend listed $name
  }
}
set unconstrained 0
foreach name $listed {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if { $pin == {} } {
    set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if { $pin == {} || [catch { find_timing_paths -path_delay max -to $pin } paths] || [llength $paths] == 0 } {
    puts "flow: unconstrained endpoint $name"
    incr unconstrained
  }
}
if { $unconstrained > 0 } {
  fault "$unconstrained unconstrained endpoints"
}
puts "flow: endpoints: [llength $listed] listed by check_setup, $unconstrained of them untimed"
if { [regexp {There are (\d+) unclocked} $text -> count] } {
  fault "$count unclocked register pins"
}

# macros: inside the core, on the manufacturing grid, fixed, apart
set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fault "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fault "macro $name is off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "flow: macros: [llength $macros] checked"
if { [catch { check_placement -verbose } message] || ($message ne "" && $message != 0) } {
  fault "placement: $message"
}

# supply pins and grid
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr open_pins
      if { $open_pins <= 10 } {
        puts "flow: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $open_pins > 0 } {
  fault "$open_pins supply pins unconnected"
}
source $::env(LAYOUT_DIR)supply_rc.tcl
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_6_grid_$net.rpt } message] } {
    fault "grid $net: $message"
  }
}

# scan enable tree: every SE pin behind buffers or an even number of inverters
proc enable_tree { net depth inverted } {
  set sinks 0
  set wrong 0
  set fanout 0
  set levels $depth
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set flip [expr { $inverted ^ [regexp {INV} $master] }]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lassign [enable_tree [$output getNet] [expr { $depth + 1 }] $flip] below bad widest deepest
          incr sinks $below
          incr wrong $bad
          set fanout [expr { max($fanout, $widest) }]
          set levels [expr { max($levels, $deepest) }]
        }
      }
    } elseif { [[$iterm getMTerm] getName] == "SE" } {
      incr sinks
      incr wrong $inverted
    }
  }
  return [list $sinks $wrong $fanout $levels]
}
set enables 0
foreach inst [$block getInsts] {
  if { [regexp {^(SDF|ICG)} [[$inst getMaster] getName]] } {
    incr enables
  }
}
lassign [enable_tree [[$block findBTerm scan_en] getNet] 0 0] sinks wrong fanout levels
puts "flow: scan_en: $sinks of $enables SE pins, largest fanout $fanout, $levels levels"
if { $sinks != $enables || $wrong > 0 } {
  fault "scan_en reaches $sinks of $enables SE pins, $wrong of them inverted"
}

if { $faults > 0 } {
  puts "flow: $faults checks failed"
  exit 1
}
write_def $::env(PLACED_DEF)

# netlist for the equivalence check, without taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match CORE_WELLTAP* [$master getType]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PLACED_VERILOG)
puts "flow: all checks passed, placed DEF and netlist written"
