// Read-return FIFO

module ssc_read_fifo
  import ssc_pkg::*;
(
  // receive side
  input  logic                 rx_clk,
  input  logic                 rx_rst_raw_n,
  input  logic                 phy_rd_valid,
  input  logic [LINE_BITS-1:0] phy_rd_data,

  // core side
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  output logic                 rx_reset_core,
  input  logic                 realign,
  input  logic                 read_command,
  output logic                 lines_owed,
  output logic                 line_available,
  input  logic                 line_pop,
  output logic [LINE_BITS-1:0] line_pop_data
);

  // The pointers count lines modulo four times the FIFO's depth, so that the signed difference
  // between read commands sent and lines written spans the depth in both directions.
  localparam int POINTER_BITS = LINE_INDEX_BITS + 2;

  // receive reset
  logic rx_rst_n;

  ssc_reset_sync u_rx_reset (
    .clk        (rx_clk),
    .rst_raw_n  (rx_rst_raw_n),
    .rst_sync_n (rx_rst_n)
  );

  // capture registers at the PHY edge
  logic                 capture_valid;
  logic [LINE_BITS-1:0] capture_data;
  logic                 capture_clk;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= phy_rd_valid;
    end
  end

  ssc_clock_gate u_capture_gate (
    .clk       (rx_clk),
    .enable    (phy_rd_valid),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= phy_rd_data;
  end

  // write pointers
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;

  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (capture_valid) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // line storage
  logic [LINE_INDEX_BITS-1:0] read_addr_q;
  logic                       read_enable_q;

  ssc_ram_2clk u_slice0 (
    .write_clk    (rx_clk),
    .write_enable (capture_valid),
    .write_addr   (write_pointer[LINE_INDEX_BITS-1:0]),
    .write_data   (capture_data[63:0]),
    .read_clk     (clk),
    .read_enable  (read_enable_q),
    .read_addr    (read_addr_q),
    .read_data    (line_pop_data[63:0])
  );

  ssc_ram_2clk u_slice1 (
    .write_clk    (rx_clk),
    .write_enable (capture_valid),
    .write_addr   (write_pointer[LINE_INDEX_BITS-1:0]),
    .write_data   (capture_data[127:64]),
    .read_clk     (clk),
    .read_enable  (read_enable_q),
    .read_addr    (read_addr_q),
    .read_data    (line_pop_data[127:64])
  );

  ssc_ram_2clk u_slice2 (
    .write_clk    (rx_clk),
    .write_enable (capture_valid),
    .write_addr   (write_pointer[LINE_INDEX_BITS-1:0]),
    .write_data   (capture_data[191:128]),
    .read_clk     (clk),
    .read_enable  (read_enable_q),
    .read_addr    (read_addr_q),
    .read_data    (line_pop_data[191:128])
  );

  ssc_ram_2clk u_slice3 (
    .write_clk    (rx_clk),
    .write_enable (capture_valid),
    .write_addr   (write_pointer[LINE_INDEX_BITS-1:0]),
    .write_data   (capture_data[255:192]),
    .read_clk     (clk),
    .read_enable  (read_enable_q),
    .read_addr    (read_addr_q),
    .read_data    (line_pop_data[255:192])
  );

  // Take the raw receive reset through a core-domain synchronizer of its own.
  // It is two core edges from the pin, while the Gray pointer's jump to zero
  // is at least three receive edges and two core edges away, so the core side
  // is stopped before a torn pointer can reach it.
  logic rx_rst_core_n;

  ssc_reset_sync u_core_rx_reset (
    .clk        (clk),
    .rst_raw_n  (rx_rst_raw_n),
    .rst_sync_n (rx_rst_core_n)
  );

  assign rx_reset_core = !rx_rst_core_n;

  // synchronize the write pointer
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] write_pointer_sync;

  ssc_sync #(
    .WIDTH (POINTER_BITS)
  ) u_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_gray_to_binary
    assign write_pointer_sync[i] = ^write_gray_sync[POINTER_BITS-1:i];
  end

  // read pointer
  logic [POINTER_BITS-1:0] read_pointer;

  assign line_available = (write_pointer_sync != read_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (realign) begin
      read_pointer <= write_pointer_sync;
    end else if (line_pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // Count the read commands in the PHY transmit register. Neither count is cleared by a core reset,
  // so the difference is the number of lines that the PHY still owes for reads issued before it. A
  // receive reset clears both, and lines of older reads that arrive after it (up to 48 cycles after
  // their commands) make the difference negative until the next realignment, which discards them.
  logic [POINTER_BITS-1:0] command_pointer;
  logic [POINTER_BITS-1:0] owed_count;

  always_ff @(posedge clk) begin
    if (rx_reset_core) begin
      command_pointer <= '0;
    end else if (realign) begin
      command_pointer <= write_pointer_sync + POINTER_BITS'(read_command);
    end else if (read_command) begin
      command_pointer <= command_pointer + 1'b1;
    end
  end

  assign owed_count = command_pointer - write_pointer_sync;
  assign lines_owed = !owed_count[POINTER_BITS-1] && (owed_count != '0);

  // register the macro read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= line_pop;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= read_pointer[LINE_INDEX_BITS-1:0];
  end

  // check pops
  always @(posedge clk) begin
    if (rst_n && line_pop) begin
      assert (line_available && !realign);
    end
  end

endmodule
