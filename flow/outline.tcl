# die size from the netlist's cell area, with every plain flop counted as its scan twin

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(PORTIA_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area { master } {
  global dbu
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# cell area of the scan netlist
set cell_area 0.0
set sram_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] == "BLOCK" } {
    set sram_area [expr { $sram_area + [master_area $master] }]
    continue
  }
  if { [regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge drive vt] } {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_L]
    incr flops
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
}

# core at the target utilization, height a whole number of M8 strap pitches
set utilization [expr { $::env(TARGET_UTILIZATION) / 100.0 }]
set margin $::env(CORE_MARGIN)
set pitch $::env(STRAP_PITCH_M8)
set site 0.054
set core_area [expr { ($cell_area + $sram_area) / $utilization }]

# with OUTLINE_MAX_WIDTH the lowest height whose die fits that width, else
# the height whose die comes nearest OUTLINE_ASPECT times as wide as tall
set aspect [expr { [info exists ::env(OUTLINE_ASPECT)] ? $::env(OUTLINE_ASPECT) : 2.0 }]
set max_width [expr { [info exists ::env(OUTLINE_MAX_WIDTH)] && $::env(OUTLINE_MAX_WIDTH) ne "" ? $::env(OUTLINE_MAX_WIDTH) : 0 }]
set best_height 0
set best_error 1e9
for { set n 1 } { $n < 100 } { incr n } {
  set height [expr { $n * $pitch }]
  set core_height [expr { $height - 2 * $margin }]
  if { $core_height <= 0 } {
    continue
  }
  set width [expr { ceil($core_area / $core_height / $site) * $site + 2 * $margin }]
  if { $max_width > 0 } {
    if { $width <= $max_width } {
      set best_height $height
      break
    }
    continue
  }
  set error [expr { abs($width / $height - $aspect) }]
  if { $error < $best_error } {
    set best_error $error
    set best_height $height
  }
}
if { $best_height == 0 } {
  error "no height of whole $pitch um pitches gives a die within $max_width um"
}
set height $best_height
set core_height [expr { $height - 2 * $margin }]
set core_width [expr { ceil($core_area / $core_height / $site) * $site }]
set width [expr { $core_width + 2 * $margin }]

set out [open $::env(OUTLINE_FILE) w]
puts $out [format "# cells %.1f um2 (%d flops as scan flops), SRAMs %.1f um2, %d%% of the core" \
  $cell_area $flops $sram_area $::env(TARGET_UTILIZATION)]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
  $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]]
close $out

puts [format "flow: outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $width $height $core_width $core_height \
  [expr { 100.0 * ($cell_area + $sram_area) / ($core_width * $core_height) }]]
