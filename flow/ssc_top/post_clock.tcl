# Top level timing repair after the tree

# Count the port budgets from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the scan enable and the test mode, which the functional mode holds at 0, so that placement
# left them unbuffered
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Buffer each scan output that the last flop of its chain drives directly
source $::env(PROJECT_FLOW_LIB)/scan.tcl
buffer_scan_outputs
estimate_parasitics -placement

# Report the tree before repair. The partitions' insertion delay comes from their timing views.
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

# Repair setup at both corners, then hold with the kit's hold buffers freed for this repair only
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
