# Top level setup repair after placement

# Repair setup at both corners with the derates of the SDC, then legalize the changes
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
utl::info FLW 12 "Placement violations after repair [check_placement -verbose]."

# Join the supply pins of the buffers that repair added
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
