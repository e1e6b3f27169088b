# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree is built, and timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
