# written by flow/outline.tcl from the scan netlist at RTL freeze (commit eef5c8f, 46,175 cells) with OUTLINE_MAX_WIDTH = 150, for the narrow slot of release 1.3
# cells 7155.2 um2 (7593 flops as scan flops), SRAMs 2889.2 um2, 54% of the core
export DIE_AREA = 0 0 148.122 129.600
export CORE_AREA = 1.080 1.080 147.042 128.520
