# taps and end caps
# rows run flush to the SRAMs, so the 14 um channels keep rows wide enough to be
# tapped; taps stand 20 um apart against the 30 um that a cell may lie from one

tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
