# Top level pins

source $::env(PROJECT_FLOW_LIB)/floorplan.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Put each PHY port on the die edge straight out from the partition pin that it feeds
set layer_name $::env(TOP_NORTH_SOUTH_LAYER)
set layer [[ord::get_db_tech] findLayer $layer_name]
set pitch [dbu_to_um [$layer getPitch]]
set offset [dbu_to_um [$layer getOffset]]
set pin_width [dbu_to_um [$layer getWidth]]
set used [dict create]
set phy_count 0
foreach name [port_names {phy*}] {
  set partition_pin ""
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set partition_pin $iterm }
  }
  if {$partition_pin eq ""} { error "pins.tcl: port $name reaches no partition pin" }
  set box [$partition_pin getBBox]
  set x [expr {$offset + round(([dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] - $offset) / $pitch) * $pitch}]
  set edge [expr {[$box yMin] > $die_centre_y ? "north" : "south"}]
  if {[dict exists $used $edge,$x]} { error "pins.tcl: $name and [dict get $used $edge,$x] share a track at $x um" }
  dict set used $edge,$x $name
  set y [dbu_to_um [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]]
  place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size [list $pin_width [expr {4 * $pin_width}]] \
    -force_to_die_boundary
  incr phy_count
}
puts "Pins: $phy_count PHY ports placed over their partition pins"

# Bring core_clk in on the north edge over the channel between u_ch0 and u_ch1
set west_box [[$block findInst u_ch0] getBBox]
set east_box [[$block findInst u_ch1] getBBox]
set centre [dbu_to_um [expr {([$west_box xMax] + [$east_box xMin]) / 2}]]
place_pin_row core_clk north [expr {$centre - $pitch}] [expr {$centre + $pitch}] $layer_name

# Find the spine strip between the partition rows
set spine_y0 [dbu_to_um [[[$block findInst u_ch2] getBBox] yMax]]
set spine_y1 [dbu_to_um [$west_box yMin]]

# List the edge groups from north to south
proc scan_ports {chains} {
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
proc fabric_ports {port} {
  set names [concat [port_names [list ${port}_req_valid ${port}_req_ready ${port}_req_write]] \
    [bus_bits ${port}_req_addr 0 19] [bus_bits ${port}_req_tag 0 7]]
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend names "${port}_req_data\[$bit\]" "${port}_rsp_data\[$bit\]"
  }
  return [concat $names [bus_bits ${port}_rsp_tag 0 7] \
    [port_names [list ${port}_rsp_valid ${port}_rsp_ready ${port}_rsp_write ${port}_rsp_error]]]
}
set west_groups [list \
  [scan_ports {0 1 2 3 4 5 6 7 32 33 34 35}] \
  [fabric_ports fab0] \
  [concat core_rst_n ring_clk ring_rst_n scan_en test_mode [lsort -dictionary [port_names {ring_cmd_* ring_rsp_*}]]] \
  [fabric_ports fab1] \
  [scan_ports {16 17 18 19 20 21 22 23}]]
set east_groups [list \
  [scan_ports {8 9 10 11 12 13 14 15 36 37 38 39}] \
  [fabric_ports fab2] \
  [fabric_ports fab3] \
  [scan_ports {24 25 26 27 28 29 30 31}]]

# Spread each edge's groups down the spine strip, each group in proportion to its size
set layer_name $::env(TOP_WEST_EAST_LAYER)
foreach {edge groups} [list west $west_groups east $east_groups] {
  set total 0
  foreach names $groups { incr total [llength $names] }
  set step [expr {($spine_y1 - $spine_y0) / $total}]
  set top $spine_y1
  foreach names $groups {
    set bottom [expr {$top - [llength $names] * $step}]
    place_pin_row [lreverse $names] $edge $bottom $top $layer_name
    set top $bottom
  }
  puts [format "Pins: %d on the %s edge, %.3f um apart" $total $edge $step]
}

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins.tcl: port [$bterm getName] has no place in the pin plan"
  }
}
