# Timing repair after the clock tree, against the propagated clocks

# The flow's own repair after the tree is skipped so that port budgets follow the
# built tree: the SDC is read again with the tree in place.
set ::clock_tree_built 1
source $::env(DDP_TAP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
