# Top level die size

source $::env(PROJECT_FLOW_LIB)/floorplan.tcl

set row_height 0.27
# Partition origins sit on the 2.16 um grid in y (two rows and the M2 and M4 tracks) and the 0.432 um
# grid in x (the sites and the M3 and M5 tracks). Every partition pin is on M3 at a long edge, so the
# mirrored copies keep every pin on track.
set y_grid 2.16
set x_grid 0.432

# Find the partition and its size
set block [ord::get_db_block]
set partition_master ""
set spine_area 0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set partition_master $master
    continue
  }
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[string match DFFHQN* [$master getName]]} {
    set area [expr {$area * 0.3645 / 0.2916}]
    incr flop_count
  }
  set spine_area [expr {$spine_area + $area}]
  incr cell_count
}
if {$partition_master eq ""} { error "setup.tcl: no partition instance in the netlist" }
set partition_width [dbu_to_um [$partition_master getWidth]]
set partition_height [dbu_to_um [$partition_master getHeight]]
if {abs($partition_height / $y_grid - round($partition_height / $y_grid)) > 1e-6} {
  error "setup.tcl: partition height $partition_height um is not a multiple of $y_grid um"
}
if {abs($partition_width / $x_grid - round($partition_width / $x_grid)) > 1e-6} {
  error "setup.tcl: partition width $partition_width um is not a multiple of $x_grid um"
}
puts [format "Top size: partition %s is %.3f x %.3f um" [$partition_master getName] $partition_width $partition_height]
puts [format "Top size: spine has %d cells and %d flops, %.1f um2 with scan" $cell_count $flop_count $spine_area]

# Lay out the width: partitions against the core edges, with the plain channel between them
set core_x0 [snap_up $::env(TOP_CORE_MARGIN_UM) $x_grid]
set gap [snap_up $::env(TOP_CHANNEL_GAP_UM) $x_grid]
set core_width [expr {2 * $partition_width + $gap}]
set die_width [expr {$core_width + 2 * $core_x0}]

# Count the bus wires across the middle of the spine: two fabric ports' requests in each direction,
# and four response buses between the channel buffers, the centre registers and the ports
set request_bits [llength [port_names {fab0_req_valid fab0_req_write fab0_req_addr* fab0_req_tag* fab0_req_data*}]]
set response_bits [llength [port_names {fab0_rsp_valid fab0_rsp_write fab0_rsp_error fab0_rsp_tag* fab0_rsp_data*}]]
set wires [expr {4 * $request_bits + 4 * $response_bits}]

# Carry them on M4 and M6 at 70% use, less the M6 tracks under the spine's own straps
set tech [ord::get_db_tech]
set m4_pitch [dbu_to_um [[$tech findLayer M4] getPitch]]
set m6_pitch [dbu_to_um [[$tech findLayer M6] getPitch]]
set strap_share [expr {2 * ($::env(TOP_M6_STRAP_WIDTH_UM) + $m6_pitch) / $::env(TOP_M6_STRAP_PITCH_UM)}]
set wires_per_um [expr {0.7 * (1.0 / $m4_pitch + (1.0 - $strap_share) / $m6_pitch)}]
set wiring_height [expr {$wires / $wires_per_um}]

# The spine also has to hold its cells at the planned utilization
set cell_height [expr {$spine_area / ($::env(TOP_SPINE_UTILIZATION) * $core_width)}]
# Keep 3% of the wiring height in hand, which the coarser grid of run 006 left by chance
set spine_height [snap_up [expr {max(1.03 * $wiring_height, $cell_height)}] $y_grid]
puts [format "Top size: %d bus wires at %.1f per um need %.1f um, the cells %.1f um, so the spine is %.2f um" \
  $wires $wires_per_um $wiring_height $cell_height $spine_height]

# Lay out the height: PHY buffer strip, south partitions, spine, north partitions, PHY buffer strip
set core_y0 $::env(TOP_CORE_MARGIN_UM)
set south_y [snap_up [expr {$core_y0 + $::env(TOP_PHY_STRIP_ROWS) * $row_height}] $y_grid]
set die_height [expr {2 * $south_y + 2 * $partition_height + $spine_height}]
puts [format "Top size: die %.3f x %.3f um, PHY strips of %d rows, channel %.3f um" \
  $die_width $die_height [expr {round(($south_y - $core_y0) / $row_height)}] $gap]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_x0 $core_y0 [expr {$die_width - $core_x0}] [expr {$die_height - $core_y0}]]
