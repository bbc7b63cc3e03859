# Spine scan chains

source $::env(PROJECT_FLOW_LIB)/floorplan.tcl
source $::env(PROJECT_FLOW_LIB)/scan.tcl
source $::env(TOP_FLOW)/scan.tcl

# Stitch by location, core chains first
set first $::env(TOP_FIRST_SPINE_CHAIN)
set chains [stitch_spine_chains $::env(TOP_SCAN_PLAN) $first scan_in scan_out {core_rst_n ring_rst_n}]
puts "Scan chains: $chains spine chains stitched"

# Buffer the spine's scan ports, which the flow left unbuffered while they had no cells behind them.
# The names carry no brackets: sign-off found no parasitics on the nets of run 006's bracketed names.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
for {set chain $first} {$chain < $first + $chains} {incr chain} {
  foreach {name label} [list "scan_in\[$chain\]" scan_in_$chain "scan_out\[$chain\]" scan_out_$chain] {
    set bterm [$block findBTerm $name]
    set inst [odb::dbInst_create $block $buffer "${label}_port_buffer"]
    set from [$bterm getNet]
    set to [odb::dbNet_create $block "${label}_port"]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$from getITerms] {
        $iterm disconnect
        $iterm connect $to
      }
    } else {
      $bterm disconnect
      $bterm connect $to
    }
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $to

    # Put it just inside the core beside its pin, for the detailed placer to legalize
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([dbu_to_um [$pin xMin]], $core_x0 + 1.0), $core_x1 - 2.0)}]
    set y [expr {min(max([dbu_to_um [$pin yMin]], $core_y0 + 1.0), $core_y1 - 2.0)}]
    $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
    $inst setPlacementStatus PLACED
  }
}
puts "Scan chains: [expr {2 * $chains}] spine scan ports buffered"
global_connect
