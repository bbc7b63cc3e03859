# Channel partition pins

source $::env(PROJECT_FLOW_LIB)/floorplan.tcl

set pin_layer $::env(CHANNEL_PIN_LAYER)
set die [[ord::get_db_block] getDieArea]
set width [dbu_to_um [$die xMax]]

# List the spine edge's control pins with core_clk at their middle
set control [concat req_valid req_write [bus_bits req_addr 0 17] [bus_bits req_tag 0 9] req_credit rsp_credit \
  core_rst_n ring_rst_n scan_en test_mode ring_clk]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend control "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend control {*}[concat rsp_valid rsp_write rsp_error [bus_bits rsp_tag 0 9]]
set middle [expr {[llength $control] / 2}]
set control [linsert $control $middle core_clk]

# Give every pin of the spine edge the same share of its length, buses in index order
set ring_in [lsort -dictionary [port_names ring_in_*]]
set ring_out [lsort -dictionary [port_names ring_out_*]]
set slice_count [expr {2 * 64}]
set total [expr {[llength $ring_in] + [llength $ring_out] + [llength $control] + 4 * $slice_count}]
set share [expr {$width / $total}]
set ring_width [expr {[llength $ring_in] * $share}]
set slice_width [expr {$slice_count * $share}]
set control_width [expr {[llength $control] * $share}]
set slice_from [list $ring_width [expr {$ring_width + $slice_width}] \
  [expr {$ring_width + 2 * $slice_width + $control_width}] [expr {$ring_width + 3 * $slice_width + $control_width}]]
set control_from [expr {$ring_width + 2 * $slice_width}]

# Place the spine edge: ring at the ends, data by slice, control in the middle
place_pin_row $ring_in north 0 $ring_width $pin_layer
place_pin_row $ring_out north [expr {$width - $ring_width}] $width $pin_layer
place_pin_row $control north $control_from [expr {$control_from + $control_width}] $pin_layer
for {set slice 0} {$slice < 4} {incr slice} {
  set names {}
  for {set bit [expr {64 * $slice}]} {$bit < 64 * ($slice + 1)} {incr bit} {
    lappend names "req_data\[$bit\]" "rsp_data\[$bit\]"
  }
  set from [lindex $slice_from $slice]
  place_pin_row $names north $from [expr {$from + $slice_width}] $pin_layer
}

# Place the PHY edge under the same slices, with phy_rx_clk in the middle of its control pins
set phy_control [concat phy_cmd_valid phy_cmd_write [bus_bits phy_cmd_die 0 3] [bus_bits phy_cmd_bank 0 2] \
  [bus_bits phy_cmd_row 0 12] phy_rx_rst_n phy_rd_valid phy_sb_valid phy_sb_broadcast [bus_bits phy_sb_lane 0 6] \
  [bus_bits phy_sb_code 0 5]]
set phy_control [linsert $phy_control [expr {[llength $phy_control] / 2}] phy_rx_clk]
place_pin_row $phy_control south $control_from [expr {$control_from + $control_width}] $pin_layer
for {set slice 0} {$slice < 4} {incr slice} {
  set names {}
  for {set bit [expr {64 * $slice}]} {$bit < 64 * ($slice + 1)} {incr bit} {
    lappend names "phy_wr_data\[$bit\]" "phy_rd_data\[$bit\]"
  }
  set from [lindex $slice_from $slice]
  place_pin_row $names south $from [expr {$from + $slice_width}] $pin_layer
}

# Every port must have a place
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins.tcl: port [$bterm getName] has no place in the pin plan"
  }
}
