# Top level setup repair after placement

# Buffer every net longer than 150 um. The ring's partition-to-partition nets have a 4 ns period and no
# setup pressure, so run 013 left the 420 um net from u_ch1's ring outputs to u_ch2's ring inputs
# unbuffered, and they missed the ring budget by 465 ps.
#
# No net drives more than 32 pins. In run 015 the slot select nets of the response buffers, up to 66 pins
# along the band's inner edge, left 46 pins over the 320 ps slew limit once routed (up to 439 ps at SS),
# where global routing's repair had seen 19. The SDC that the stage writes does not carry the limit, so
# the tree stage (clock.tcl) and global routing (route_limits.tcl) set it again.
#
# The nets that reach register clock pins are left to the tree builder, so that no data repair buffer
# stands in a clock net before the tree. (This was tried for the 102.7 ps of clock slew on run 019's ring
# reset registers; run 020's tree stage showed that those buffers come from the repair after the tree.)
set_max_fanout 32 [current_design]
set register_clock_nets [get_nets -of_objects [all_registers -clock_pins]]
set_dont_touch $register_clock_nets
estimate_parasitics -placement
repair_design -max_wire_length 150 -slew_margin 30 -cap_margin 10
unset_dont_touch $register_clock_nets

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
