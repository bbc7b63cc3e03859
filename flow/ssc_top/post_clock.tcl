# Top level timing repair after the tree

# Count the port budgets from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

source $::env(PROJECT_FLOW_LIB)/clock_leaves.tcl
source $::env(TOP_FLOW)/own_leaves.tcl

# Give a leaf of its own to each register that the tree builder hung on a leaf more than 60 um away, or on
# a leaf net that runs on through a buffer more than 60 um away. In runs 019 and 020 the four ring reset
# registers beside the partitions' ring pins hung on one ring clock leaf near x = 40 um, up to 210 um from
# them, whose long wire the tree builder's own wire repair (clock_tree_synthesis -repair_clock_nets)
# buffered: sign-off found 102.7 ps of clock slew at TT on all four against 60 ps. The response slots'
# registers lie up to 53 um from their leaves with clock slew inside the limit, so 60 um leaves them be.
give_far_sinks_own_leaves 60 40 BUFx12f_ASAP7_75t_L

# Split the leaf nets whose registers the tree builder spread over more than 40 um. Run 010 had 25 of
# them, up to 118 um wide, and the clock edge reached 173 ps at TT on 27 response crossbar registers.
split_wide_leaves 40

# Move the registers that hang on a trunk net beside leaf buffers onto the nearest leaf with room within
# 40 um (review item P27: run 036's u_fab3/head_data[197], 71.7 ps of clock slew at TT against 60 ps)
move_registers_off_trunks 16 40

# Split the leaf nets that drive more registers than the tree builder's clusters of 16 (run 032: 18 of
# 17 to 22 registers, one of them 3.4 ps over sign-off's clock slew limit at TT)
split_crowded_leaves 16
estimate_parasitics -placement

# Balance the spine's ungated registers to those behind clock gates again. At run 032's tree stage the
# leaf edits above had left the 1,059 ungated registers at 432.6 ps at SS and the 14,336 gated ones at
# 416.4 ps (a diagnostic probe on the stage's database); the builder had put them 7 ps apart on run
# 028's placement. Sign-off's worst setup paths of runs 029 and 030 ran from an ungated register
# (u_fabN/head_valid) to registers behind a clock gate.
source $::env(TOP_FLOW)/balance.tcl
balance_ungated_registers core_clk core_clk

# Feed each partition's core_clk pin from the root, so that the registers inside the partition reach the
# spine registers' mean arrival at SS. The partition's own insertion delay is the midpoint of the clock
# tree paths in its slow view. A feed starts with one buffer at the root and one beside the pin, and
# gains a buffer beside the pin until it arrives within 10 ps of its target.
set view [open $::env(TOP_VIEWS)/ssc_channel_slow.lib]
set view_text [read $view]
close $view
if {![regexp {pin\("core_clk"\).*?min_clock_tree_path;.*?values\("([0-9.]+)"\).*?max_clock_tree_path;.*?values\("([0-9.]+)"\)} \
    $view_text -> min_path max_path]} {
  error "post_clock.tcl: no clock tree paths on core_clk in the partition's slow view"
}
set partition_delay [expr {($min_path + $max_path) / 2}]
set spine_mean [mean_clock_arrival core_clk slow]
set feed_target [expr {$spine_mean - $partition_delay}]
puts [format "Clock: spine registers at %.1f ps at SS, partition insertion %.1f ps, feed target %.1f ps" \
  $spine_mean $partition_delay $feed_target]

set block [ord::get_db_block]
set root [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set root_net [[$root findITerm Y] getNet]
set root_box [$root getBBox]

proc add_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc pin_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $times core_clk $corner]} { error "post_clock.tcl: no core_clk arrival at $pin_name" }
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

foreach entry $::top_partition_clocks {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set part_box [[$block findInst $inst_name] getBBox]
  set outside [expr {[ord::microns_to_dbu 1.5]}]
  set pin_y [expr {[$pin_box yMin] > ([$part_box yMin] + [$part_box yMax]) / 2 ? [$part_box yMax] + $outside : [$part_box yMin] - $outside}]
  set net [add_clock_buffer ${inst_name}_clock_feed BUFx16f_ASAP7_75t_L [$root_box xMin] [$root_box yMin] $root_net]
  set net [add_clock_buffer ${inst_name}_clock_drive_0 BUFx16f_ASAP7_75t_L $pin_x $pin_y $net]
  $iterm connect $net
  estimate_parasitics -placement
  set stages 2

  # Take the feed from ahead of the root buffer where the root's own delay makes it late. Run 010's
  # first tree reached the pins 33 ps past their target from behind the root.
  if {[pin_arrival $inst_name/$pin_name slow] > $feed_target + 10} {
    set feed [[$block findInst ${inst_name}_clock_feed] findITerm A]
    $feed disconnect
    $feed connect [[$block findBTerm core_clk] getNet]
    estimate_parasitics -placement
  }
  while {[pin_arrival $inst_name/$pin_name slow] < $feed_target - 10 && $stages < 10} {
    $iterm disconnect
    set net [add_clock_buffer ${inst_name}_clock_drive_[expr {$stages - 1}] BUFx8_ASAP7_75t_L $pin_x $pin_y $net]
    $iterm connect $net
    estimate_parasitics -placement
    incr stages
  }
  puts [format "Clock: %s/%s fed through %d buffers, at %.1f ps at SS and %.1f ps at FF" $inst_name $pin_name \
    $stages [pin_arrival $inst_name/$pin_name slow] [pin_arrival $inst_name/$pin_name fast]]
}

# Each feed loads the port net, so the arrivals printed above for the earlier feeds come before the later
# feeds were added: report all four and the spine registers again now
foreach entry $::top_partition_clocks {
  lassign $entry inst_name pin_name
  puts [format "Clock: %s/%s at %.1f ps at SS and %.1f ps at FF with every feed in place" $inst_name $pin_name \
    [pin_arrival $inst_name/$pin_name slow] [pin_arrival $inst_name/$pin_name fast]]
}
puts [format "Clock: spine registers at %.1f ps at SS with every feed in place" [mean_clock_arrival core_clk slow]]

# Where a buffer goes beside a partition pin: over the pin's middle, 1.5 um outside the partition's edge
# (0.27 um further out below a south edge)
proc partition_pin_site {partition iterm} {
  set pin_box [$iterm getBBox]
  set part_box [$partition getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set outside [ord::microns_to_dbu 1.5]
  set pin_y [expr {[$pin_box yMin] > ([$part_box yMin] + [$part_box yMax]) / 2 ? [$part_box yMax] + $outside : [$part_box yMin] - $outside - [ord::microns_to_dbu 0.27]}]
  return [list $pin_x $pin_y]
}

# Buffer each receive clock beside its partition pin. Without a buffer the port's driver (BUFx2 in the SDC)
# drives the partition's clock pin, its capture gate and two clock buffers, and in run 013 the returned
# clock reached the partition's first clock cells 32 ps after the port edge at SS, while the read data
# reached its first cells after 16 ps: the receive inputs were 6.2 ps past their -10 ps minimum. A
# BUFx12f takes that load off the port's driver.
foreach channel {0 1 2 3} {
  set port_net [[$block findBTerm phy${channel}_rx_clk] getNet]
  set partition [$block findInst u_ch$channel]
  set iterm [$partition findITerm phy_rx_clk]
  if {$port_net eq "NULL" || [$iterm getNet] ne $port_net} {
    error "post_clock.tcl: phy${channel}_rx_clk does not reach u_ch$channel/phy_rx_clk directly"
  }
  lassign [partition_pin_site $partition $iterm] pin_x pin_y
  $iterm disconnect
  $iterm connect [add_clock_buffer phy${channel}_rx_clk_port_buffer BUFx12f_ASAP7_75t_L $pin_x $pin_y $port_net]
}
estimate_parasitics -placement
puts "Clock: each phyN_rx_clk buffered beside its partition pin"

# Buffer each partition's ring clock pin beside the pin. The tree builder hangs the four pins two to a
# BUFx12f at the spine's centre (u_ch0 with u_ch2, u_ch1 with u_ch3), over wires that run into both halves,
# and run 032's routed database put the pins at 131.3 ps (u_ch0, u_ch2) and 107.4 ps (u_ch1, u_ch3) of
# slew at TT (review item P24), against the 60 ps that sign-off holds the spine's own registers to. The
# ring runs at 4 ns; the hold repair below sees the added delay.
foreach channel {0 1 2 3} {
  set partition [$block findInst u_ch$channel]
  set iterm [$partition findITerm ring_clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "post_clock.tcl: u_ch$channel/ring_clk is not connected" }
  lassign [partition_pin_site $partition $iterm] pin_x pin_y
  $iterm disconnect
  $iterm connect [add_clock_buffer u_ch${channel}_ring_clk_buffer BUFx12f_ASAP7_75t_L $pin_x $pin_y $net]
}
estimate_parasitics -placement
puts "Clock: each partition's ring_clk buffered beside its pin"

# Give each read data and valid bit a buffer beside its partition pin too, as the receive budget assumes
# (floorplan document, Port budgets: the top buffers the returned clock and the data in the same strip
# alike). With the clock buffer alone, run 019's flat timing put the read data 18.1 ps ahead of the clock
# at the partition pins at SS, 8.1 ps outside the -10 ps minimum, where the partition's own hold arcs
# leave the top's hold repair nothing to add. At run 020's tree stage a BUFx6f beside the pin adds 15.7 ps
# at SS and 9.1 ps at FF to the read data, against 17.2 and 9.3 ps for the BUFx12f of the clock, whose
# larger input slows the port buffer; the read data keep 19.3 ps of the budget's 670 ps maximum at SS in
# run 019, which this leaves at about 4 ps.
set added 0
foreach channel {0 1 2 3} {
  set partition [$block findInst u_ch$channel]
  set part_box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match phy_rd_* $name] || [$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "post_clock.tcl: u_ch$channel/$name is not connected" }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {[$pin_box yMin] > ([$part_box yMin] + [$part_box yMax]) / 2 ? [$part_box yMax] + [ord::microns_to_dbu 1.5] : [$part_box yMin] - [ord::microns_to_dbu 1.77]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] phy${channel}_rd_buffer_$added]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block phy${channel}_rd_buffer_${added}_out]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    incr added
  }
}
if {$added != 4 * 257} { error "post_clock.tcl: $added read data buffers, expected [expr {4 * 257}]" }
estimate_parasitics -placement
puts "Clock: $added read data and valid bits buffered beside their partition pins"

# Buffer the scan enable and the test mode, which the functional mode holds at 0, so that placement
# left them unbuffered
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Buffer each scan output that the last flop of its chain drives directly
source $::env(PROJECT_FLOW_LIB)/scan.tcl
buffer_scan_outputs
estimate_parasitics -placement

# Report the tree before repair. The partitions' insertion delay comes from their timing views.
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

# Repair setup at both corners, then hold with the kit's LVT and SLVT hold buffers alone, which give two to
# three times the delay of a BUFx2 for less added setup at SS (see the partition's post_cts.tcl)
repair_timing_helper -setup
set_dont_use [get_lib_cells */BUFx*]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_SL}]

# Repair hold with the scan enable free, so that the shift paths from the scan inputs and between
# flops are repaired too. Run 006 held scan_en at 0 here and missed hold on the scan inputs by 36.9 ps.
# The fabric request inputs and the spine's core clock scan inputs are repaired against a minimum input
# delay 20 ps below their budget of 0 ps. In run 010 this repair left the request inputs at +10 ps, and
# sign-off, with the routed tree and extracted wires, found 40 of them 15.3 ps short of hold at FF, into
# skid registers clocked 47.6 ps after the reference register. In run 037, without the margin,
# scan_in[36] was 11.7 ps short at FF (review item P28). The budget itself is restored after the repair.
# The response ready inputs are left out: in run 011 the margin gave them hold buffers of 94 ps at SS in
# front of the queue clock gates, whose enable then missed setup by 107 ps.
#
# The partitions' arcs are derated early by 10% rather than 5% for this repair, which takes about 20 ps at
# SS off each partition output's earliest arrival, so that the spine is repaired for outputs that change
# little later than the budget's minimum allows (25 ps after the mean edge). In runs 012 and 013 the
# repair held them to their own arrival: flat timing then found 23 response slots 12.8 ps short at SS,
# and the budget check found the top asking the outputs to stay up to 88 ps past the mean edge.
#
# The partitions' hold checks at their pins are derated early by 10% for this repair too, which adds
# about 8 ps at FF to what each input from the spine must hold. In run 015 the partitions' registers
# landed up to 17 ps after the common core_clk mean once routed, and flat timing found 55 request
# inputs of u_ch0 and u_ch3 4.0 ps short of hold at FF.
#
# The PHY read data are repaired against a minimum input delay 15 ps below their budget of 0 ps. In run
# 015 the returned clock reached the partitions' first clock cells 33.9 ps after the port edge at SS,
# and the read data their first cells after 15.9 ps, 8.1 ps earlier than the receive budget's -10 ps.
set request_inputs [concat [get_ports -filter "direction == input" fab*_req_*] \
  [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38]}]]
set_input_delay {*}$core_reference -min -20 $request_inputs
foreach channel {0 1 2 3} {
  set_input_delay -clock phy${channel}_rx_clk -min -15 [get_ports "phy${channel}_rd_*"]
}
set partitions [get_cells {u_ch0 u_ch1 u_ch2 u_ch3}]
set_timing_derate -early -cell_delay 0.90 $partitions
set_timing_derate -early -cell_check 1.10 $partitions
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early -cell_delay 0.95 $partitions
set_timing_derate -early -cell_check 1.0 $partitions
foreach channel {0 1 2 3} {
  set_input_delay -clock phy${channel}_rx_clk -min 0 [get_ports "phy${channel}_rd_*"]
}
set_input_delay {*}$core_reference -min 0 $request_inputs
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use [get_lib_cells */BUFx*]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
