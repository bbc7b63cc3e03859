// Scan shift test of the placed top

`timescale 1ns/1ps

module ssc_top_scan_tb;

  localparam int SCAN_PORTS = 40;
  localparam int FIRST_SPINE_CHAIN = 32;
  localparam int CHAINS = SCAN_PORTS - FIRST_SPINE_CHAIN;
  localparam int MAX_LENGTH = 8192;
  localparam int EXTRA_BITS = 256;

  // take chain lengths and inversions from the netlist trace
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest = 0;

  // run every shift clock at 100 MHz, in phase
  logic shift_clk = 1'b0;

  always #5 shift_clk = !shift_clk;

  // drive the scan ports
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  // Hold the raw resets inactive and both test pins at 1, as the shift constraints do, and every
  // functional input at 0. The partitions are stubs whose outputs are 0, so their chains stay at 0.
  ssc_top dut (
    .core_clk         (shift_clk),
    .core_rst_n       (1'b1),
    .ring_clk         (shift_clk),
    .ring_rst_n       (1'b1),
    .phy0_rx_clk      (shift_clk),
    .phy1_rx_clk      (shift_clk),
    .phy2_rx_clk      (shift_clk),
    .phy3_rx_clk      (shift_clk),
    .phy0_rx_rst_n    (1'b1),
    .phy1_rx_rst_n    (1'b1),
    .phy2_rx_rst_n    (1'b1),
    .phy3_rx_rst_n    (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fab0_req_valid    ('0),
    .fab0_req_ready    (),
    .fab0_req_write    ('0),
    .fab0_req_addr     ('0),
    .fab0_req_tag      ('0),
    .fab0_req_data     ('0),
    .fab0_rsp_valid    (),
    .fab0_rsp_ready    ('0),
    .fab0_rsp_write    (),
    .fab0_rsp_error    (),
    .fab0_rsp_tag      (),
    .fab0_rsp_data     (),
    .fab1_req_valid    ('0),
    .fab1_req_ready    (),
    .fab1_req_write    ('0),
    .fab1_req_addr     ('0),
    .fab1_req_tag      ('0),
    .fab1_req_data     ('0),
    .fab1_rsp_valid    (),
    .fab1_rsp_ready    ('0),
    .fab1_rsp_write    (),
    .fab1_rsp_error    (),
    .fab1_rsp_tag      (),
    .fab1_rsp_data     (),
    .fab2_req_valid    ('0),
    .fab2_req_ready    (),
    .fab2_req_write    ('0),
    .fab2_req_addr     ('0),
    .fab2_req_tag      ('0),
    .fab2_req_data     ('0),
    .fab2_rsp_valid    (),
    .fab2_rsp_ready    ('0),
    .fab2_rsp_write    (),
    .fab2_rsp_error    (),
    .fab2_rsp_tag      (),
    .fab2_rsp_data     (),
    .fab3_req_valid    ('0),
    .fab3_req_ready    (),
    .fab3_req_write    ('0),
    .fab3_req_addr     ('0),
    .fab3_req_tag      ('0),
    .fab3_req_data     ('0),
    .fab3_rsp_valid    (),
    .fab3_rsp_ready    ('0),
    .fab3_rsp_write    (),
    .fab3_rsp_error    (),
    .fab3_rsp_tag      (),
    .fab3_rsp_data     (),
    .phy0_cmd_valid    (),
    .phy0_cmd_write    (),
    .phy0_cmd_die      (),
    .phy0_cmd_bank     (),
    .phy0_cmd_row      (),
    .phy0_wr_data      (),
    .phy0_rd_valid     ('0),
    .phy0_rd_data      ('0),
    .phy0_sb_valid     (),
    .phy0_sb_broadcast (),
    .phy0_sb_lane      (),
    .phy0_sb_code      (),
    .phy1_cmd_valid    (),
    .phy1_cmd_write    (),
    .phy1_cmd_die      (),
    .phy1_cmd_bank     (),
    .phy1_cmd_row      (),
    .phy1_wr_data      (),
    .phy1_rd_valid     ('0),
    .phy1_rd_data      ('0),
    .phy1_sb_valid     (),
    .phy1_sb_broadcast (),
    .phy1_sb_lane      (),
    .phy1_sb_code      (),
    .phy2_cmd_valid    (),
    .phy2_cmd_write    (),
    .phy2_cmd_die      (),
    .phy2_cmd_bank     (),
    .phy2_cmd_row      (),
    .phy2_wr_data      (),
    .phy2_rd_valid     ('0),
    .phy2_rd_data      ('0),
    .phy2_sb_valid     (),
    .phy2_sb_broadcast (),
    .phy2_sb_lane      (),
    .phy2_sb_code      (),
    .phy3_cmd_valid    (),
    .phy3_cmd_write    (),
    .phy3_cmd_die      (),
    .phy3_cmd_bank     (),
    .phy3_cmd_row      (),
    .phy3_wr_data      (),
    .phy3_rd_valid     ('0),
    .phy3_rd_data      ('0),
    .phy3_sb_valid     (),
    .phy3_sb_broadcast (),
    .phy3_sb_lane      (),
    .phy3_sb_code      (),
    .ring_cmd_valid    ('0),
    .ring_cmd_ready    (),
    .ring_cmd_write    ('0),
    .ring_cmd_node     ('0),
    .ring_cmd_addr     ('0),
    .ring_cmd_data     ('0),
    .ring_rsp_valid    (),
    .ring_rsp_error    (),
    .ring_rsp_data     ()
  );

  // keep the bits sent
  logic sent [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed = 0;

  int value;
  int port;

  initial begin
    // read the trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      port = FIRST_SPINE_CHAIN + chain;
      if (!$value$plusargs($sformatf("length%0d=%%d", port), value)) begin
        $display("scan-shift: no +length%0d given", port);
        $display("SCAN-SHIFT FAIL");
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", port), value)) begin
        $display("scan-shift: no +invert%0d given", port);
        $display("SCAN-SHIFT FAIL");
        $finish;
      end
      inverts[chain] = value[0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan-shift: chain %0d length %0d out of range", port, length[chain]);
        $display("SCAN-SHIFT FAIL");
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    $display("scan-shift: shifting %0d bits into each spine chain", longest + EXTRA_BITS);
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge shift_clk);

      // compare the bit that went in one chain length ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + EXTRA_BITS) begin
          if (scan_out[FIRST_SPINE_CHAIN + chain] !== (sent[chain][cycle - length[chain]] ^ inverts[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end

      // drive the next random bit
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom_range(1, 0);
        scan_in[FIRST_SPINE_CHAIN + chain] = sent[chain][cycle];
      end

      if (cycle > 0 && cycle % 500 == 0) begin
        $display("scan-shift: %0d cycles", cycle);
      end
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      port = FIRST_SPINE_CHAIN + chain;
      if (mismatches[chain] == 0) begin
        $display("scan-shift: chain %0d length %0d inverts %0d ok", port, length[chain], inverts[chain]);
      end else begin
        $display("scan-shift: chain %0d length %0d inverts %0d has %0d of %0d bits wrong, first at cycle %0d",
                 port, length[chain], inverts[chain], mismatches[chain], EXTRA_BITS, first_mismatch[chain]);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL");
    end
    $finish;
  end

endmodule
