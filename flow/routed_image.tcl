# picture of the routed design: cells, SRAMs, pins and the clock tree's wires
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

proc draw_routed { } {
  gui::fit
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Heat Maps/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Misc/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.245 $::env(IMAGE)
}
gui::show draw_routed false
