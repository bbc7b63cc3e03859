// Single-clock line memory

module ssc_ram_1r1w
  import ssc_pkg::*;
(
  input  logic                       clk,
  input  logic                       write_enable,
  input  logic [LINE_INDEX_BITS-1:0] write_addr,
  input  logic [63:0]                write_data,
  input  logic                       read_enable,
  input  logic [LINE_INDEX_BITS-1:0] read_addr,
  output logic [63:0]                read_data
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
