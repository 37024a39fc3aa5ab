# Timing repair after the clock tree, against the propagated clocks

# The flow's own repair after the tree is skipped, because port delays count from the mean
# clock arrival, which only the built tree gives. Repaired against ideal clocks, the inputs
# got hold delay cells that broke setup once the tree was in.
set ::clock_tree_built 1
source $::env(OSTIA_DDP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
