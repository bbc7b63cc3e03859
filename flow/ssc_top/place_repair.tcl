# Top level setup repair after placement

# Buffer every net longer than 150 um. The ring's partition-to-partition nets have a 4 ns period and no
# setup pressure, so run 013 left the 420 um net from u_ch1's ring outputs to u_ch2's ring inputs
# unbuffered, and they missed the ring budget by 465 ps.
estimate_parasitics -placement
repair_design -max_wire_length 150 -slew_margin 20 -cap_margin 10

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
