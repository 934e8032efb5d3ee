# setup repair before the clock tree, on the placement's wire estimate, so
# that the placed design is timed as it will be built
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
