# Channel partition size

source $::env(PROJECT_FLOW_LIB)/floorplan.tcl

# Add up the cell and macro area, with every flop at its scan size
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $area * 0.3645 / 0.2916}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Derive the width from the height and the starting utilization
set height $::env(CHANNEL_HEIGHT_UM)
set margin $::env(CHANNEL_CORE_MARGIN_UM)
set core_height [expr {$height - 2 * $margin}]
set core_width [expr {($cell_area + $macro_area) / ($::env(CHANNEL_UTILIZATION) * $core_height)}]
set width [snap_up [expr {$core_width + 2 * $margin}] 0.432]
if {[info exists ::env(CHANNEL_WIDTH_UM)] && $::env(CHANNEL_WIDTH_UM) ne ""} {
  set width $::env(CHANNEL_WIDTH_UM)
}
set utilization [expr {($cell_area + $macro_area) / (($width - 2 * $margin) * $core_height)}]
puts [format "Channel size: %d flops, cells %.1f um2 with scan, macros %.1f um2" $flop_count $cell_area $macro_area]
puts [format "Channel size: %.3f x %.3f um, starting utilization %.1f%%" $width $height [expr {100 * $utilization}]]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
