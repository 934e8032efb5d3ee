# release 1.3: release 1.1's netlist in the narrow slot, at most 150 um wide,
# with release 1.2's placement, clock tree and recovery; every setting not
# named here is release 1.2's
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config_rel12.mk

# outline
# the lowest whole number of M8 pitches whose die fits the slot's width; a
# die about 1.14 times as wide as tall
export OUTLINE_MAX_WIDTH = 150.0
export OUTLINE_ASPECT_MIN = 1.0
export OUTLINE_ASPECT_MAX = 1.3

# floorplan
# the far tail is sliced by lane: lanes 0 to 7 take their used parts from
# SRAMs 0 and 1, their fraction bytes from SRAM 4 and their history entries
# from SRAM 6, lanes 8 to 15 from SRAMs 2, 3, 5 and 7, so each row holds one
# half and the lanes of a half face one row across the band
export SRAM_ROWS = north {0 4 6 1} south {2 5 7 3}

# clock tree
# the SRAM clock pins get a small tree of their own, fed from the one
# register-tree net that sets them SRAM_CLOCK_LEAD ahead of the registers
export SRAM_CLOCK_TREE_TCL = $(LAYOUT_DIR)sram_clock_tree.tcl
# the compute chains are dealt out again by leaf net once the tree is built
export SCAN_RESTITCH_REGROUP = 1
