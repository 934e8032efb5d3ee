export DESIGN_NAME = portia_blw
export DESIGN_NICKNAME = portia_blw
export PLATFORM = asap7

export LAYOUT_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# netlist and constraints
# PORTIA_NETLIST, PORTIA_SDC, PORTIA_SHIFT_SDC and PORTIA_OUTLINE come from the make include that runs the flow
export SYNTH_NETLIST_FILES = $(PORTIA_NETLIST)
export SDC_FILE = $(PORTIA_SDC)
export PORTIA_SDC
export PORTIA_SHIFT_SDC

# libraries
# the first Vt gives the flops, taps and fillers
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the platform assigns DONT_USE_CELLS after this file; scan flops and clock
# gates stay barred from repair, so only the scan swap chooses them
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# outline
# DIE_AREA and CORE_AREA; the outline script writes this file from the netlist until the outline is frozen
include $(PORTIA_OUTLINE)
export CORE_MARGIN = 1.08
export TARGET_UTILIZATION = 54
export STRAP_PITCH_M8 = 5.4

# floorplan
export FOOTPRINT_TCL = $(LAYOUT_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)macros.tcl
export SRAM_CHANNEL = 14.0
export TAPCELL_TCL = $(LAYOUT_DIR)tapcell.tcl
export MACRO_ROWS_HALO_X = 0.0
export MACRO_ROWS_HALO_Y = 0.27
export PDN_TCL = $(LAYOUT_DIR)pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export SUPPLY_PIN_LAYER = M9

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)scan_stitch.tcl
export POST_RESIZE_TCL = $(LAYOUT_DIR)place_repair.tcl
export SCAN_CHAINS_COMPUTE = 7
export SCAN_CHAINS_MANAGEMENT = 1
export TNS_END_PERCENT = 100

# clock tree
# SLVT buffers, skew bounded so that the port registers stay near the mean
export PRE_CTS_TCL = $(LAYOUT_DIR)cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_size 20 -sink_clustering_max_diameter 40 -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_DIR)post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# final reports
export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)supply_rc.tcl
