// Write-data queue

module ssc_write_queue
  import ssc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // line write from the ingress
  input  logic                       line_write,
  input  logic [LINE_BITS-1:0]       line_write_data,
  output logic [LINE_INDEX_BITS-1:0] free_line,

  // line read from the formatter
  input  logic                       line_read,
  input  logic [LINE_INDEX_BITS-1:0] line_read_index,
  output logic [LINE_BITS-1:0]       line_read_data
);

  // line storage
  ssc_ram_1r1w u_slice0 (
    .clk          (clk),
    .write_enable (line_write),
    .write_addr   (free_line),
    .write_data   (line_write_data[63:0]),
    .read_enable  (line_read),
    .read_addr    (line_read_index),
    .read_data    (line_read_data[63:0])
  );

  ssc_ram_1r1w u_slice1 (
    .clk          (clk),
    .write_enable (line_write),
    .write_addr   (free_line),
    .write_data   (line_write_data[127:64]),
    .read_enable  (line_read),
    .read_addr    (line_read_index),
    .read_data    (line_read_data[127:64])
  );

  ssc_ram_1r1w u_slice2 (
    .clk          (clk),
    .write_enable (line_write),
    .write_addr   (free_line),
    .write_data   (line_write_data[191:128]),
    .read_enable  (line_read),
    .read_addr    (line_read_index),
    .read_data    (line_read_data[191:128])
  );

  ssc_ram_1r1w u_slice3 (
    .clk          (clk),
    .write_enable (line_write),
    .write_addr   (free_line),
    .write_data   (line_write_data[255:192]),
    .read_enable  (line_read),
    .read_addr    (line_read_index),
    .read_data    (line_read_data[255:192])
  );

  // free mask, one bit per line
  logic [LINE_COUNT-1:0] free_mask;
  logic [LINE_COUNT-1:0] take_mask;
  logic [LINE_COUNT-1:0] return_mask;

  // pick the lowest free line
  always_comb begin
    free_line = '0;
    for (int line = LINE_COUNT - 1; line >= 0; line--) begin
      if (free_mask[line]) begin
        free_line = LINE_INDEX_BITS'(line);
      end
    end
  end

  assign take_mask   = line_write ? (LINE_COUNT'(1) << free_line) : '0;
  assign return_mask = line_read ? (LINE_COUNT'(1) << line_read_index) : '0;

  // take on a line write, return on a line read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_mask <= '1;
    end else begin
      free_mask <= (free_mask & ~take_mask) | return_mask;
    end
  end

  // check occupancy
  always @(posedge clk) begin
    if (rst_n && line_write) begin
      assert (free_mask != '0);
    end
    if (rst_n && line_read) begin
      assert (!free_mask[line_read_index]);
    end
  end

endmodule
