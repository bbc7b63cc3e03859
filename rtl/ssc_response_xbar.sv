// Response crossbar

module ssc_response_xbar
  import ssc_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          test_mode,

  // partition responses
  input  logic [CHANNEL_COUNT-1:0]                      ch_rsp_valid,
  input  logic [CHANNEL_COUNT-1:0]                      ch_rsp_write,
  input  logic [CHANNEL_COUNT-1:0]                      ch_rsp_error,
  input  logic [CHANNEL_COUNT-1:0][CHANNEL_TAG_BITS-1:0] ch_rsp_tag,
  input  logic [CHANNEL_COUNT-1:0][LINE_BITS-1:0]       ch_rsp_data,
  output logic [CHANNEL_COUNT-1:0]                      ch_rsp_credit,

  // responses toward the fabric ports
  output logic [CHANNEL_COUNT-1:0]                      port_rsp_valid,
  output logic [CHANNEL_COUNT-1:0]                      port_rsp_write,
  output logic [CHANNEL_COUNT-1:0]                      port_rsp_error,
  output logic [CHANNEL_COUNT-1:0][FABRIC_TAG_BITS-1:0] port_rsp_tag,
  output logic [CHANNEL_COUNT-1:0][LINE_BITS-1:0]       port_rsp_data,
  input  logic [CHANNEL_COUNT-1:0]                      port_rsp_credit
);

  localparam int PORT_COUNT = CHANNEL_COUNT;
  localparam int PORT_BITS  = CHANNEL_TAG_BITS - FABRIC_TAG_BITS;

  // Count the port's credit pulse without registering it again, so that the port's loop
  // stays at four cycles and four response entries.
  localparam int PORT_CREDIT_BITS      = $clog2(PORT_RSP_BUFFER_DEPTH + 1);

  // channel buffer heads
  logic [CHANNEL_COUNT-1:0]                       buffer_pop;
  logic [CHANNEL_COUNT-1:0]                       buffer_head_valid;
  logic [CHANNEL_COUNT-1:0]                       buffer_head_write;
  logic [CHANNEL_COUNT-1:0]                       buffer_head_error;
  logic [CHANNEL_COUNT-1:0][CHANNEL_TAG_BITS-1:0] buffer_head_tag;
  logic [CHANNEL_COUNT-1:0][LINE_BITS-1:0]        buffer_head_data;

  // The buffer entries are the spine-side boundary registers, written straight from the
  // partition pins. The channel sends only against its RSP_BUFFER_DEPTH credits.
  for (genvar channel = 0; channel < CHANNEL_COUNT; channel++) begin : g_buffer
    logic [RSP_BUFFER_DEPTH-1:0]                       slot_valid;
    logic [RSP_BUFFER_DEPTH-1:0]                       write_slot;
    logic [RSP_BUFFER_DEPTH-1:0]                       read_slot;
    logic [RSP_BUFFER_DEPTH-1:0]                       slot_write;
    logic [RSP_BUFFER_DEPTH-1:0]                       slot_error;
    logic [RSP_BUFFER_DEPTH-1:0][CHANNEL_TAG_BITS-1:0] slot_tag;
    logic [LINE_BITS-1:0]                              slot_data [RSP_BUFFER_DEPTH];
    logic [RSP_BUFFER_DEPTH-1:0]                       slot_open;
    logic                                              push;

    assign push = ch_rsp_valid[channel];

    // The free slot at the write pointer loads the partition's response fields on every cycle, so
    // that a response is held on the cycle that its valid arrives. Its enables come from registers
    // alone, and the partition's valid pin reaches only the two pointers.
    assign slot_open = write_slot & ~slot_valid;

    // advance the one-hot slot pointers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid <= '0;
        write_slot <= RSP_BUFFER_DEPTH'(1);
        read_slot  <= RSP_BUFFER_DEPTH'(1);
      end else begin
        slot_valid <= (slot_valid & ~({RSP_BUFFER_DEPTH{buffer_pop[channel]}} & read_slot))
                    | ({RSP_BUFFER_DEPTH{push}} & write_slot);
        if (push) begin
          write_slot <= {write_slot[RSP_BUFFER_DEPTH-2:0], write_slot[RSP_BUFFER_DEPTH-1]};
        end
        if (buffer_pop[channel]) begin
          read_slot <= {read_slot[RSP_BUFFER_DEPTH-2:0], read_slot[RSP_BUFFER_DEPTH-1]};
        end
      end
    end

    // store the response fields
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < RSP_BUFFER_DEPTH; slot++) begin
        if (slot_open[slot]) begin
          slot_write[slot] <= ch_rsp_write[channel];
          slot_error[slot] <= ch_rsp_error[channel];
          slot_tag[slot]   <= ch_rsp_tag[channel];
        end
      end
    end

    for (genvar slot = 0; slot < RSP_BUFFER_DEPTH; slot++) begin : g_slot
      logic                 slot_clk;
      logic [LINE_BITS-1:0] data_q;

      ssc_clock_gate u_gate (
        .clk       (clk),
        .enable    (slot_open[slot]),
        .test_mode (test_mode),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data_q <= ch_rsp_data[channel];
      end

      assign slot_data[slot] = data_q;
    end

    // select the oldest entry
    always_comb begin
      buffer_head_valid[channel] = |(slot_valid & read_slot);
      buffer_head_write[channel] = |(slot_write & read_slot);
      buffer_head_error[channel] = |(slot_error & read_slot);
      buffer_head_tag[channel]   = '0;
      buffer_head_data[channel]  = '0;
      for (int slot = 0; slot < RSP_BUFFER_DEPTH; slot++) begin
        buffer_head_tag[channel]  |= {CHANNEL_TAG_BITS{read_slot[slot]}} & slot_tag[slot];
        buffer_head_data[channel] |= {LINE_BITS{read_slot[slot]}} & slot_data[slot];
      end
    end

    // check the channel's credit bound
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(push && |(slot_valid & write_slot)))
          else $error("response buffer overflow on channel %0d", channel);
        assert (!(buffer_pop[channel] && !buffer_head_valid[channel]))
          else $error("response buffer popped while empty on channel %0d", channel);
      end
    end
  end

  // decode the port of each buffer head
  logic [PORT_COUNT-1:0][CHANNEL_COUNT-1:0] request;

  always_comb begin
    for (int port = 0; port < PORT_COUNT; port++) begin
      for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
        request[port][channel] = buffer_head_valid[channel]
                              && (buffer_head_tag[channel][CHANNEL_TAG_BITS-1 -: PORT_BITS] == PORT_BITS'(port));
      end
    end
  end

  logic [PORT_COUNT-1:0][CHANNEL_COUNT-1:0] grant;
  logic [PORT_COUNT-1:0]                    granted;

  for (genvar port = 0; port < PORT_COUNT; port++) begin : g_port
    logic [PORT_CREDIT_BITS-1:0] credit_count;
    logic [CHANNEL_COUNT-1:0]    priority_mask;
    logic                        has_credit;
    logic [CHANNEL_COUNT-1:0]    masked;
    logic [CHANNEL_COUNT-1:0]    masked_first;
    logic [CHANNEL_COUNT-1:0]    request_first;

    assign has_credit = credit_count != '0;

    // round robin over the channels, starting above the last winner
    assign masked        = request[port] & priority_mask;
    assign masked_first  = masked & (~masked + 1'b1);
    assign request_first = request[port] & (~request[port] + 1'b1);

    assign grant[port]   = (|masked ? masked_first : request_first) & {CHANNEL_COUNT{has_credit}};
    assign granted[port] = |grant[port];

    // count port credits and move the priority past the winner
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count  <= PORT_CREDIT_BITS'(PORT_RSP_BUFFER_DEPTH);
        priority_mask <= '1;
      end else begin
        credit_count <= credit_count
                      + PORT_CREDIT_BITS'(port_rsp_credit[port])
                      - PORT_CREDIT_BITS'(granted[port]);
        if (granted[port]) begin
          priority_mask <= ~(grant[port] | (grant[port] - 1'b1));
        end
      end
    end

    // check port credit bounds
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(port_rsp_credit[port] && !granted[port]
                  && credit_count == PORT_CREDIT_BITS'(PORT_RSP_BUFFER_DEPTH)))
          else $error("response credit overflow on port %0d", port);
        assert (!(granted[port] && !has_credit))
          else $error("response credit underflow on port %0d", port);
      end
    end
  end

  // pop every granted buffer head
  always_comb begin
    buffer_pop = '0;
    for (int port = 0; port < PORT_COUNT; port++) begin
      buffer_pop |= grant[port];
    end
  end

  // select the granted head for each port
  logic [PORT_COUNT-1:0]                      next_write;
  logic [PORT_COUNT-1:0]                      next_error;
  logic [PORT_COUNT-1:0][FABRIC_TAG_BITS-1:0] next_tag;
  logic [PORT_COUNT-1:0][LINE_BITS-1:0]       next_data;

  always_comb begin
    for (int port = 0; port < PORT_COUNT; port++) begin
      next_write[port] = 1'b0;
      next_error[port] = 1'b0;
      next_tag[port]   = '0;
      next_data[port]  = '0;
      for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
        next_write[port] |= grant[port][channel] && buffer_head_write[channel];
        next_error[port] |= grant[port][channel] && buffer_head_error[channel];
        next_tag[port]   |= {FABRIC_TAG_BITS{grant[port][channel]}}
                          & buffer_head_tag[channel][FABRIC_TAG_BITS-1:0];
        next_data[port]  |= {LINE_BITS{grant[port][channel]}} & buffer_head_data[channel];
      end
    end
  end

  // centre registers and credit pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_rsp_valid <= '0;
      ch_rsp_credit  <= '0;
    end else begin
      port_rsp_valid <= granted;
      ch_rsp_credit  <= buffer_pop;
    end
  end

  always_ff @(posedge clk) begin
    port_rsp_write <= next_write;
    port_rsp_error <= next_error;
    port_rsp_tag   <= next_tag;
  end

  for (genvar port = 0; port < PORT_COUNT; port++) begin : g_centre_data
    logic                 data_clk;
    logic [LINE_BITS-1:0] data_q;

    ssc_clock_gate u_gate (
      .clk       (clk),
      .enable    (granted[port]),
      .test_mode (test_mode),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= next_data[port];
    end

    assign port_rsp_data[port] = data_q;
  end

endmodule
