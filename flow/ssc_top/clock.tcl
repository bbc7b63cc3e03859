# Top level clock tree

source $::env(PROJECT_FLOW_LIB)/floorplan.tcl

# Estimate clock wires on M5, where the tree is routed, instead of the platform's average
set_wire_rc -clock -layer M5

# Root core_clk at the centre of the spine, at the end of its trunk down the channel between u_ch0 and u_ch1.
# The tree builder then traces every clock from its port, and takes each partition's core_clk pin as a sink
# with the insertion delay of its Liberty view, so that it balances to the registers inside the partition.
set block [ord::get_db_block]
set north [[$block findInst u_ch0] getBBox]
set south [[$block findInst u_ch2] getBBox]
set east [[$block findInst u_ch1] getBBox]
set root_x [dbu_to_um [expr {([$north xMax] + [$east xMin]) / 2}]]
set root_y [dbu_to_um [expr {([$south yMax] + [$north yMin]) / 2}]]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets core_clk] -location [list $root_x $root_y] \
  -buffer_name core_clk_root -net_name core_clk_spine

set root [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
puts [format "Clock: core_clk root %s at %.2f %.2f um drives %d pins" [$root getName] $root_x $root_y \
  [expr {[llength [[[$root findITerm Y] getNet] getITerms]] - 1}]]

