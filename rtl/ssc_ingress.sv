// Channel ingress

module ssc_ingress
  import ssc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // requests from the spine
  input  logic                         req_valid,
  input  logic                         req_write,
  input  logic [CHANNEL_ADDR_BITS-1:0] req_addr,
  input  logic [CHANNEL_TAG_BITS-1:0]  req_tag,
  input  logic [LINE_BITS-1:0]         req_data,
  output logic                         req_credit,

  // credit sources
  input  logic                         core_ready,
  input  logic                         entry_freed,

  // write-data line
  input  logic [LINE_INDEX_BITS-1:0]   free_line,
  output logic                         line_write,
  output logic [LINE_BITS-1:0]         line_write_data,

  // allocation to the scheduler
  output logic                         alloc_valid,
  output logic                         alloc_write,
  output logic                         alloc_error,
  output logic [BANK_ID_BITS-1:0]      alloc_bank,
  output logic [ROW_BITS-1:0]          alloc_row,
  output logic [CHANNEL_TAG_BITS-1:0]  alloc_tag,
  output logic [LINE_INDEX_BITS-1:0]   alloc_line
);

  localparam int OWED_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                         valid_q;
  logic                         write_q;
  logic [CHANNEL_ADDR_BITS-1:0] addr_q;
  logic [CHANNEL_TAG_BITS-1:0]  tag_q;
  logic [LINE_BITS-1:0]         data_q;
  logic                         data_clk;

  // register request at the spine edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= req_write;
    addr_q  <= req_addr;
    tag_q   <= req_tag;
  end

  ssc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (req_valid),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= req_data;
  end

  // decode the allocation
  assign alloc_valid = valid_q;
  assign alloc_write = write_q;
  assign alloc_bank  = addr_q[BANK_ID_BITS-1:0];
  assign alloc_row   = addr_q[CHANNEL_ADDR_BITS-1:BANK_ID_BITS];
  assign alloc_tag   = tag_q;
  assign alloc_error = (alloc_row == TRAIN_ROW);
  assign alloc_line  = free_line;

  // write data goes to the head line of the free list
  assign line_write      = valid_q && write_q && !alloc_error;
  assign line_write_data = data_q;

  // owed request credits
  logic                 ready_q;
  logic                 ready_rise;
  logic                 credit_due;
  logic [OWED_BITS-1:0] owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= core_ready;
    end
  end

  assign ready_rise = core_ready && !ready_q;

  // Send a freed entry's credit in the cycle it arrives rather than after it
  // is counted, to keep the request credit loop at seven cycles.
  assign credit_due = (owed != '0) || entry_freed || ready_rise;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed       <= '0;
      req_credit <= 1'b0;
    end else begin
      owed       <= owed
                  + OWED_BITS'(entry_freed)
                  + (ready_rise ? OWED_BITS'(QUEUE_DEPTH) : '0)
                  - OWED_BITS'(credit_due);
      req_credit <= credit_due;
    end
  end

  // check that no entry is freed before the initial grant
  always @(posedge clk) begin
    if (rst_n && ready_rise) begin
      assert (owed == '0 && !entry_freed);
    end
  end

endmodule
