# Spine scan flops

source $::env(PROJECT_FLOW_LIB)/floorplan.tcl
source $::env(PROJECT_FLOW_LIB)/scan.tcl

# Swap plain flops for SDFH, which keeps their QN-only function
set replaced [scan_replace {DFFHQNx1_ SDFHx1_ DFFHQNx2_ SDFHx2_ DFFHQNx3_ SDFHx3_} scan_en]
puts "Scan flops: $replaced spine registers replaced"

# Fence the spine's boundary registers into bands along the partitions' spine edges, now that the scan
# flops that they became are in place
source $::env(TOP_FLOW)/bands.tcl
create_spine_bands
