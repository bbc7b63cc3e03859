# Port budgets after global routing's repairs

# Restore the minimum input delays that route_limits.tcl lowered for the hold repair
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_max_fanout 32 [current_design]
set_propagated_clock [all_clocks]
report_wns -max -digits 1
report_wns -min -digits 1
