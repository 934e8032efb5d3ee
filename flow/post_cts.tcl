# timing repair once the tree is built
# the constraints give port latencies and propagated clocks only once the tree
# exists, so they are read again before repair
set ::clock_tree_built 1
read_sdc $::env(PORTIA_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
