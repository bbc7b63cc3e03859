# Spreadwing-SSC top level, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
foreach channel {0 1 2 3} {
  create_clock -name phy${channel}_rx_clk -period 1000 [get_ports phy${channel}_rx_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode: clock gates under their own enables
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register files inside the partitions are visible only when both levels are read flat. Their
# model is typical only, so they get twice the derate of the cells.
set register_files [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $register_files] > 0} {
  set_timing_derate -early -cell_delay 0.90 $register_files
  set_timing_derate -late -cell_delay 1.10 $register_files
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan ports by the clock of their chain
set scan_inputs [dict create core_clk {} ring_clk {}]
set scan_outputs [dict create core_clk {} ring_clk {}]
for {set chain 0} {$chain < 40} {incr chain} {
  set slot [expr {$chain % 8}]
  if {$chain == 39 || ($chain < 32 && $slot == 7)} {
    set clock ring_clk
  } elseif {$chain < 32 && $slot == 6} {
    set clock phy[expr {$chain / 8}]_rx_clk
  } else {
    set clock core_clk
  }
  dict lappend scan_inputs $clock "scan_in\[$chain\]"
  dict lappend scan_outputs $clock "scan_out\[$chain\]"
}

# Core clock: fabric ports, PHY transmit, scan and test controls
set core_reference [at_mean_arrival core_clk]
set fabric_inputs [get_ports -filter "direction == input" fab*]
set fabric_outputs [get_ports -filter "direction == output" fab*]
set_input_delay {*}$core_reference -max 450 $fabric_inputs
set_input_delay {*}$core_reference -min 0 $fabric_inputs
set_output_delay {*}$core_reference -max 450 $fabric_outputs
set_output_delay {*}$core_reference -min 0 $fabric_outputs

set phy_outputs [get_ports -filter "direction == output" phy*]
set_output_delay {*}$core_reference -max 650 $phy_outputs
set_output_delay {*}$core_reference -min 0 $phy_outputs

set core_inputs [get_ports [concat scan_en test_mode [dict get $scan_inputs core_clk]]]
set core_outputs [get_ports [dict get $scan_outputs core_clk]]
set_input_delay {*}$core_reference -max 500 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 500 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Receive clocks: PHY read data counted from the clock port, and the receive scan chain
foreach channel {0 1 2 3} {
  set clock phy${channel}_rx_clk
  set read_inputs [get_ports "phy${channel}_rd_*"]
  set_input_delay -clock $clock -max 650 $read_inputs
  set_input_delay -clock $clock -min 0 $read_inputs

  set rx_reference [at_mean_arrival $clock]
  set_input_delay {*}$rx_reference -max 650 [get_ports phy${channel}_rx_rst_n]
  set_input_delay {*}$rx_reference -min 0 [get_ports phy${channel}_rx_rst_n]
  set_input_delay {*}$rx_reference -max 500 [get_ports [dict get $scan_inputs $clock]]
  set_input_delay {*}$rx_reference -min 0 [get_ports [dict get $scan_inputs $clock]]
  set_output_delay {*}$rx_reference -max 500 [get_ports [dict get $scan_outputs $clock]]
  set_output_delay {*}$rx_reference -min 0 [get_ports [dict get $scan_outputs $clock]]
}

# Ring clock: configuration ring and its scan chains
set ring_reference [at_mean_arrival ring_clk]
set ring_inputs [get_ports -filter "direction == input" {ring_cmd_* ring_rsp_*}]
set ring_outputs [get_ports -filter "direction == output" {ring_cmd_* ring_rsp_*}]
set_input_delay {*}$ring_reference -max 1600 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 1600 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

set_input_delay {*}$ring_reference -max 500 [get_ports [dict get $scan_inputs ring_clk]]
set_input_delay {*}$ring_reference -min 0 [get_ports [dict get $scan_inputs ring_clk]]
set_output_delay {*}$ring_reference -max 500 [get_ports [dict get $scan_outputs ring_clk]]
set_output_delay {*}$ring_reference -min 0 [get_ports [dict get $scan_outputs ring_clk]]

# Resets: core_rst_n and ring_rst_n enter the spine's synchronizers, each receive reset enters its partition's
set_input_delay {*}$core_reference -max 500 [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_reference -max 1600 [get_ports ring_rst_n]
set_input_delay {*}$ring_reference -min 0 [get_ports ring_rst_n]

# Each receive reset is asynchronous and is sampled as data by two-flop synchronizers on both clocks
# of its partition, so only its delay is bounded. The core and ring resets are sampled only by their
# own clock's synchronizer, so their budgets above time them, and an exception there would count the
# clock's mean arrival into its bound.
set raw_resets [get_ports {phy*_rx_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $raw_resets
# The receive resets have no hold relation to any clock
set_false_path -hold -from $raw_resets

# The spine's core_ready level enters the ring domain through a two-flop synchronizer in the ring hub,
# which is the only crossing at this level
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous core to ring crossing, bounded by the max delay above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
