# Timing repair against the built tree

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree stands.
set ::clock_tree_built 1
source $::env(SDD_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
