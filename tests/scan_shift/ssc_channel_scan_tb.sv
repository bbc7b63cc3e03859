// Scan shift test of the placed channel

`timescale 1ns/1ps

module ssc_channel_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 256;

  // take chain lengths and inversions from the netlist trace
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest = 0;

  // run every shift clock at 100 MHz, in phase
  logic shift_clk = 1'b0;

  always #5 shift_clk = !shift_clk;

  // drive the scan ports
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Hold every functional input at 0 and both test pins at 1, so that every flop shifts and
  // every clock gate passes its clock.
  ssc_channel dut (
    .core_clk         (shift_clk),
    .core_rst_n       (1'b0),
    .ring_clk         (shift_clk),
    .ring_rst_n       (1'b0),
    .phy_rx_clk       (shift_clk),
    .phy_rx_rst_n     (1'b0),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .req_valid        (1'b0),
    .req_write        (1'b0),
    .req_addr         (18'd0),
    .req_tag          (10'd0),
    .req_data         (256'd0),
    .req_credit       (),
    .rsp_valid        (),
    .rsp_write        (),
    .rsp_error        (),
    .rsp_tag          (),
    .rsp_data         (),
    .rsp_credit       (1'b0),
    .ring_in_valid    (1'b0),
    .ring_in_response (1'b0),
    .ring_in_hop      (3'd0),
    .ring_in_write    (1'b0),
    .ring_in_error    (1'b0),
    .ring_in_addr     (8'd0),
    .ring_in_data     (32'd0),
    .ring_out_valid   (),
    .ring_out_response(),
    .ring_out_hop     (),
    .ring_out_write   (),
    .ring_out_error   (),
    .ring_out_addr    (),
    .ring_out_data    (),
    .phy_cmd_valid    (),
    .phy_cmd_write    (),
    .phy_cmd_die      (),
    .phy_cmd_bank     (),
    .phy_cmd_row      (),
    .phy_wr_data      (),
    .phy_rd_valid     (1'b0),
    .phy_rd_data      (256'd0),
    .phy_sb_valid     (),
    .phy_sb_broadcast (),
    .phy_sb_lane      (),
    .phy_sb_code      ()
  );

  // keep the bits sent
  logic sent [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed = 0;

  int value;

  initial begin
    // read the trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan-shift: no +length%0d given", chain);
        $display("SCAN-SHIFT FAIL");
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan-shift: no +invert%0d given", chain);
        $display("SCAN-SHIFT FAIL");
        $finish;
      end
      inverts[chain] = value[0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan-shift: chain %0d length %0d out of range", chain, length[chain]);
        $display("SCAN-SHIFT FAIL");
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    $display("scan-shift: shifting %0d bits into each chain", longest + EXTRA_BITS);
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge shift_clk);

      // compare the bit that went in one chain length ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + EXTRA_BITS) begin
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverts[chain])) begin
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
        scan_in[chain] = sent[chain][cycle];
      end

      if (cycle > 0 && cycle % 500 == 0) begin
        $display("scan-shift: %0d cycles", cycle);
      end
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan-shift: chain %0d length %0d inverts %0d ok", chain, length[chain], inverts[chain]);
      end else begin
        $display("scan-shift: chain %0d length %0d inverts %0d has %0d of %0d bits wrong, first at cycle %0d",
                 chain, length[chain], inverts[chain], mismatches[chain], EXTRA_BITS, first_mismatch[chain]);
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
