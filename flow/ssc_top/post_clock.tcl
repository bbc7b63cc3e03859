# Top level timing repair after the tree

# Count the port budgets from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
