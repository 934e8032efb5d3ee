source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set started [clock seconds]

proc setting { name default } {
  if { [env_var_exists_and_non_empty $name] } {
    return $::env($name)
  }
  return $default
}
set setup_floor [setting RECOVER_SETUP_FLOOR_PS 20]
# the routed ECO's hold margin, since an endpoint that meets 4 ps with this
# extraction meets zero at sign-off
set hold_floor [setting RECOVER_HOLD_FLOOR_PS 4]
set max_rounds [setting RECOVER_ROUNDS 60]
set max_tries [setting RECOVER_TRIES 3]

# functional and shift modes, each at both corners
# the first mode named takes over the default one and drops what load_design
# read, and the shift scenes are defined before their SDC because its port
# budgets count from the mean clock arrival at each scene's registers
set ::clock_tree_built 1
set_mode func
read_sdc $::env(PORTIA_SDC)
set_propagated_clock [all_clocks]
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
read_sdc $::env(PORTIA_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
set scenes {}
foreach corner $::env(CORNERS) {
  lappend scenes $corner shift_$corner
}

# parasitics of the routed nets
# a threshold swap keeps every pin and wire, so one extraction serves the stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_recover.spef
foreach scene $scenes {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_5_recover.spef
}

proc worst_slack_at { scene delay } {
  set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  return [lindex [lsort -real [lmap path $paths { get_property $path slack }]] 0]
}

proc timing_summary {} {
  return [list [worst_slack_at slow max] [worst_slack_at shift_slow max] \
    [worst_slack_at fast min] [worst_slack_at shift_fast min]]
}

proc print_summary { stage summary } {
  puts [format "flow: recover %s: setup WNS at SS %.1f ps func, %.1f ps shift; hold WNS at FF %.1f ps func, %.1f ps shift" \
    $stage {*}$summary]
}

set timing_before [timing_summary]
print_summary before $timing_before
set limits_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]

# threshold flavours, lowest first
proc flavour_of { master } {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] } {
    return $vt
  }
  return ""
}
proc master_in { master vt } {
  regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$vt
}
array set next_flavour {SL L L R}

# clock network in either mode
set clock_pins {}
foreach mode {func shift} {
  set_mode $mode
  foreach pin [get_pins -hierarchical *] {
    if { [sta::is_clock $pin] } {
      dict set clock_pins $pin 1
    }
  }
}
set_mode func

# fan-in of the root gate enable, back to registers and ports
set block [ord::get_db_block]
set root_gate [get_cells u_clock_control.u_root_gate*]
if { [llength $root_gate] != 1 } {
  error "root clock gate not found"
}
set enable [[$block findInst [get_full_name $root_gate]] findITerm ENA]
if { $enable eq "NULL" } {
  error "root clock gate has no ENA pin"
}
set enable_cone {}
set frontier [list [$enable getNet]]
while { [llength $frontier] > 0 } {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if { [dict exists $enable_cone $name] } {
        continue
      }
      dict set enable_cone $name 1
      if { [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend next [$input getNet]
        }
      }
    }
  }
  set frontier $next
}

# cells that may change flavour, and the class of every cell
set db [ord::get_db]
set candidates {}
array set class_of {}
array set pins_of {}
array set original {}
array set db_inst {}
array set sta_cell {}
set synchronizers 0
set held 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set vt [flavour_of $master]
  set pins [get_pins -of_objects $cell]
  if { $vt eq "" || [llength $pins] == 0 } {
    continue
  }
  set sequential [get_property $cell is_sequential]
  set on_clock 0
  set timed {}
  foreach pin $pins {
    if { [dict exists $clock_pins $pin] } {
      if { !$sequential || [get_property $pin direction] ne "input" } {
        set on_clock 1
      }
    } else {
      lappend timed $pin
    }
  }
  if { [string match ICG* $master] || [string match clkbuf_* $name] || [string match sram_clkbuf_* $name] || $on_clock } {
    set class_of($name) clock
  } elseif { $sequential } {
    set class_of($name) flop
  } elseif { [get_property $cell is_buffer] } {
    set class_of($name) buffer
  } else {
    set class_of($name) logic
  }
  set original($name) $master
  set sta_cell($name) $cell
  if { $class_of($name) eq "clock" || [dict exists $enable_cone $name] || $vt eq "R" } {
    continue
  }
  # synchronizer flops keep their flavour, since a higher threshold slows the
  # resolution of a metastable state
  if { [string match *_sync.stage* $name] } {
    incr synchronizers
    continue
  }
  # cells held by an earlier stage keep their master
  set inst [$block findInst $name]
  if { [$inst isDoNotTouch] } {
    incr held
    continue
  }
  lappend candidates $name
  set pins_of($name) $timed
  set db_inst($name) $inst
}
set clock_cells [llength [lsearch -all [lmap {name class} [array get class_of] { set class }] clock]]
puts [format "flow: recover: %d cells may change flavour; %d clock cells, %d cells of the root gate enable, %d synchronizer flops and %d held cells keep theirs" \
  [llength $candidates] $clock_cells [dict size $enable_cone] $synchronizers $held]

# leakage at SS by flavour and class
proc leakage_census {} {
  set scene [sta::find_scene slow]
  set census {}
  foreach name [array names ::class_of] {
    set cell $::sta_cell($name)
    set key [list [flavour_of [get_property $cell ref_name]] $::class_of($name)]
    dict incr census "$key count"
    set leakage [lindex [sta::instance_power $cell $scene] 2]
    if { [dict exists $census "$key leakage"] } {
      set leakage [expr { $leakage + [dict get $census "$key leakage"] }]
    }
    dict set census "$key leakage" $leakage
  }
  return $census
}
set census_before [leakage_census]
with_output_to_variable power_before { report_power -corner slow -digits 4 }

# endpoints under a floor at the start, which may not lose more
proc broken_paths { delay floor start } {
  set broken {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if { [dict exists $start $endpoint] && $slack >= [dict get $start $endpoint] - 1e-3 } {
      continue
    }
    lappend broken $path_end
  }
  return $broken
}
set setup_start {}
set hold_start {}
foreach path_end [broken_paths max $setup_floor {}] {
  dict set setup_start [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}
foreach path_end [broken_paths min $hold_floor {}] {
  dict set hold_start [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}
puts [format "flow: recover: %d setup and %d hold endpoints under the floors at the start" \
  [dict size $setup_start] [dict size $hold_start]]
proc broken_now {} {
  list [broken_paths max $::setup_floor $::setup_start] [broken_paths min $::hold_floor $::hold_start]
}

proc cell_setup { name } {
  set worst Inf
  foreach pin $::pins_of($name) {
    set slack [get_property $pin slack_max]
    if { $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc swap_to { name master } {
  set target [$::db findMaster $master]
  if { $target eq "NULL" || ![$::db_inst($name) swapMaster $target] } {
    error "$name cannot take $master"
  }
}

# cells of the batch on the broken paths, all of them on a hold path and on
# a setup path as many as its slack lacks by their charges
proc batch_cells_on_paths { setup_paths hold_paths batch } {
  set chosen {}
  foreach path_end $hold_paths {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name [$pin instance]]
      if { [dict exists $batch $name] } {
        dict set chosen $name 1
      }
    }
  }
  foreach path_end $setup_paths {
    set lacking [expr { $::setup_floor - [get_property $path_end slack] }]
    set on_path {}
    foreach pin [[$path_end path] pins] {
      set name [get_full_name [$pin instance]]
      if { [dict exists $batch $name] && ![dict exists $on_path $name] } {
        dict set on_path $name [dict get $batch $name]
        if { [dict exists $chosen $name] } {
          set lacking [expr { $lacking - [dict get $batch $name] }]
        }
      }
    }
    foreach {name cost} [lsort -stride 2 -index 1 -real -decreasing $on_path] {
      if { $lacking <= 0 } {
        break
      }
      if { ![dict exists $chosen $name] } {
        dict set chosen $name 1
        set lacking [expr { $lacking - $cost }]
      }
    }
  }
  return [dict keys $chosen]
}

# cells of the batch that load the nets of the broken paths
proc batch_cells_beside { path_ends batch } {
  set found {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        set name [get_full_name [$other instance]]
        if { [dict exists $batch $name] } {
          dict set found $name 1
        }
      }
    }
  }
  return [dict keys $found]
}

# cells of the batch on the clock paths of the broken paths' registers,
# whose pin loads set the clock arrival there
proc batch_cells_on_clocks { path_ends batch } {
  set found {}
  set seen {}
  foreach path_end $path_ends {
    foreach end {startpoint endpoint} {
      set register [get_property $path_end $end]
      if { [$register is_top_level_port] } {
        continue
      }
      set pins [get_pins -quiet -of_objects [$register instance]]
      while { 1 } {
        set clock_pin ""
        foreach pin $pins {
          if { [dict exists $::clock_pins $pin] && [get_property $pin direction] eq "input" } {
            set clock_pin $pin
            break
          }
        }
        if { $clock_pin eq "" } {
          break
        }
        set net [get_nets -quiet -of_objects $clock_pin]
        if { $net eq "" || [dict exists $seen $net] } {
          break
        }
        dict set seen $net 1
        set pins {}
        foreach other [get_pins -quiet -of_objects $net] {
          set name [get_full_name [$other instance]]
          if { [dict exists $batch $name] } {
            dict set found $name 1
          }
          if { [get_property $other direction] eq "output" } {
            set pins [get_pins -of_objects [$other instance]]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# cells of the batch in the fan-in of the broken paths, within a few cells
# of the path or up to the registers, since a pin's slew is the worst over
# all its inputs and a swap off the path can still slow it
proc batch_cells_in_cones { path_ends batch levels } {
  set found {}
  foreach path_end $path_ends {
    if { $levels > 0 } {
      set cells [get_fanin -flat -only_cells -levels $levels -to [[$path_end path] pins]]
    } else {
      set cells [get_fanin -flat -only_cells -to [get_property $path_end endpoint]]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if { [dict exists $batch $name] } {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

set leakage_start {}
set scene [sta::find_scene slow]
foreach name $candidates {
  dict set leakage_start $name [lindex [sta::instance_power $sta_cell($name) $scene] 2]
}

# swaps by rounds, lowest flavour first
# cells with the same worst slack share a path, and each such group takes as
# many swaps, largest leakage first, as their charges leave slack above the
# floor, or one where a quarter of a charge is left. the cells on a path that
# then breaks a floor go back, or where none is on it those loading its nets,
# then those on its registers' clock nets, then those in its fan-in, and
# last the whole batch
if { [llength [concat {*}[broken_now]]] > 0 } {
  error "paths break a floor before any swap"
}
# slack charged to a swap, in ps, near the mean delay that a swap added at
# SS on release 1.1 (9 and 11 ps for SLVT to LVT logic and buffers, 17 and
# 21 ps for LVT to RVT, 27 ps for a flop) and twice that for a flop, which
# slows the paths into it and out of it. lower charges lost more swaps to
# undoing
array set cost {SL,flop 20 SL,buffer 12 SL,logic 12 L,flop 55 L,buffer 18 L,logic 18}
set rounds 0
foreach from {SL L} {
  set to $next_flavour($from)
  array unset tries
  array set tries {}
  for { set round 1 } { $round <= $max_rounds } { incr round } {
    set groups {}
    foreach name $candidates {
      if { [flavour_of [[$db_inst($name) getMaster] getName]] ne $from } {
        continue
      }
      if { [info exists tries($name)] && $tries($name) >= $max_tries } {
        continue
      }
      set slack [cell_setup $name]
      if { $slack >= $setup_floor } {
        dict lappend groups [format %.2f $slack] [list $name [dict get $leakage_start $name]]
      }
    }
    set batch {}
    dict for {slack members} $groups {
      set spare [expr { $slack - $setup_floor }]
      set members [lsort -real -decreasing -index 1 $members]
      if { $spare < $cost($from,$class_of([lindex $members 0 0])) / 4.0 } {
        continue
      }
      set used 0.0
      foreach member $members {
        set name [lindex $member 0]
        set used [expr { $used + $cost($from,$class_of($name)) }]
        if { $used > $spare && $used > $cost($from,$class_of($name)) } {
          break
        }
        dict set batch $name $cost($from,$class_of($name))
      }
    }
    if { [dict size $batch] == 0 } {
      break
    }
    incr rounds
    foreach name [dict keys $batch] {
      swap_to $name [master_in $original($name) $to]
    }
    set tried [dict size $batch]

    lassign [broken_now] broken_setup broken_hold
    set broken [concat $broken_setup $broken_hold]
    set first [llength $broken]
    set steps 0
    while { [llength $broken] > 0 } {
      set back [batch_cells_on_paths $broken_setup $broken_hold $batch]
      if { [llength $back] == 0 } {
        set back [batch_cells_beside $broken $batch]
      }
      if { [llength $back] == 0 } {
        set back [batch_cells_on_clocks $broken $batch]
      }
      foreach levels {2 0} {
        if { [llength $back] == 0 } {
          set back [batch_cells_in_cones $broken $batch $levels]
        }
      }
      if { [llength $back] == 0 } {
        set back [dict keys $batch]
      }
      if { [llength $back] == 0 } {
        error "[llength $broken] paths break a floor with the whole batch back"
      }
      foreach name $back {
        swap_to $name [master_in $original($name) $from]
        dict unset batch $name
        incr tries($name)
      }
      incr steps
      lassign [broken_now] broken_setup broken_hold
      set broken [concat $broken_setup $broken_hold]
    }
    puts [format "recover round %d, %s to %s: %d cells in %d paths had slack, %d tried, %d paths broke, %d kept after %d undo steps, %.0f s" \
      $rounds $from $to [llength [concat {*}[dict values $groups]]] [dict size $groups] $tried $first [dict size $batch] $steps \
      [expr { [clock seconds] - $started }]]
  }
}

# A swap can slow a driver past its loads' slew limit, which no floor sees.
# While the count of slew, capacitance or fanout violations stands above the
# start's, the swapped cells that drive a violating pin's net, or own the
# violating output, take their first masters back; where none of those was
# swapped, the swapped drivers one level before them do.
proc limits_now {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}
proc limits_rose { now } {
  foreach old $::limits_before new $now {
    if { $new > $old } {
      return 1
    }
  }
  return 0
}
proc violating_pins {} {
  set names {}
  foreach check {-max_slew -max_capacitance -max_fanout} {
    with_output_to_variable text { report_check_types $check -violators }
    foreach line [split $text "\n"] {
      if { [regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}
proc swapped_now { name } {
  expr { [info exists ::original($name)] && [[$::db_inst($name) getMaster] getName] ne $::original($name) }
}
proc drivers_of_net { net } {
  set drivers {}
  foreach other [get_pins -quiet -of_objects $net] {
    if { [get_property $other direction] eq "output" } {
      lappend drivers [get_full_name [$other instance]]
    }
  }
  return $drivers
}
proc limit_drivers { names } {
  set drivers {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin eq "" } {
      error "the limit report names $name, which is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      lappend drivers {*}[drivers_of_net $net]
    }
    if { [get_pins -quiet $name] ne "" && [get_property $pin direction] eq "output" } {
      lappend drivers [get_full_name [$pin instance]]
    }
  }
  return [lsort -unique $drivers]
}
set limit_undone 0
set limit_steps 0
while { [limits_rose [limits_now]] } {
  set pins [violating_pins]
  if { [llength $pins] == 0 } {
    error "limit violations went from $limits_before to [limits_now], and the report names no pin"
  }
  set drivers [limit_drivers $pins]
  set back {}
  foreach name $drivers {
    if { [swapped_now $name] } {
      lappend back $name
    }
  }
  if { [llength $back] == 0 } {
    set inputs {}
    foreach name $drivers {
      foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
        lappend inputs [get_full_name $pin]
      }
    }
    foreach name [limit_drivers $inputs] {
      if { [swapped_now $name] } {
        lappend back $name
      }
    }
  }
  if { [llength $back] == 0 } {
    break
  }
  foreach name $back {
    swap_to $name $original($name)
    incr limit_undone
  }
  incr limit_steps
}
puts "flow: recover took back $limit_undone swaps in $limit_steps steps for slew, capacitance and fanout limits"

# per-mode slacks of the swapped cells after and before
proc pin_slacks { pin scene } {
  with_output_to_variable text { report_slack -scene $scene -digits 3 $pin }
  set hold Inf
  set setup Inf
  set pairs [regexp -all -inline {(\S+):(\S+)} $text]
  if { [string trim $text] ne "" && [llength $pairs] == 0 } {
    error "no slacks in the report of [get_full_name $pin]: $text"
  }
  foreach {all early late} $pairs {
    if { [string is double -strict $early] } {
      set hold [expr { min($hold, $early) }]
    }
    if { [string is double -strict $late] } {
      set setup [expr { min($setup, $late) }]
    }
  }
  return [list $hold $setup]
}
proc cell_modes { name } {
  set worst {Inf Inf Inf}
  foreach pin $::pins_of($name) {
    set func_setup [lindex [pin_slacks $pin slow] 1]
    set shift_setup [lindex [pin_slacks $pin shift_slow] 1]
    set hold [expr { min([lindex [pin_slacks $pin fast] 0], [lindex [pin_slacks $pin shift_fast] 0]) }]
    set worst [lmap old $worst new [list $func_setup $shift_setup $hold] { expr { min($old, $new) } }]
  }
  return $worst
}
set swapped {}
foreach name $candidates {
  if { [[$db_inst($name) getMaster] getName] ne $original($name) } {
    lappend swapped $name
  }
}
array set final {}
array set after {}
foreach name $swapped {
  set final($name) [[$db_inst($name) getMaster] getName]
  set after($name) [cell_modes $name]
}
foreach name $swapped {
  swap_to $name $original($name)
}
array set before {}
foreach name $swapped {
  set before($name) [cell_modes $name]
}
foreach name $swapped {
  swap_to $name $final($name)
}

set census_after [leakage_census]
with_output_to_variable power_after { report_power -corner slow -digits 4 }
set timing_after [timing_summary]
set limits_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]

# one line a swapped cell, then totals by flavour and class
proc slack_text { value } {
  if { $value == Inf } {
    return "-"
  }
  return [format %.1f $value]
}
set report [open $::env(REPORTS_DIR)/5_5_recover.rpt w]
puts $report [join {instance old_master new_master func_setup_ss_before func_setup_ss_after \
  shift_setup_ss_before shift_setup_ss_after hold_ff_before hold_ff_after} \t]
foreach name [lsort $swapped] {
  set values {}
  foreach old $before($name) new $after($name) {
    lappend values [slack_text $old] [slack_text $new]
  }
  puts $report [join [list $name $original($name) $final($name) {*}$values] \t]
}
puts $report ""
puts $report [join {flavour class cells_before cells_after leakage_ss_uw_before leakage_ss_uw_after} \t]
set total_before 0.0
set total_after 0.0
foreach vt {SL L R} {
  foreach class {clock flop buffer logic} {
    set key [list $vt $class]
    set counts {}
    set leakages {}
    foreach census [list $census_before $census_after] {
      lappend counts [expr { [dict exists $census "$key count"] ? [dict get $census "$key count"] : 0 }]
      lappend leakages [expr { [dict exists $census "$key leakage"] ? 1e6 * [dict get $census "$key leakage"] : 0.0 }]
    }
    set total_before [expr { $total_before + [lindex $leakages 0] }]
    set total_after [expr { $total_after + [lindex $leakages 1] }]
    puts $report [format "%s\t%s\t%d\t%d\t%.2f\t%.2f" $vt $class {*}$counts {*}$leakages]
  }
}
puts $report [format "all\tall\t%d\t%d\t%.2f\t%.2f" [array size class_of] [array size class_of] $total_before $total_after]
puts $report "\npower at SS before\n$power_before\npower at SS after\n$power_after"
close $report

# swaps by flavour and class
set moves {}
foreach name $swapped {
  dict incr moves "[flavour_of $original($name)] to [flavour_of $final($name)], $class_of($name)"
}
foreach move [lsort [dict keys $moves]] {
  puts "flow: recover swaps $move: [dict get $moves $move]"
}
puts [format "flow: recover: %d cells swapped in %d rounds, standard-cell leakage at SS %.1f uW before, %.1f uW after" \
  [llength $swapped] $rounds $total_before $total_after]
puts "flow: recover slew, capacitance and fanout violations: $limits_before before, $limits_after after"
print_summary before $timing_before
print_summary after $timing_after
puts "flow: recover ran [expr { [clock seconds] - $started }] s after loading"

# floors at the end, where a mode that started under one may not lose more
foreach old $timing_before new $timing_after floor [list $setup_floor $setup_floor $hold_floor $hold_floor] \
    check {"func setup at SS" "shift setup at SS" "func hold at FF" "shift hold at FF"} {
  if { $new < $floor && $new < $old - 1e-3 } {
    error [format "%s WNS %.1f ps is under the %.1f ps floor" $check $new $floor]
  }
}
if { [llength [concat {*}[broken_now]]] > 0 } {
  error "paths break a floor after the swaps"
}
foreach old $limits_before new $limits_after {
  if { $new > $old } {
    error "slew, capacitance or fanout violations went from $limits_before to $limits_after"
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
