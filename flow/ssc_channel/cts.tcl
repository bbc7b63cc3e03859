# Channel partition clock tree preparation

# Estimate clock wires on M5, where the tree is routed, instead of the platform's average
set_wire_rc -clock -layer M5

# Take the register files off their clock nets until the tree is built. The tree builder would
# otherwise give them a macro tree of their own, clocked well ahead of the registers they talk to.
set ::channel_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {![sta::is_clock [get_pins $pin_name]]} continue
    lappend ::channel_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock: [llength $::channel_macro_clocks] register file clock pins taken off their nets"
if {[llength $::channel_macro_clocks] != 16} {
  error "cts.tcl: expected the 16 clock pins of 8 register files, found [llength $::channel_macro_clocks]"
}

# Cluster the register sinks so that no leaf spans more than 30 um. Run 008 let the builder cluster by
# the buffer's load limit, and leaves of up to 50 um reached 118 ps of slew at TT.
set_cts_config -sink_clustering_size 16 -sink_clustering_max_diameter 30

# Take the receive capture registers and their clock gate off the tree. post_cts.tcl gives them a tree of
# their own from the phy_rx_clk pin: the gate at the pin, one driver and a leaf buffer for every 32
# registers along the PHY strip (review item P3).
set block [ord::get_db_block]
set capture_gate [$block findInst u_read_fifo/u_capture_gate/u_icg]
if {$capture_gate eq "NULL"} { error "cts.tcl: no receive capture clock gate" }
set capture_net [[$capture_gate findITerm GCLK] getNet]
set ::channel_capture_registers {}
foreach iterm [$capture_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  lappend ::channel_capture_registers [$iterm getInst]
  $iterm disconnect
}
[$capture_gate findITerm CLK] disconnect

# Take capture_valid off the tree too. It is clocked by phy_rx_clk ahead of the gate, since its input is
# the gate's enable, and it is a port register of the same budget as the capture registers. post_cts.tcl
# gives it a branch of its own from the pin, matched to the capture tree (review item P3).
set ::channel_capture_valid {}
foreach inst [$block getInsts] {
  if {[string match {u_read_fifo/capture_valid*} [$inst getName]] && [regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
    lappend ::channel_capture_valid $inst
  }
}
if {[llength $::channel_capture_valid] != 1} {
  error "cts.tcl: expected one capture_valid register, found [llength $::channel_capture_valid]"
}
set ::channel_capture_valid [lindex $::channel_capture_valid 0]
[$::channel_capture_valid findITerm CLK] disconnect
set rx_box [[lindex [[$block findBTerm phy_rx_clk] getBPins] 0] getBBox]
set ::channel_capture_x [expr {([$rx_box xMin] + [$rx_box xMax]) / 2}]
$capture_gate setLocation [expr {$::channel_capture_x - [[$capture_gate getMaster] getWidth] / 2}] \
  [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 6.0]}]
puts "Clock: [llength $::channel_capture_registers] receive capture registers and their gate taken off the tree"
