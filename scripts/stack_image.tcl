# picture of the stacked pair: outlines, names and the M8 and M9 straps
read_lef $::env(STACK_TECH_LEF)
read_lef $::env(STACK_LEF)
read_def $::env(STACK_DEF)

proc draw_pair { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/*" visible true
  foreach layer {M8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  save_image -width 600 $::env(STACK_IMAGE)
}
gui::show draw_pair false
