# CONSTRAINTS WITH THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
