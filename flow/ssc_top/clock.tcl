# Top level clock tree

source $::env(PROJECT_FLOW_LIB)/floorplan.tcl

# No net drives more than 32 pins, as in the placement repair. The stage reads the placement's SDC, which
# does not carry the limit: in run 020 the tree stage's timing repair left 14 nets with 40 to 63 pins and
# global routing's repair 20, among them the response slot select net that run 019 routed with 69 pins
# and 419.7 ps of slew at SS.
set_max_fanout 32 [current_design]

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


# Take the partitions' core_clk pins off the tree. Each gets its own feed from the root after the
# tree is built (post_clock.tcl), timed so that the registers inside reach the spine's mean.
source $::env(PROJECT_FLOW_LIB)/clock.tcl
set ::top_partition_clocks {}
foreach entry [detach_clock_pins {u_ch0 u_ch1 u_ch2 u_ch3}] {
  lassign $entry inst_name pin_name net_name
  if {$pin_name eq "core_clk"} {
    lappend ::top_partition_clocks $entry
  } else {
    [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] connect [[ord::get_db_block] findNet $net_name]
  }
}
if {[llength $::top_partition_clocks] != 4} {
  error "clock.tcl: expected the core_clk pins of four partitions, found [llength $::top_partition_clocks]"
}
puts "Clock: [llength $::top_partition_clocks] partition core_clk pins taken off the tree"

# Cluster the register sinks as in the partition, and move each spine clock gate beside its registers
set_cts_config -sink_clustering_size 16 -sink_clustering_max_diameter 30
puts "Clock: [place_clock_gates] clock gates moved beside their registers"
