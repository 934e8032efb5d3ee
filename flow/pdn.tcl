# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the die height is a whole number of M8 pitches, so the M8 straps line up when
# the macro is stepped vertically; they are narrow enough that the core margins
# of two stepped copies fall between them. M9 straps run over the full height
# and are the supply pins. M6 and M8 both run east-west, so M7 straps carry the
# vias between them.
set pitch $::env(STRAP_PITCH_M8)
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 pairs as far as they can stand from the SRAM pin edges
# A pair beside the pins puts its via stacks down to the rails within a few
# tens of nm of the M4 pins and shuts the router out of them. The offset is
# the middle of the widest gap between the edges, taken modulo the pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [[$block getCoreArea] xMin]
set m5_pitch 5.4
set m5_pair [expr { 0.12 + 0.072 + 0.12 }]
set edges {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  set edge [expr { abs([$pin xMin] - [$box xMin]) < abs([$box xMax] - [$pin xMax]) ? [$box xMin] : [$box xMax] }]
  lappend edges [expr { fmod(double($edge - $core_x) / $dbu, $m5_pitch) }]
}
set edges [lsort -real $edges]
lappend edges [expr { [lindex $edges 0] + $m5_pitch }]
set widest 0.0
set m5_offset 0.3
for { set i 0 } { $i < [llength $edges] - 1 } { incr i } {
  set gap [expr { [lindex $edges $i+1] - [lindex $edges $i] }]
  if { $gap > $widest } {
    set widest $gap
    set middle [expr { [lindex $edges $i] + $gap / 2 - $m5_pair / 2 }]
    set m5_offset [expr { round(fmod($middle, $m5_pitch) / 0.012) * 0.012 }]
  }
}
puts [format "flow: M5 pairs at offset %.3f um, %.2f um clear of the SRAM pin edges" \
  $m5_offset [expr { ($widest - $m5_pair) / 2 }]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 pairs about every two M8 pitches: current from an M9 pin runs at most a
# quarter of the M9 pitch along the narrow M8 straps before it turns down,
# which keeps the SRAMs at the east end within the drop limit. Both pitches
# are fitted to the core's width, so that the last M7 VDD strap stays 0.75 um
# and the last M9 VSS strap 0.35 um inside the east edge, over the east
# SRAMs, as 10.8 and 21.6 um leave them in a 195.75 um core.
set core_width [expr { double([[$block getCoreArea] dx]) / $dbu }]
proc fitted_pitch { span nominal fraction } {
  set count [expr { ceil($span / $nominal - $fraction - 1e-6) + $fraction }]
  return [expr { round($span / $count * 1000.0) / 1000.0 }]
}
set m7_pitch [fitted_pitch [expr { $core_width - 6.0 - 0.75 }] [expr { 2 * $pitch }] 0.5]
set m9_pitch [fitted_pitch [expr { $core_width - 1.0 - 0.35 }] 21.6 0]
puts [format "flow: M7 pairs every %.3f um, M9 straps every %.3f um" $m7_pitch $m9_pitch]
set m7_spacing [expr { floor(($m7_pitch / 2 - 0.544) * 1000.0 + 0.001) / 1000.0 }]
set m9_spacing [expr { floor(($m9_pitch / 2 - 1.6) * 1000.0 + 0.001) / 1000.0 }]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing $m7_spacing -pitch $m7_pitch -offset 6.0
add_pdn_stripe -grid core -layer M8 -width 0.4 -spacing [expr { $pitch / 2 - 0.4 }] -pitch $pitch -offset 0.07
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing $m9_spacing -pitch $m9_pitch -offset 1.0 -extend_to_boundary

# V6 and V8 cuts at the default array pitch break the deck's cut spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply rails meet the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_128x64}
add_pdn_connect -grid sram -layers {M4 M5}
