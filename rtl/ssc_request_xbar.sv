// Request crossbar

module ssc_request_xbar
  import ssc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_mode,

  // fabric port heads
  input  logic [CHANNEL_COUNT-1:0]                    head_valid,
  input  logic [CHANNEL_COUNT-1:0]                    head_write,
  input  logic [CHANNEL_COUNT-1:0][FABRIC_ADDR_BITS-1:0] head_addr,
  input  logic [CHANNEL_COUNT-1:0][FABRIC_TAG_BITS-1:0]  head_tag,
  input  logic [CHANNEL_COUNT-1:0][LINE_BITS-1:0]     head_data,
  output logic [CHANNEL_COUNT-1:0]                    head_pop,

  // partition requests
  output logic [CHANNEL_COUNT-1:0]                    ch_req_valid,
  output logic [CHANNEL_COUNT-1:0]                    ch_req_write,
  output logic [CHANNEL_COUNT-1:0][CHANNEL_ADDR_BITS-1:0] ch_req_addr,
  output logic [CHANNEL_COUNT-1:0][CHANNEL_TAG_BITS-1:0]  ch_req_tag,
  output logic [CHANNEL_COUNT-1:0][LINE_BITS-1:0]     ch_req_data,
  input  logic [CHANNEL_COUNT-1:0]                    ch_req_credit
);

  localparam int PORT_COUNT  = CHANNEL_COUNT;
  localparam int PORT_BITS   = CHANNEL_TAG_BITS - FABRIC_TAG_BITS;
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  // decode the channel of each head
  logic [CHANNEL_COUNT-1:0][PORT_COUNT-1:0] request;

  always_comb begin
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      for (int port = 0; port < PORT_COUNT; port++) begin
        request[channel][port] = head_valid[port] && (head_addr[port][1:0] == 2'(channel));
      end
    end
  end

  // register credit pulses at the spine side of the boundary
  logic [CHANNEL_COUNT-1:0] credit_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= ch_req_credit;
    end
  end

  logic [CHANNEL_COUNT-1:0][PORT_COUNT-1:0] grant;
  logic [CHANNEL_COUNT-1:0]                 granted;

  for (genvar channel = 0; channel < CHANNEL_COUNT; channel++) begin : g_channel
    logic [CREDIT_BITS-1:0] credit_count;
    logic [PORT_COUNT-1:0]  priority_mask;
    logic                   has_credit;
    logic [PORT_COUNT-1:0]  masked;
    logic [PORT_COUNT-1:0]  masked_first;
    logic [PORT_COUNT-1:0]  request_first;

    assign has_credit = credit_count != '0;

    // Give the ports above the last winner priority, so that a waiting head sees at most
    // PORT_COUNT-1 other grants of its channel.
    assign masked        = request[channel] & priority_mask;
    assign masked_first  = masked & (~masked + 1'b1);
    assign request_first = request[channel] & (~request[channel] + 1'b1);

    assign grant[channel]   = (|masked ? masked_first : request_first) & {PORT_COUNT{has_credit}};
    assign granted[channel] = |grant[channel];

    // count credits and move the priority past the winner
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count  <= '0;
        priority_mask <= '1;
      end else begin
        credit_count <= credit_count
                      + CREDIT_BITS'(credit_pulse[channel])
                      - CREDIT_BITS'(granted[channel]);
        if (granted[channel]) begin
          priority_mask <= ~(grant[channel] | (grant[channel] - 1'b1));
        end
      end
    end

    // check credit bounds
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(credit_pulse[channel] && !granted[channel] && credit_count == CREDIT_BITS'(QUEUE_DEPTH)))
          else $error("request credit overflow on channel %0d", channel);
        assert (!(granted[channel] && !has_credit))
          else $error("request credit underflow on channel %0d", channel);
      end
    end
  end

  // pop every granted head
  always_comb begin
    head_pop = '0;
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      head_pop |= grant[channel];
    end
  end

  // select the granted head for each channel
  logic [CHANNEL_COUNT-1:0]                        next_write;
  logic [CHANNEL_COUNT-1:0][CHANNEL_ADDR_BITS-1:0] next_addr;
  logic [CHANNEL_COUNT-1:0][CHANNEL_TAG_BITS-1:0]  next_tag;
  logic [CHANNEL_COUNT-1:0][LINE_BITS-1:0]         next_data;

  always_comb begin
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      next_write[channel] = 1'b0;
      next_addr[channel]  = '0;
      next_tag[channel]   = '0;
      next_data[channel]  = '0;
      for (int port = 0; port < PORT_COUNT; port++) begin
        next_write[channel] |= grant[channel][port] && head_write[port];
        next_addr[channel]  |= {CHANNEL_ADDR_BITS{grant[channel][port]}}
                             & head_addr[port][FABRIC_ADDR_BITS-1:FABRIC_ADDR_BITS-CHANNEL_ADDR_BITS];
        next_tag[channel]   |= {CHANNEL_TAG_BITS{grant[channel][port]}}
                             & {PORT_BITS'(port), head_tag[port]};
        next_data[channel]  |= {LINE_BITS{grant[channel][port]}} & head_data[port];
      end
    end
  end

  // partition request registers beside the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_req_valid <= '0;
    end else begin
      ch_req_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    ch_req_write <= next_write;
    ch_req_addr  <= next_addr;
    ch_req_tag   <= next_tag;
  end

  for (genvar channel = 0; channel < CHANNEL_COUNT; channel++) begin : g_data
    logic                 data_clk;
    logic [LINE_BITS-1:0] data_q;

    ssc_clock_gate u_gate (
      .clk       (clk),
      .enable    (granted[channel]),
      .test_mode (test_mode),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= next_data[channel];
    end

    assign ch_req_data[channel] = data_q;
  end

endmodule
