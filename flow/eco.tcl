source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(PORTIA_SDC)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# parasitics of the routed nets
# one extraction serves both corners; read_spef once a corner, since a single
# read leaves the fast corner's hold a few ps off
define_process_corner -ext_model_index 0 X
proc read_routed_parasitics { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc worst_slack_at { corner delay } {
  set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  return [lindex [lsort -real [lmap path $paths { get_property $path slack }]] 0]
}

proc timing_summary { stage } {
  set lines {}
  foreach corner $::env(CORNERS) {
    lappend lines [format "flow: eco %s at %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [worst_slack_at $corner max] [worst_slack_at $corner min]]
  }
  return [join $lines \n]
}

read_routed_parasitics 5_4_eco_before
set before [timing_summary before]
puts $before

# cells and net connections ahead of repair
array set master_of {}
array set location_of {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    continue
  }
  set master_of([$inst getName]) [[$inst getMaster] getName]
  set location_of([$inst getName]) [$inst getLocation]
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set pins_of {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set pins_of([$net getName]) [net_pins $net]
}

# repair at both corners with the clock-tree stage's margins, on the extracted
# parasitics and the global router's estimate of every net that repair touches
remove_fillers
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
set repair_args {}
if { [env_var_exists_and_non_empty REPAIR_TIMING_ARGS] } {
  set repair_args $::env(REPAIR_TIMING_ARGS)
}
repair_timing_helper {*}$repair_args

# only new and resized cells move in legalization
set inserted {}
set resized {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    continue
  } elseif { ![info exists master_of($name)] } {
    lappend inserted $inst
  } elseif { $master_of($name) ne [[$inst getMaster] getName] } {
    lappend resized $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    lappend unchanged $inst
  }
}
set removed {}
foreach name [lsort [array names master_of]] {
  if { [$block findInst $name] eq "NULL" } {
    lappend removed $name
  }
}
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach inst $resized {
  if { $location_of([$inst getName]) ne [$inst getLocation] } {
    lappend moved $inst
  }
}

# every change, one line a cell
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
foreach inst $inserted {
  puts $report "inserted [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  set name [$inst getName]
  puts $report "resized $name $master_of($name) [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $report "removed $name $master_of($name)"
}
foreach inst $moved {
  puts $report "moved [$inst getName] [$inst getLocation]"
}
close $report

# wires off every net whose pins changed or whose cells were resized or moved
set changed_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![info exists pins_of($name)] || $pins_of($name) ne [net_pins $net] } {
    lappend changed_nets $net
  }
}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $changed_nets } {
      lappend changed_nets $net
    }
  }
}
foreach net $changed_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "flow: eco repair: %d cells inserted, %d resized, %d removed, %d resized cells moved, %d nets rerouted" \
  [llength $inserted] [llength $resized] [llength $removed] [llength $moved] [llength $changed_nets]]

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

if { [llength $changed_nets] > 0 } {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if { [env_var_exists_and_non_empty OR_SEED] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

read_routed_parasitics 5_4_eco_after
puts $before
puts [timing_summary after]
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
