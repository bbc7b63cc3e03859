// Configuration ring hub

module ssc_ring_hub
  import ssc_pkg::*;
(
  // ring domain
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  // core domain
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [CHANNEL_COUNT-1:0]  channel_credit,

  // command and response ports
  input  logic                      ring_cmd_valid,
  output logic                      ring_cmd_ready,
  input  logic                      ring_cmd_write,
  input  logic [RING_HOP_BITS-1:0]  ring_cmd_node,
  input  logic [RING_ADDR_BITS-1:0] ring_cmd_addr,
  input  logic [RING_DATA_BITS-1:0] ring_cmd_data,
  output logic                      ring_rsp_valid,
  output logic                      ring_rsp_error,
  output logic [RING_DATA_BITS-1:0] ring_rsp_data,

  // ring segments
  output logic                      ring_out_valid,
  output logic                      ring_out_response,
  output logic [RING_HOP_BITS-1:0]  ring_out_hop,
  output logic                      ring_out_write,
  output logic                      ring_out_error,
  output logic [RING_ADDR_BITS-1:0] ring_out_addr,
  output logic [RING_DATA_BITS-1:0] ring_out_data,
  input  logic                      ring_in_valid,
  input  logic                      ring_in_response,
  input  logic [RING_HOP_BITS-1:0]  ring_in_hop,
  input  logic                      ring_in_write,
  input  logic                      ring_in_error,
  input  logic [RING_ADDR_BITS-1:0] ring_in_addr,
  input  logic [RING_DATA_BITS-1:0] ring_in_data
);

  localparam logic [RING_ADDR_BITS-1:0] ID_ADDR       = 8'h00;
  localparam logic [RING_ADDR_BITS-1:0] SCRATCH_ADDR  = 8'h01;
  localparam logic [RING_ADDR_BITS-1:0] TIMEOUT_ADDR  = 8'h02;
  localparam logic [RING_DATA_BITS-1:0] SPINE_ID      = 32'h5353_4301;
  localparam logic [7:0]                TIMEOUT_RESET = 8'd255;

  // After a time-out the hub stays busy and drops frames for 32 ring cycles,
  // more than twice the longest answer time of a node (13 cycles from launch
  // to the input register), so a late answer is not taken for the next
  // command's.
  localparam logic [7:0]                QUIET_LOAD    = 8'd31;

  // Raise the spine's core_ready once every channel's drain has passed, which its first request
  // credit after the core reset shows. A channel's drain lasts as long as its PHY owes lines.
  logic [CHANNEL_COUNT-1:0] channel_drained;
  logic                     core_ready;
  logic                     core_ready_ring;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_drained <= '0;
      core_ready      <= 1'b0;
    end else begin
      channel_drained <= channel_drained | channel_credit;
      core_ready      <= &channel_drained;
    end
  end

  // Keep this synchronizer out of the ring reset. It only follows a core
  // level, and a reset to 0 would hold ring_cmd_ready low for two more ring
  // cycles after every ring reset.
  ssc_sync #(
    .WIDTH (1)
  ) u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_ring)
  );

  // input frame register
  logic                      in_valid;
  logic                      in_response;
  logic                      in_error;
  logic [RING_DATA_BITS-1:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_response <= ring_in_response;
    in_error    <= ring_in_error;
    in_data     <= ring_in_data;
  end

  // command acceptance
  typedef enum logic [1:0] {
    IDLE,
    WAIT_ANSWER,
    QUIET
  } hub_state_t;

  hub_state_t state;
  hub_state_t state_next;

  logic       accept;
  logic       to_channel;
  logic       answer_in;
  logic [7:0] timer;
  logic       timed_out;

  assign accept     = ring_cmd_valid && ring_cmd_ready;
  assign to_channel = ring_cmd_node < RING_HOP_BITS'(CHANNEL_COUNT);
  assign answer_in  = state == WAIT_ANSWER && in_valid && in_response;
  assign timed_out  = state == WAIT_ANSWER && !answer_in && timer == '0;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept && to_channel) begin
          state_next = WAIT_ANSWER;
        end
      end
      WAIT_ANSWER: begin
        if (answer_in) begin
          state_next = IDLE;
        end else if (timed_out) begin
          state_next = QUIET;
        end
      end
      QUIET: begin
        if (timer == '0) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state          <= IDLE;
      ring_cmd_ready <= 1'b0;
    end else begin
      state          <= state_next;
      ring_cmd_ready <= state_next == IDLE && core_ready_ring;
    end
  end

  // spine registers
  logic [RING_DATA_BITS-1:0] scratch;
  logic [7:0]                ring_timeout;
  logic                      spine_write;

  assign spine_write = accept && ring_cmd_node == HUB_NODE && ring_cmd_write;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scratch      <= '0;
      ring_timeout <= TIMEOUT_RESET;
    end else if (spine_write) begin
      if (ring_cmd_addr == SCRATCH_ADDR) begin
        scratch <= ring_cmd_data;
      end
      if (ring_cmd_addr == TIMEOUT_ADDR) begin
        ring_timeout <= ring_cmd_data[7:0];
      end
    end
  end

  // answer time-out and quiet interval
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      timer <= ring_timeout;
    end else if (timed_out) begin
      timer <= QUIET_LOAD;
    end else if (timer != '0) begin
      timer <= timer - 1'b1;
    end
  end

  // command frame to the channels
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= accept && to_channel;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      ring_out_response <= 1'b0;
      ring_out_hop      <= ring_cmd_node;
      ring_out_write    <= ring_cmd_write;
      ring_out_error    <= 1'b0;
      ring_out_addr     <= ring_cmd_addr;
      ring_out_data     <= ring_cmd_data;
    end
  end

  // answers of the spine registers and of nodes that do not exist
  logic                      local_error;
  logic [RING_DATA_BITS-1:0] local_data;

  always_comb begin
    local_error = 1'b1;
    local_data  = '0;
    if (ring_cmd_node == HUB_NODE) begin
      case (ring_cmd_addr)
        ID_ADDR: begin
          local_error = ring_cmd_write;
          local_data  = SPINE_ID;
        end
        SCRATCH_ADDR: begin
          local_error = 1'b0;
          local_data  = scratch;
        end
        TIMEOUT_ADDR: begin
          local_error = 1'b0;
          local_data  = RING_DATA_BITS'(ring_timeout);
        end
        default: begin
        end
      endcase
    end
    if (ring_cmd_write || local_error) begin
      local_data = '0;
    end
  end

  // response port
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_rsp_valid <= 1'b0;
      ring_rsp_error <= 1'b0;
    end else begin
      ring_rsp_valid <= (accept && !to_channel) || answer_in || timed_out;
      if (accept) begin
        ring_rsp_error <= local_error;
      end else if (answer_in) begin
        ring_rsp_error <= in_error;
      end else if (timed_out) begin
        ring_rsp_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_rsp_data <= '0;
    end else if (accept) begin
      ring_rsp_data <= local_data;
    end else if (answer_in) begin
      ring_rsp_data <= in_data;
    end else if (timed_out) begin
      ring_rsp_data <= '0;
    end
  end

endmodule
