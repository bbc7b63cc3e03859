// Reset synchronizer

module ssc_reset_sync
  import ssc_pkg::*;
(
  input  logic clk,
  input  logic rst_raw_n,
  output logic rst_sync_n
);

  logic meta_q;

  // The raw reset is sampled as data, so both assertion and release reach the
  // domain two edges late and the flops need no reset of their own.
  always_ff @(posedge clk) begin
    meta_q     <= rst_raw_n;
    rst_sync_n <= meta_q;
  end

endmodule
