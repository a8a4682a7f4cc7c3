# PORT BUDGETS AFTER THE TREE
# at_mean_arrival picks its reference register only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
