# Spreadwing-SSC top level, scan shift

source /opt/signoff/sdc.tcl

# Clocks, all at the 100 MHz shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
foreach channel {0 1 2 3} {
  create_clock -name phy${channel}_rx_clk -period 10000 [get_ports phy${channel}_rx_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode: clock gates held open
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the raw resets are held inactive, so that no synchronizer or reset register disturbs a chain
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n phy*_rx_rst_n}]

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

# Ports by clock, scan ports by the clock of their chain
set inputs [dict create core_clk {} ring_clk {}]
set outputs [dict create core_clk {} ring_clk {}]
for {set chain 0} {$chain < 40} {incr chain} {
  set slot [expr {$chain % 8}]
  if {$chain == 39 || ($chain < 32 && $slot == 7)} {
    set clock ring_clk
  } elseif {$chain < 32 && $slot == 6} {
    set clock phy[expr {$chain / 8}]_rx_clk
  } else {
    set clock core_clk
  }
  dict lappend inputs $clock "scan_in\[$chain\]"
  dict lappend outputs $clock "scan_out\[$chain\]"
}
foreach port [get_ports -filter "direction == input" {fab* scan_en test_mode}] {
  dict lappend inputs core_clk [get_full_name $port]
}
foreach port [get_ports -filter "direction == output" {fab* phy*}] {
  dict lappend outputs core_clk [get_full_name $port]
}
foreach port [get_ports -filter "direction == input" ring_cmd_*] {
  dict lappend inputs ring_clk [get_full_name $port]
}
foreach port [get_ports -filter "direction == output" {ring_cmd_* ring_rsp_*}] {
  dict lappend outputs ring_clk [get_full_name $port]
}
foreach channel {0 1 2 3} {
  foreach port [get_ports "phy${channel}_rd_*"] {
    dict lappend inputs phy${channel}_rx_clk [get_full_name $port]
  }
}

# Every port: 5 ns against the mean arrival of its clock
dict for {clock names} $inputs {
  set reference [at_mean_arrival $clock]
  set_input_delay {*}$reference -max 5000 [get_ports $names]
  set_input_delay {*}$reference -min 0 [get_ports $names]
}
dict for {clock names} $outputs {
  set reference [at_mean_arrival $clock]
  set_output_delay {*}$reference -max 5000 [get_ports $names]
  set_output_delay {*}$reference -min 0 [get_ports $names]
}

# The spine's core_ready level enters the ring domain through a two-flop synchronizer in the ring hub,
# which is the only crossing at this level
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous core to ring crossing, bounded by the max delay above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
