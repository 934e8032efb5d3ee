source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_released.odb 5_3_released.sdc

set ::clock_tree_built 1
read_sdc $::env(PORTIA_SDC)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_PATCH)

# the released parasitics, so that scan links avoid registers short of slack
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_RELEASED_SPEF)
}

# the released cells and nets, for the report, the locks and the reroute
remove_fillers
array set master_of {}
array set location_of {}
foreach inst [$block getInsts] {
  set master_of([$inst getName]) [[$inst getMaster] getName]
  set location_of([$inst getName]) [$inst getLocation]
}
set released_insts [$block getInsts]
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
proc signal_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}
proc reroute_changed { before } {
  # wires off every net whose pins changed, then the router's two passes
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] } {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco1_drc.rpt -verbose 1]
  if { [env_var_exists_and_non_empty OR_SEED] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  return $changed
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set pins_released [signal_pins]
global_route -start_incremental

# nets named by the patch: released nets, new nets and constants
array set new_net {}
proc patch_net { ref } {
  global block new_net
  lassign [split $ref :] kind name
  set name [string range $ref [expr { [string length $kind] + 1 }] end]
  switch $kind {
    net {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        error "eco: released net $name is missing"
      }
      return $net
    }
    eco {
      if { ![info exists new_net($name)] } {
        set new_net($name) [odb::dbNet_create $block "eco1_net[array size new_net]"]
      }
      return $new_net($name)
    }
    const {
      set master [expr { $name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R" }]
      set pin [expr { $name ? "H" : "L" }]
      set net [odb::dbNet_create $block "eco1_const[array size new_net]"]
      set new_net(const[array size new_net]) $net
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco1_tie[array size new_net]"]
      [$tie findITerm $pin] connect $net
      global created
      lappend created $tie
      return $net
    }
  }
  error "eco: unknown reference $ref"
}

proc cell_name { name } {
  return "eco1_[regsub -all {[^A-Za-z0-9_]} $name _]"
}

# logic copied from the patched netlist
set created {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [cell_name $name]]
  if { $inst eq "NULL" } {
    error "eco: cannot create $name ($master)"
  }
  foreach {pin ref} $pins {
    [$inst findITerm $pin] connect [patch_net $ref]
  }
  lappend created $inst
}

# new registers as scan flops, every one with its own name from synthesis
set registers {}
foreach register $eco_registers {
  lassign $register name master clock pins output
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_} $master -> edge drive] } {
    error "eco: register $name is a $master, which has no scan twin"
  }
  # the database keeps a bus bit in a name escaped, as the released registers have it
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_L] [string map {[ \\[ ] \\]} $name]]
  foreach {pin ref} $pins {
    [$inst findITerm $pin] connect [patch_net $ref]
  }
  [$inst findITerm QN] connect [patch_net $output]
  lappend registers [list $inst $clock]
  lappend created $inst
}

# changed inputs of released registers and clock gates
set swept_from {}
foreach rewire $eco_rewires {
  lassign $rewire name pin ref
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "eco: released cell $name is missing"
  }
  set iterm [$inst findITerm $pin]
  # by name, since several changed inputs may leave the same net, and the
  # sweep of one may remove the net of another
  if { [$iterm getNet] ne "NULL" && [lsearch -exact $swept_from [[$iterm getNet] getName]] < 0 } {
    lappend swept_from [[$iterm getNet] getName]
  }
  $iterm disconnect
  $iterm connect [patch_net $ref]
}

# gates of the old cones that now drive nothing
proc is_logic { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [[$inst getMaster] getType] eq "CORE" && ![regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master] }]
}
proc sweep { name } {
  global block removed_cells
  set net [$block findNet $name]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver ne "NULL" } {
    set inst [$driver getInst]
    if { ![is_logic $inst] } {
      return
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net } {
        set other [$iterm getNet]
        foreach load [$other getITerms] {
          if { [$load isInputSignal] } {
            return
          }
        }
      }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}
           && [lsearch -exact $inputs [[$iterm getNet] getName]] < 0 } {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep $input
    }
  }
  odb::dbNet_destroy $net
}
set removed_cells {}
foreach net $swept_from {
  sweep $net
}

# first places: the centre of each new cell's placed neighbours
proc neighbour_centre { inst } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE" && [$neighbour getPlacementStatus] ne "UNPLACED" } {
        lassign [$neighbour getLocation] nx ny
        set x [expr { $x + $nx }]
        set y [expr { $y + $ny }]
        incr count
      }
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}
for { set pass 0 } { $pass < 4 } { incr pass } {
  foreach inst $created {
    set centre [neighbour_centre $inst]
    if { $centre ne {} } {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    error "eco: [$inst getName] has no neighbour to be placed by"
  }
}

# legalization moves only the new cells
proc lock_released { status } {
  global released_insts
  foreach inst $released_insts {
    $inst setPlacementStatus $status
  }
}
set created_names [dict create]
foreach inst $created {
  dict set created_names [$inst getName] 1
}
set released_insts {}
foreach inst [$block getInsts] {
  if { ![dict exists $created_names [$inst getName]] } {
    lappend released_insts $inst
  }
}
lock_released LOCKED
detailed_placement
lock_released PLACED

# clock sinks: the leaf nets below a gate, through the tree's buffers
proc leaf_nets { net depth } {
  set leaves {}
  set feeds_register 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if { [regexp {^(SDF|DFF)} $master] } {
      set feeds_register 1
    } elseif { [regexp {^(BUF|INV|CKINV)} $master] && $depth < 20 } {
      foreach out [[$iterm getInst] getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          set leaves [concat $leaves [leaf_nets [$out getNet] [expr { $depth + 1 }]]]
        }
      }
    }
  }
  if { $feeds_register } {
    lappend leaves $net
  }
  return $leaves
}
proc sink_centre { net } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      lassign [[$iterm getInst] getLocation] sx sy
      set x [expr { $x + $sx }]
      set y [expr { $y + $sy }]
      incr count
    }
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}
proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}
set clock_report {}
foreach entry $registers {
  lassign $entry inst clock
  lassign [split $clock :] kind gates
  set leaves {}
  foreach gate [split [string range $clock [expr { [string length $kind] + 1 }] end]] {
    set gate_inst [$block findInst $gate]
    if { $gate_inst eq "NULL" } {
      error "eco: clock gate $gate is missing"
    }
    set leaves [concat $leaves [leaf_nets [[$gate_inst findITerm GCLK] getNet] 0]]
  }
  if { [llength $leaves] == 0 } {
    error "eco: no leaf net below $clock for [$inst getName]"
  }
  set best {}
  set best_distance 1e12
  foreach leaf $leaves {
    set d [distance [sink_centre $leaf] [$inst getLocation]]
    if { $d < $best_distance } {
      set best $leaf
      set best_distance $d
    }
  }
  [$inst findITerm CLK] connect $best
  lappend clock_report "clock [$inst getName] [$best getName]"
}

# scan: each new flop goes into the shortest compute chain near it, ahead of
# one of that chain's flops, so that no chain ends on a new flop
proc link_target { net } {
  # the scan input that a chain link reaches, through repair buffers
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI" } {
        return $iterm
      }
      if { [regexp {^(BUF|INV)} $master] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] } {
            set found [link_target [$out getNet]]
            if { $found ne "NULL" } {
              return $found
            }
          }
        }
      }
    }
  }
  return NULL
}
# A new flop ahead of a chain flop loads the link net that feeds it. Where a
# register drives that net straight, it is a functional output, so the
# register must have setup slack to spare for the extra wire.
proc link_slack { flop } {
  set link [[$flop findITerm SI] getNet]
  foreach iterm [$link getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { ![regexp {^SDF} [[$driver getMaster] getName]] } {
        return 1e9
      }
      set name [string map {[ \\[ ] \\]} [string map {\\ ""} [$driver getName]]]
      set slack [get_property [get_pins $name/QN] slack_max]
      return [expr { [string is double -strict $slack] ? $slack : -1e9 }]
    }
  }
  return 1e9
}
set chains {}
for { set i 0 } { $i < $::env(SCAN_CHAINS_COMPUTE) } { incr i } {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set flops {}
  while { 1 } {
    set si [link_target $net]
    if { $si eq "NULL" } {
      break
    }
    lappend flops [$si getInst]
    set net [[[$si getInst] findITerm QN] getNet]
  }
  lappend chains $flops
}
set lengths {}
foreach flops $chains {
  lappend lengths [llength $flops]
}
puts "flow: eco compute chains before: $lengths"
set scan_report {}
set by_x {}
foreach entry $registers {
  lappend by_x [list [lindex $entry 0] [lindex [[lindex $entry 0] getLocation] 0]]
}
foreach entry [lsort -integer -index 1 $by_x] {
  set inst [lindex $entry 0]
  set location [$inst getLocation]
  set choice {}
  for { set i 0 } { $i < [llength $chains] } { incr i } {
    set nearest {}
    set nearest_distance 1e12
    foreach flop [lindex $chains $i] {
      if { [regexp {sync} [$flop getName]] } {
        continue
      }
      set d [distance [$flop getLocation] $location]
      if { $d >= $nearest_distance || [link_slack $flop] < $::env(ECO_SCAN_SLACK) } {
        continue
      }
      if { $d < $nearest_distance } {
        set nearest $flop
        set nearest_distance $d
      }
    }
    # a chain within the scan reach counts; of those the shortest wins
    if { $nearest ne {} && $nearest_distance <= $::env(ECO_SCAN_REACH) * 1000 } {
      lappend choice [list [lindex $lengths $i] $nearest_distance $i $nearest]
    }
  }
  if { [llength $choice] == 0 } {
    error "eco: no compute chain within reach of [$inst getName]"
  }
  lassign [lindex [lsort -integer -index 0 [lsort -real -index 1 $choice]] 0] length d chain next
  set si [$next findITerm SI]
  set link [$si getNet]
  $si disconnect
  $si connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set flops [lindex $chains $chain]
  set position [lsearch -exact $flops $next]
  lset chains $chain [linsert $flops $position $inst]
  lset lengths $chain [expr { $length + 1 }]
  lappend scan_report "scan [$inst getName] chain $chain ahead of [$next getName]"
}
puts "flow: eco compute chains after: $lengths"
global_connect

# first route: the patch's nets alone
set patched_nets [reroute_changed $pins_released]
puts "flow: eco patch: [llength $created] cells added, [llength $removed_cells] removed, $patched_nets nets routed"

# repair at both corners on the extracted parasitics, as the routed ECO stage
# of the released layout does; released cells keep their size and place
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
read_routed_parasitics 5_4_eco1_patched
set before [timing_summary patched]
puts $before

foreach inst $released_insts {
  $inst setDoNotTouch 1
}
array set patch_master {}
foreach inst [$block getInsts] {
  set patch_master([$inst getName]) [[$inst getMaster] getName]
}
set pins_patched [signal_pins]
global_route -start_incremental
# new logic gets the setup margin of the ECO, since the released cells around
# it are held and only the new cells can be sized for it
set repair_args [list -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal]
if { [env_var_exists_and_non_empty ECO_REPAIR_ARGS] } {
  set repair_args [concat $repair_args $::env(ECO_REPAIR_ARGS)]
}
repair_design
repair_timing -setup {*}$repair_args
repair_timing -hold {*}$repair_args
foreach inst $released_insts {
  $inst setDoNotTouch 0
}
set repaired {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists patch_master($name)] } {
    lappend repaired $inst
  } elseif { $patch_master($name) ne [[$inst getMaster] getName] } {
    lappend resized $inst
  }
}
lock_released LOCKED
detailed_placement
lock_released PLACED
set repaired_nets [reroute_changed $pins_patched]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco1_antennas.log

# every change, one line a cell
set moved {}
foreach inst $released_insts {
  if { $location_of([$inst getName]) ne [$inst getLocation] } {
    lappend moved $inst
  }
}
set report [open $::env(REPORTS_DIR)/5_4_eco1.rpt w]
foreach inst $created {
  set kind [expr { [regexp {^SDF} [[$inst getMaster] getName]] ? "register" : "patch" }]
  puts $report "added [$inst getName] [[$inst getMaster] getName] $kind"
}
foreach inst $repaired {
  puts $report "added [$inst getName] [[$inst getMaster] getName] repair"
}
foreach name $removed_cells {
  puts $report "removed $name $master_of($name)"
}
foreach inst $resized {
  set name [$inst getName]
  puts $report "resized $name $patch_master($name) [[$inst getMaster] getName]"
}
foreach inst $moved {
  puts $report "moved [$inst getName] $location_of([$inst getName]) [$inst getLocation]"
}
foreach line [concat $clock_report $scan_report] {
  puts $report $line
}
close $report
puts [format "flow: eco: %d cells added by the patch, %d by repair, %d removed, %d resized, %d released cells moved, %d + %d nets routed" \
  [llength $created] [llength $repaired] [llength $removed_cells] [llength $resized] [llength $moved] $patched_nets $repaired_nets]

read_routed_parasitics 5_4_eco1_after
puts $before
puts [timing_summary after]
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
