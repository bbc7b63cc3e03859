// Clock gate

module ssc_clock_gate
  import ssc_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
