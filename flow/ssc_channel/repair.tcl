# Channel partition setup repair after placement

source $::env(PROJECT_FLOW_LIB)/floorplan.tcl

# Repair setup with placement parasitics; hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup

# Legalize what the repair added or moved, keeping edge buffers in their strips
source $::env(PROJECT_ROOT)/flow/ssc_channel/fences.tcl
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_wns -max -digits 1
report_tns -max -digits 1
