# release 1.2: release 1.1's netlist in release 1.1's slot, with a new
# placement and clock tree; every setting not named here is release 1.0's
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# clock tree
# the root buffer of every clock net, the 339 clock gates' nets among them,
# is BUFx4: in release 1.1 those roots were BUFx12f, 401 of its 536 tree
# buffers, and carried 2.5 of the 4.1 mW of clock power
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx4_ASAP7_75t_SL -sink_clustering_size 20 -sink_clustering_max_diameter 40 -max_skew 40

# SRAM clock pins ahead of the register mean, in ps at SS, so that the SRAM
# inputs meet the macro's 50 ps hold time from registers without hold cells
export SRAM_CLOCK_LEAD = 80

# scan chains again once the tree is built, so that links join flops on one
# leaf net, or flops whose capture clock comes at most this many ps after
# the launch clock at FF
export SCAN_RESTITCH_TCL = $(LAYOUT_DIR)scan_restitch.tcl
export SCAN_LINK_BOUND_PS = 4
# percent of the slew limit kept in hand on the scan enable tree
export SCAN_ENABLE_SLEW_MARGIN = 20

# global route
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)repair_args.tcl

# threshold voltage by slack after the routed ECO
# a swap keeps every wire, so hold is judged on the stage's own extraction,
# whose largest optimistic difference from sign-off is 3.19 ps
export RECOVER_SETUP_FLOOR_PS = 20
export RECOVER_HOLD_FLOOR_PS = 4
