# Channel constraints with two faults for the stage check

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name phy_rx_clk -period 1000 [get_ports phy_rx_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# Fault: a port that the partition does not have
set_input_delay -clock core_clk 150 [get_ports req_mask*]

# Fault: every input has a delay, but the ring outputs are left without one
set_input_delay -clock core_clk 150 [get_ports {req_valid req_write req_addr* req_tag* req_data* rsp_credit core_rst_n scan_in* scan_en test_mode}]
set_input_delay -clock ring_clk 150 [get_ports {ring_in_* ring_rst_n}]
set_input_delay -clock phy_rx_clk 150 [get_ports {phy_rd_* phy_rx_rst_n}]
set_output_delay -clock core_clk 150 [get_ports {req_credit rsp_valid rsp_write rsp_error rsp_tag* rsp_data* phy_cmd_* phy_wr_data* phy_sb_* scan_out*}]
