# Channel partition, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks, every one from the tester at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name phy_rx_clk -period 10000 [get_ports phy_rx_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode: clock gates held open for the chains
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file has a typical view only, so it gets twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 12 [get_ports {req_credit rsp_valid rsp_write rsp_error rsp_tag* rsp_data* ring_out_* scan_out*}]
set_load 3 [get_ports {phy_cmd_* phy_wr_data* phy_sb_*}]

# Port budgets in shift. The maximums are 5.2 ns each way: the top gives its ports 5 ns, and its port
# buffers and wires take up to 0.2 ns on the way to these pins. The minimums are those of the functional
# mode, group by group, because a hold check does not depend on the period: the top's registers, clock
# tree and wires next to each pin are the same in both modes. Until run 013 the shift mode had 0 ps
# minimums everywhere, which asked less of the partition's outputs and more of its inputs than the
# functional mode does, and the budget check found them up to 88.2 ps off.
set core_reference [at_mean_arrival core_clk]
set core_inputs [get_ports {req_valid req_write req_addr* req_tag* req_data* rsp_credit core_rst_n scan_en test_mode}]
set core_outputs [get_ports {req_credit rsp_valid rsp_write rsp_error rsp_tag* rsp_data*}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set phy_outputs [get_ports {phy_cmd_* phy_wr_data* phy_sb_*}]
set_input_delay {*}$core_reference -max 5200 $core_inputs
set_input_delay {*}$core_reference -min -30 $core_inputs
set_output_delay {*}$core_reference -max 5200 $core_outputs
set_output_delay {*}$core_reference -min -50 $core_outputs
set_input_delay {*}$core_reference -max 5200 $core_scan_inputs
set_input_delay {*}$core_reference -min -5 $core_scan_inputs
set_output_delay {*}$core_reference -max 5200 $core_scan_outputs
set_output_delay {*}$core_reference -min -25 $core_scan_outputs
set_output_delay {*}$core_reference -max 5200 $phy_outputs
set_output_delay {*}$core_reference -min 0 $phy_outputs

# Receive ports: the read data counted from the phy_rx_clk pin as in the functional mode, and the receive
# scan chain from the mean arrival
set rx_inputs [get_ports {phy_rd_valid phy_rd_data*}]
set_input_delay -clock phy_rx_clk -max 5200 $rx_inputs
set_input_delay -clock phy_rx_clk -min -10 $rx_inputs
set rx_reference [at_mean_arrival phy_rx_clk]
set_input_delay {*}$rx_reference -max 5200 [get_ports {scan_in[6]}]
set_input_delay {*}$rx_reference -min -5 [get_ports {scan_in[6]}]
set_output_delay {*}$rx_reference -max 5200 [get_ports {scan_out[6]}]
set_output_delay {*}$rx_reference -min -25 [get_ports {scan_out[6]}]

# Ring clock ports
set ring_reference [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[7]}]
set ring_outputs [get_ports {ring_out_* scan_out[7]}]
set_input_delay {*}$ring_reference -max 5200 $ring_inputs
set_input_delay {*}$ring_reference -min -5 $ring_inputs
set_output_delay {*}$ring_reference -max 5200 $ring_outputs
set_output_delay {*}$ring_reference -min -25 $ring_outputs

# Raw receive reset, launched with the receive clock at the top
set_input_delay -clock phy_rx_clk 0 [get_ports phy_rx_rst_n]
# The raw receive reset is asynchronous and enters two reset synchronizers, so only its delay is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_ports phy_rx_rst_n]
# The raw receive reset has no hold relation to any clock
set_false_path -hold -from [get_ports phy_rx_rst_n]

# Gray write pointer and receive reset state into the core domain through two-flop synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks phy_rx_clk] -to [get_clocks core_clk]
# Asynchronous receive to core crossing, bounded by the max delay above
set_false_path -hold -from [get_clocks phy_rx_clk] -to [get_clocks core_clk]

# Ring handshake request and held configuration into the core domain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Asynchronous ring to core crossing, bounded by the max delay above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Handshake acknowledge, status levels and held results into the ring domain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous core to ring crossing, bounded by the max delay above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
