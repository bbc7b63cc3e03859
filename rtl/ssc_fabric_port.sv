// Fabric port

module ssc_fabric_port
  import ssc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // fabric request
  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic                        req_write,
  input  logic [FABRIC_ADDR_BITS-1:0] req_addr,
  input  logic [FABRIC_TAG_BITS-1:0]  req_tag,
  input  logic [LINE_BITS-1:0]        req_data,

  // fabric response
  output logic                        rsp_valid,
  input  logic                        rsp_ready,
  output logic                        rsp_write,
  output logic                        rsp_error,
  output logic [FABRIC_TAG_BITS-1:0]  rsp_tag,
  output logic [LINE_BITS-1:0]        rsp_data,

  // oldest request toward the request crossbar
  output logic                        head_valid,
  output logic                        head_write,
  output logic [FABRIC_ADDR_BITS-1:0] head_addr,
  output logic [FABRIC_TAG_BITS-1:0]  head_tag,
  output logic [LINE_BITS-1:0]        head_data,
  input  logic                        head_pop,

  // responses from the response crossbar
  input  logic                        port_rsp_valid,
  input  logic                        port_rsp_write,
  input  logic                        port_rsp_error,
  input  logic [FABRIC_TAG_BITS-1:0]  port_rsp_tag,
  input  logic [LINE_BITS-1:0]        port_rsp_data,
  output logic                        port_rsp_credit
);

  // The response loop with the crossbar takes four cycles. The centre register is loaded at
  // edge 0, the output register at 1, the response leaves at 2, its credit is counted at 3
  // and the next grant lands at 4. The output register and a three-entry queue therefore
  // hold the four responses that the credits allow.
  localparam int RSP_QUEUE_DEPTH = PORT_RSP_BUFFER_DEPTH - 1;

  // request buffer control
  logic                        skid_valid;
  logic                        skid_write;
  logic [FABRIC_ADDR_BITS-1:0] skid_addr;
  logic [FABRIC_TAG_BITS-1:0]  skid_tag;
  logic [LINE_BITS-1:0]        skid_data;
  logic                        req_accept;
  logic                        head_load;
  logic                        skid_load;
  logic                        head_valid_next;
  logic                        skid_valid_next;

  assign req_accept = req_valid && req_ready;

  // refill the head from the skid entry on a pop, else from the pins
  assign head_load       = (head_pop && skid_valid) || (req_accept && (!head_valid || head_pop));
  assign skid_load       = req_accept && head_valid && !head_pop;
  assign head_valid_next = skid_valid || req_accept || (head_valid && !head_pop);
  assign skid_valid_next = skid_load || (skid_valid && !head_pop);

  // Ready is registered for the pin budget and looks only at the skid entry, which is where
  // a request lands while the head waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready  <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      req_ready  <= !skid_valid_next;
    end
  end

  // Select the head's source with skid_valid alone and keep head_pop off the 285-bit mux.
  // This holds because no request is accepted while the skid entry is full.
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_write <= skid_valid ? skid_write : req_write;
      head_addr  <= skid_valid ? skid_addr : req_addr;
      head_tag   <= skid_valid ? skid_tag : req_tag;
    end
    if (skid_load) begin
      skid_write <= req_write;
      skid_addr  <= req_addr;
      skid_tag   <= req_tag;
    end
  end

  // request data
  logic head_data_clk;
  logic skid_data_clk;

  ssc_clock_gate u_head_data_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_data_clk)
  );

  ssc_clock_gate u_skid_data_gate (
    .clk       (clk),
    .enable    (skid_load),
    .test_mode (test_mode),
    .gated_clk (skid_data_clk)
  );

  always_ff @(posedge head_data_clk) begin
    head_data <= skid_valid ? skid_data : req_data;
  end

  always_ff @(posedge skid_data_clk) begin
    skid_data <= req_data;
  end

  // response queue control
  logic [RSP_QUEUE_DEPTH-1:0] queue_valid;
  logic [RSP_QUEUE_DEPTH-1:0] queue_write_slot;
  logic [RSP_QUEUE_DEPTH-1:0] queue_read_slot;
  logic                       queue_empty;
  logic                       queue_push;
  logic                       queue_pop;
  logic                       rsp_leave;
  logic                       output_free;
  logic                       output_load;

  assign queue_empty = !(|(queue_valid & queue_read_slot));
  assign rsp_leave   = rsp_valid && rsp_ready;
  assign output_free = !rsp_valid || rsp_leave;
  assign output_load = output_free && (!queue_empty || port_rsp_valid);
  assign queue_pop   = output_free && !queue_empty;
  assign queue_push  = port_rsp_valid && !(output_free && queue_empty);

  // advance the one-hot slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid      <= '0;
      queue_write_slot <= RSP_QUEUE_DEPTH'(1);
      queue_read_slot  <= RSP_QUEUE_DEPTH'(1);
    end else begin
      queue_valid <= (queue_valid & ~({RSP_QUEUE_DEPTH{queue_pop}} & queue_read_slot))
                   | ({RSP_QUEUE_DEPTH{queue_push}} & queue_write_slot);
      if (queue_push) begin
        queue_write_slot <= {queue_write_slot[RSP_QUEUE_DEPTH-2:0], queue_write_slot[RSP_QUEUE_DEPTH-1]};
      end
      if (queue_pop) begin
        queue_read_slot <= {queue_read_slot[RSP_QUEUE_DEPTH-2:0], queue_read_slot[RSP_QUEUE_DEPTH-1]};
      end
    end
  end

  // response queue entries
  logic [RSP_QUEUE_DEPTH-1:0]                      queue_write;
  logic [RSP_QUEUE_DEPTH-1:0]                      queue_error;
  logic [RSP_QUEUE_DEPTH-1:0][FABRIC_TAG_BITS-1:0] queue_tag;
  logic [LINE_BITS-1:0]                            queue_data [RSP_QUEUE_DEPTH];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < RSP_QUEUE_DEPTH; slot++) begin
      if (queue_push && queue_write_slot[slot]) begin
        queue_write[slot] <= port_rsp_write;
        queue_error[slot] <= port_rsp_error;
        queue_tag[slot]   <= port_rsp_tag;
      end
    end
  end

  for (genvar slot = 0; slot < RSP_QUEUE_DEPTH; slot++) begin : g_queue_data
    logic                 slot_clk;
    logic [LINE_BITS-1:0] slot_data;

    ssc_clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_push && queue_write_slot[slot]),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= port_rsp_data;
    end

    assign queue_data[slot] = slot_data;
  end

  // select the oldest queued response
  logic                       queue_head_write;
  logic                       queue_head_error;
  logic [FABRIC_TAG_BITS-1:0] queue_head_tag;
  logic [LINE_BITS-1:0]       queue_head_data;

  always_comb begin
    queue_head_write = 1'b0;
    queue_head_error = 1'b0;
    queue_head_tag   = '0;
    queue_head_data  = '0;
    for (int slot = 0; slot < RSP_QUEUE_DEPTH; slot++) begin
      queue_head_write |= queue_read_slot[slot] && queue_write[slot];
      queue_head_error |= queue_read_slot[slot] && queue_error[slot];
      queue_head_tag   |= {FABRIC_TAG_BITS{queue_read_slot[slot]}} & queue_tag[slot];
      queue_head_data  |= {LINE_BITS{queue_read_slot[slot]}} & queue_data[slot];
    end
  end

  // response output register
  logic rsp_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid       <= 1'b0;
      port_rsp_credit <= 1'b0;
    end else begin
      rsp_valid       <= (rsp_valid && !rsp_ready) || !queue_empty || port_rsp_valid;
      port_rsp_credit <= rsp_leave;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_write <= 1'b0;
      rsp_error <= 1'b0;
      rsp_tag   <= '0;
    end else if (output_load) begin
      rsp_write <= queue_empty ? port_rsp_write : queue_head_write;
      rsp_error <= queue_empty ? port_rsp_error : queue_head_error;
      rsp_tag   <= queue_empty ? port_rsp_tag : queue_head_tag;
    end
  end

  ssc_clock_gate u_rsp_data_gate (
    .clk       (clk),
    .enable    (output_load),
    .test_mode (test_mode),
    .gated_clk (rsp_data_clk)
  );

  always_ff @(posedge rsp_data_clk) begin
    rsp_data <= queue_empty ? port_rsp_data : queue_head_data;
  end

  // check buffer bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(req_accept && skid_valid))
        else $error("fabric port request buffer overflow");
      assert (!(head_pop && !head_valid))
        else $error("fabric port popped while empty");
      assert (!(queue_push && |(queue_valid & queue_write_slot)))
        else $error("fabric port response queue overflow");
    end
  end

endmodule
