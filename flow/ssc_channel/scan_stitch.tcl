# Channel partition scan chains

source $::env(PROJECT_FLOW_LIB)/floorplan.tcl
source $::env(PROJECT_FLOW_LIB)/scan.tcl

# Stitch by location, core chains first
set chains [stitch_scan_chains $::env(CHANNEL_SCAN_PLAN) scan_in scan_out $::env(CHANNEL_ASYNC_PORTS)]
puts "Scan chains: $chains stitched"

# Draw the new port buffers into the edge fences
source $::env(PROJECT_ROOT)/flow/ssc_channel/fences.tcl
