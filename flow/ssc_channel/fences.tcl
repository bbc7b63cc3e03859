# Channel partition edge fences and new cells

source $::env(PROJECT_FLOW_LIB)/floorplan.tcl

# Add the buffers between edge registers and their pins to the edge's fence
lassign [port_path_cells [port_names {req_* rsp_* ring_in_* ring_out_* core_rst_n ring_rst_n}]] registers buffers
set added [add_to_fence spine_edge $buffers]
lassign [port_path_cells [port_names {phy_cmd_* phy_wr_data* phy_sb_* phy_rd_*}]] registers buffers
incr added [add_to_fence phy_edge $buffers]
puts "Edge fences: $added port buffers added"

# Join the supplies of cells added since the power grid
global_connect
