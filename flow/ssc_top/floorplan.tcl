# Top level partitions and pins

source $::env(PROJECT_FLOW_LIB)/floorplan.tcl

set row_height 0.27
set y_grid 2.16
set x_grid 0.432

# Find the four partitions
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getName] }
}
if {[lsort $partitions] ne {u_ch0 u_ch1 u_ch2 u_ch3}} {
  error "floorplan.tcl: expected partitions u_ch0 to u_ch3, found [lsort $partitions]"
}
set master [[$block findInst u_ch0] getMaster]
set width [dbu_to_um [$master getWidth]]
set height [dbu_to_um [$master getHeight]]

# Work out the partition sites from the die that the setup chose
lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
set die_height [dbu_to_um [[$block getDieArea] yMax]]
set west_x $core_x0
set east_x [expr {$core_x1 - $width}]
set south_y [snap_up [expr {$core_y0 + $::env(TOP_PHY_STRIP_ROWS) * $row_height}] $y_grid]
set north_y [expr {$die_height - $south_y - $height}]
set gap [expr {$east_x - $west_x - $width}]
set spine_height [expr {$north_y - $south_y - $height}]
puts [format "Partitions: west at %.3f, east at %.3f, south at %.3f, north at %.3f um" $west_x $east_x $south_y $north_y]
puts [format "Partitions: channel %.3f um, spine %.3f um" $gap $spine_height]

# Place the south pair in R0 and the north pair mirrored, so that every PHY edge faces the die edge
set sites [dict create \
  u_ch0 [list $west_x $north_y MX] \
  u_ch1 [list $east_x $north_y MX] \
  u_ch2 [list $west_x $south_y R0] \
  u_ch3 [list $east_x $south_y R0]]
dict for {name site} $sites {
  lassign $site x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] != [um_to_dbu $x] || [$box yMin] != [um_to_dbu $y] || [$inst getOrient] ne $orient} {
    error "floorplan.tcl: $name landed at [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [$inst getOrient]"
  }
  $inst setPlacementStatus FIRM
  puts [format "Partition %s at %.3f %.3f in %s" $name $x $y $orient]
}

source $::env(TOP_FLOW)/pins.tcl
