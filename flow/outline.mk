# written by flow/outline.tcl from the scan netlist at RTL freeze (commit eef5c8f, 46,175 cells), then frozen: the outline never grows
# cells 7155.2 um2 (7593 flops as scan flops), SRAMs 2889.2 um2, 54% of the core
export DIE_AREA = 0 0 197.910 97.200
export CORE_AREA = 1.080 1.080 196.830 96.120
