# Clock tree: port budgets and repair with the built tree

# The port budgets count from the mean clock arrival at the port registers, which the SDC can only
# find once the tree exists, so we read it again before timing repair.
set ::clock_tree_built 1
source $::env(IECC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
