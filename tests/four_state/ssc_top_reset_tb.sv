// Four-state reset test of ssc_top

`timescale 1ns/1ps

module ssc_top_reset_tb;

  import ssc_pkg::*;

  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;

  // drive the clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHANNEL_COUNT-1:0] rx_clk = '0;

  always #0.5 core_clk = !core_clk;
  always #2.0 ring_clk = !ring_clk;

  // Run each receive clock slightly off the core clock, so their edges drift as they would
  // from separate sources.
  always #0.497 rx_clk[0] = !rx_clk[0];
  always #0.503 rx_clk[1] = !rx_clk[1];
  always #0.491 rx_clk[2] = !rx_clk[2];
  always #0.509 rx_clk[3] = !rx_clk[3];

  // hold the resets
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [CHANNEL_COUNT-1:0] rx_rst_n = '0;

  // tie off the inputs
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [FABRIC_ADDR_BITS-1:0] req_addr = '0;
  logic [FABRIC_TAG_BITS-1:0] req_tag = '0;
  logic [LINE_BITS-1:0] req_data = '0;
  logic [LINE_BITS-1:0] rd_data = '0;
  logic [RING_HOP_BITS-1:0] ring_node = '0;
  logic [RING_ADDR_BITS-1:0] ring_addr = '0;
  logic [RING_DATA_BITS-1:0] ring_data = '0;

  // collect the outputs
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic [CHANNEL_COUNT-1:0] req_ready;
  logic [CHANNEL_COUNT-1:0] rsp_valid;
  logic [CHANNEL_COUNT-1:0] rsp_write;
  logic [CHANNEL_COUNT-1:0] rsp_error;
  logic [FABRIC_TAG_BITS-1:0] rsp_tag [CHANNEL_COUNT];
  logic [LINE_BITS-1:0] rsp_data [CHANNEL_COUNT];
  logic [CHANNEL_COUNT-1:0] cmd_valid;
  logic [CHANNEL_COUNT-1:0] cmd_write;
  logic [DIE_COUNT-1:0] cmd_die [CHANNEL_COUNT];
  logic [BANK_BITS-1:0] cmd_bank [CHANNEL_COUNT];
  logic [ROW_BITS-1:0] cmd_row [CHANNEL_COUNT];
  logic [LINE_BITS-1:0] wr_data [CHANNEL_COUNT];
  logic [CHANNEL_COUNT-1:0] sb_valid;
  logic [CHANNEL_COUNT-1:0] sb_broadcast;
  logic [LANE_BITS-1:0] sb_lane [CHANNEL_COUNT];
  logic [CODE_BITS-1:0] sb_code [CHANNEL_COUNT];
  logic ring_cmd_ready;
  logic ring_rsp_valid;
  logic ring_rsp_error;
  logic [RING_DATA_BITS-1:0] ring_rsp_data;

  ssc_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .phy0_rx_clk       (rx_clk[0]),
    .phy1_rx_clk       (rx_clk[1]),
    .phy2_rx_clk       (rx_clk[2]),
    .phy3_rx_clk       (rx_clk[3]),
    .phy0_rx_rst_n     (rx_rst_n[0]),
    .phy1_rx_rst_n     (rx_rst_n[1]),
    .phy2_rx_rst_n     (rx_rst_n[2]),
    .phy3_rx_rst_n     (rx_rst_n[3]),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .fab0_req_valid    (1'b0),
    .fab0_req_ready    (req_ready[0]),
    .fab0_req_write    (1'b0),
    .fab0_req_addr     (req_addr),
    .fab0_req_tag      (req_tag),
    .fab0_req_data     (req_data),
    .fab0_rsp_valid    (rsp_valid[0]),
    .fab0_rsp_ready    (1'b1),
    .fab0_rsp_write    (rsp_write[0]),
    .fab0_rsp_error    (rsp_error[0]),
    .fab0_rsp_tag      (rsp_tag[0]),
    .fab0_rsp_data     (rsp_data[0]),
    .fab1_req_valid    (1'b0),
    .fab1_req_ready    (req_ready[1]),
    .fab1_req_write    (1'b0),
    .fab1_req_addr     (req_addr),
    .fab1_req_tag      (req_tag),
    .fab1_req_data     (req_data),
    .fab1_rsp_valid    (rsp_valid[1]),
    .fab1_rsp_ready    (1'b1),
    .fab1_rsp_write    (rsp_write[1]),
    .fab1_rsp_error    (rsp_error[1]),
    .fab1_rsp_tag      (rsp_tag[1]),
    .fab1_rsp_data     (rsp_data[1]),
    .fab2_req_valid    (1'b0),
    .fab2_req_ready    (req_ready[2]),
    .fab2_req_write    (1'b0),
    .fab2_req_addr     (req_addr),
    .fab2_req_tag      (req_tag),
    .fab2_req_data     (req_data),
    .fab2_rsp_valid    (rsp_valid[2]),
    .fab2_rsp_ready    (1'b1),
    .fab2_rsp_write    (rsp_write[2]),
    .fab2_rsp_error    (rsp_error[2]),
    .fab2_rsp_tag      (rsp_tag[2]),
    .fab2_rsp_data     (rsp_data[2]),
    .fab3_req_valid    (1'b0),
    .fab3_req_ready    (req_ready[3]),
    .fab3_req_write    (1'b0),
    .fab3_req_addr     (req_addr),
    .fab3_req_tag      (req_tag),
    .fab3_req_data     (req_data),
    .fab3_rsp_valid    (rsp_valid[3]),
    .fab3_rsp_ready    (1'b1),
    .fab3_rsp_write    (rsp_write[3]),
    .fab3_rsp_error    (rsp_error[3]),
    .fab3_rsp_tag      (rsp_tag[3]),
    .fab3_rsp_data     (rsp_data[3]),
    .phy0_cmd_valid    (cmd_valid[0]),
    .phy0_cmd_write    (cmd_write[0]),
    .phy0_cmd_die      (cmd_die[0]),
    .phy0_cmd_bank     (cmd_bank[0]),
    .phy0_cmd_row      (cmd_row[0]),
    .phy0_wr_data      (wr_data[0]),
    .phy0_rd_valid     (1'b0),
    .phy0_rd_data      (rd_data),
    .phy0_sb_valid     (sb_valid[0]),
    .phy0_sb_broadcast (sb_broadcast[0]),
    .phy0_sb_lane      (sb_lane[0]),
    .phy0_sb_code      (sb_code[0]),
    .phy1_cmd_valid    (cmd_valid[1]),
    .phy1_cmd_write    (cmd_write[1]),
    .phy1_cmd_die      (cmd_die[1]),
    .phy1_cmd_bank     (cmd_bank[1]),
    .phy1_cmd_row      (cmd_row[1]),
    .phy1_wr_data      (wr_data[1]),
    .phy1_rd_valid     (1'b0),
    .phy1_rd_data      (rd_data),
    .phy1_sb_valid     (sb_valid[1]),
    .phy1_sb_broadcast (sb_broadcast[1]),
    .phy1_sb_lane      (sb_lane[1]),
    .phy1_sb_code      (sb_code[1]),
    .phy2_cmd_valid    (cmd_valid[2]),
    .phy2_cmd_write    (cmd_write[2]),
    .phy2_cmd_die      (cmd_die[2]),
    .phy2_cmd_bank     (cmd_bank[2]),
    .phy2_cmd_row      (cmd_row[2]),
    .phy2_wr_data      (wr_data[2]),
    .phy2_rd_valid     (1'b0),
    .phy2_rd_data      (rd_data),
    .phy2_sb_valid     (sb_valid[2]),
    .phy2_sb_broadcast (sb_broadcast[2]),
    .phy2_sb_lane      (sb_lane[2]),
    .phy2_sb_code      (sb_code[2]),
    .phy3_cmd_valid    (cmd_valid[3]),
    .phy3_cmd_write    (cmd_write[3]),
    .phy3_cmd_die      (cmd_die[3]),
    .phy3_cmd_bank     (cmd_bank[3]),
    .phy3_cmd_row      (cmd_row[3]),
    .phy3_wr_data      (wr_data[3]),
    .phy3_rd_valid     (1'b0),
    .phy3_rd_data      (rd_data),
    .phy3_sb_valid     (sb_valid[3]),
    .phy3_sb_broadcast (sb_broadcast[3]),
    .phy3_sb_lane      (sb_lane[3]),
    .phy3_sb_code      (sb_code[3]),
    .ring_cmd_valid    (1'b0),
    .ring_cmd_ready    (ring_cmd_ready),
    .ring_cmd_write    (1'b0),
    .ring_cmd_node     (ring_node),
    .ring_cmd_addr     (ring_addr),
    .ring_cmd_data     (ring_data),
    .ring_rsp_valid    (ring_rsp_valid),
    .ring_rsp_error    (ring_rsp_error),
    .ring_rsp_data     (ring_rsp_data)
  );

  // count unknown samples per output
  localparam int OUTPUT_SLOTS = 64;

  string output_name [OUTPUT_SLOTS];
  int unknown_samples [OUTPUT_SLOTS];
  int unknown_count = 0;

  task automatic check_known(input int slot, input string name, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    output_name[slot] = name;
    if ($isunknown(value & mask)) begin
      if (unknown_samples[slot] == 0) begin
        $display("four-state: %t %s = %b is unknown", $realtime, name, value[31:0] & mask[31:0]);
      end
      unknown_samples[slot]++;
      unknown_count++;
    end
  endtask

  task automatic check_outputs();
    int slot;
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      slot = channel * 14;
      check_known(slot + 0, $sformatf("fab%0d_req_ready", channel), req_ready[channel], 1);
      check_known(slot + 1, $sformatf("fab%0d_rsp_valid", channel), rsp_valid[channel], 1);
      check_known(slot + 2, $sformatf("fab%0d_rsp_write", channel), rsp_write[channel], 1);
      check_known(slot + 3, $sformatf("fab%0d_rsp_error", channel), rsp_error[channel], 1);
      check_known(slot + 4, $sformatf("fab%0d_rsp_tag", channel), rsp_tag[channel], FABRIC_TAG_BITS);
      check_known(slot + 5, $sformatf("phy%0d_cmd_valid", channel), cmd_valid[channel], 1);
      check_known(slot + 6, $sformatf("phy%0d_cmd_write", channel), cmd_write[channel], 1);
      check_known(slot + 7, $sformatf("phy%0d_cmd_die", channel), cmd_die[channel], DIE_COUNT);
      check_known(slot + 8, $sformatf("phy%0d_cmd_bank", channel), cmd_bank[channel], BANK_BITS);
      check_known(slot + 9, $sformatf("phy%0d_cmd_row", channel), cmd_row[channel], ROW_BITS);
      check_known(slot + 10, $sformatf("phy%0d_sb_valid", channel), sb_valid[channel], 1);
      check_known(slot + 11, $sformatf("phy%0d_sb_broadcast", channel), sb_broadcast[channel], 1);
      check_known(slot + 12, $sformatf("phy%0d_sb_lane", channel), sb_lane[channel], LANE_BITS);
      check_known(slot + 13, $sformatf("phy%0d_sb_code", channel), sb_code[channel], CODE_BITS);
    end
    check_known(56, "ring_cmd_ready", ring_cmd_ready, 1);
    check_known(57, "ring_rsp_valid", ring_rsp_valid, 1);
    check_known(58, "ring_rsp_error", ring_rsp_error, 1);
    check_known(59, "ring_rsp_data", ring_rsp_data, RING_DATA_BITS);
  endtask

  // reset, release and check
  initial begin
    for (int slot = 0; slot < OUTPUT_SLOTS; slot++) begin
      unknown_samples[slot] = 0;
    end
    $timeformat(-9, 1, " ns", 10);
    $display("four-state: resets asserted for %0d ring cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge ring_clk);

    $display("four-state: releasing core, ring and receive resets");
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      @(negedge rx_clk[channel]) rx_rst_n[channel] = 1'b1;
    end

    repeat (SETTLE_CYCLES) @(posedge ring_clk);

    $display("four-state: checking control outputs for %0d core cycles", CHECK_CYCLES);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs();
    end

    // list the unknown outputs
    for (int slot = 0; slot < OUTPUT_SLOTS; slot++) begin
      if (unknown_samples[slot] > 0) begin
        $display("four-state: %s unknown in %0d of %0d cycles", output_name[slot], unknown_samples[slot],
                 CHECK_CYCLES);
      end
    end
    if (unknown_count == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #20000;
    $display("four-state: watchdog expired");
    $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
