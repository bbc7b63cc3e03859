// Configuration ring node

module ssc_ring_node
  import ssc_pkg::*;
(
  // ring domain
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      ring_in_valid,
  input  logic                      ring_in_response,
  input  logic [RING_HOP_BITS-1:0]  ring_in_hop,
  input  logic                      ring_in_write,
  input  logic                      ring_in_error,
  input  logic [RING_ADDR_BITS-1:0] ring_in_addr,
  input  logic [RING_DATA_BITS-1:0] ring_in_data,
  output logic                      ring_out_valid,
  output logic                      ring_out_response,
  output logic [RING_HOP_BITS-1:0]  ring_out_hop,
  output logic                      ring_out_write,
  output logic                      ring_out_error,
  output logic [RING_ADDR_BITS-1:0] ring_out_addr,
  output logic [RING_DATA_BITS-1:0] ring_out_data,

  // core domain
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      core_ready,
  output logic [7:0]                cfg_settle,
  output logic [3:0]                cfg_lines,
  output logic [31:0]               cfg_seed,
  output logic                      train_start,
  input  logic                      trained,
  input  logic                      train_busy,
  input  logic                      train_failed,
  input  logic [LANE_BITS:0]        train_fail_count,
  input  logic                      rx_stopped,
  output logic [LANE_BITS-1:0]      lane_select,
  input  logic [3*CODE_BITS:0]      lane_info
);

  localparam logic [RING_ADDR_BITS-1:0] CONTROL_ADDR    = 8'h00;
  localparam logic [RING_ADDR_BITS-1:0] STATUS_ADDR     = 8'h01;
  localparam logic [RING_ADDR_BITS-1:0] SETTLE_ADDR     = 8'h02;
  localparam logic [RING_ADDR_BITS-1:0] LINES_ADDR      = 8'h03;
  localparam logic [RING_ADDR_BITS-1:0] SEED_ADDR       = 8'h04;
  localparam logic [RING_ADDR_BITS-1:0] FAIL_COUNT_ADDR = 8'h05;
  localparam logic [7:0]                SETTLE_RESET    = 8'd16;
  localparam logic [3:0]                LINES_RESET     = 4'd4;
  localparam logic [31:0]               SEED_RESET      = 32'd1;
  localparam int                        FETCH_BITS      = 3 * CODE_BITS + 1;
  localparam int                        BUSY_TAIL_BITS  = 4;

  // input frame register
  logic                      in_valid;
  logic                      in_response;
  logic [RING_HOP_BITS-1:0]  in_hop;
  logic                      in_write;
  logic                      in_error;
  logic [RING_ADDR_BITS-1:0] in_addr;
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
    in_hop      <= ring_in_hop;
    in_write    <= ring_in_write;
    in_error    <= ring_in_error;
    in_addr     <= ring_in_addr;
    in_data     <= ring_in_data;
  end

  // status levels from the core
  logic [4:0] status_core;
  logic [4:0] status_ring;
  logic       busy_status;
  logic       core_ready_ring;

  ssc_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_core),
    .q     (status_ring)
  );

  assign status_core     = {core_ready, rx_stopped, train_failed, busy_status, trained};
  assign core_ready_ring = status_ring[4];

  // handshake state on the ring side
  logic request;
  logic acknowledge;
  logic acknowledge_ring;
  logic answer_owed;
  logic answer_fetch;

  ssc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  // decode a command for this node
  logic mine;
  logic lane_addr;
  logic needs_core;
  logic local_ok;
  logic handshake_start;
  logic handshake_end;
  logic handshake_answer;

  assign mine      = in_valid && !in_response && in_hop == '0;
  assign lane_addr = in_addr[RING_ADDR_BITS-1];

  always_comb begin
    needs_core = 1'b0;
    local_ok   = 1'b0;
    if (lane_addr) begin
      needs_core = !in_write;
    end else begin
      case (in_addr)
        CONTROL_ADDR: begin
          needs_core = in_write && in_data[1:0] != 2'b00;
          local_ok   = !needs_core;
        end
        STATUS_ADDR: begin
          local_ok = !in_write;
        end
        SETTLE_ADDR, LINES_ADDR, SEED_ADDR: begin
          local_ok = 1'b1;
        end
        FAIL_COUNT_ADDR: begin
          needs_core = !in_write;
        end
        default: begin
        end
      endcase
    end
  end

  // A command that needs the core while the core is not ready, or while an
  // earlier handshake is still open, is answered with an error at once.
  assign handshake_start  = mine && needs_core && core_ready_ring && !request && !acknowledge_ring;
  assign handshake_end    = request && (acknowledge_ring || !core_ready_ring);
  assign handshake_answer = answer_owed && handshake_end && !in_valid;

  // configuration registers
  logic [7:0]  train_settle;
  logic [3:0]  train_lines;
  logic [31:0] train_seed;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      train_settle <= SETTLE_RESET;
      train_lines  <= LINES_RESET;
      train_seed   <= SEED_RESET;
    end else if (mine && in_write) begin
      if (in_addr == SETTLE_ADDR) begin
        train_settle <= in_data[7:0];
      end
      if (in_addr == LINES_ADDR) begin
        train_lines <= in_data[3:0];
      end
      if (in_addr == SEED_ADDR) begin
        train_seed <= in_data;
      end
    end
  end

  // read data of local registers
  logic [RING_DATA_BITS-1:0] local_data;

  always_comb begin
    local_data = '0;
    if (!in_write) begin
      case (in_addr)
        STATUS_ADDR: local_data = RING_DATA_BITS'(status_ring);
        SETTLE_ADDR: local_data = RING_DATA_BITS'(train_settle);
        LINES_ADDR:  local_data = RING_DATA_BITS'(train_lines);
        SEED_ADDR:   local_data = train_seed;
        default:     local_data = '0;
      endcase
    end
  end

  // Held request data. These registers have no reset and change only while
  // the handshake is idle, so the core always samples them stable.
  logic                 hold_update;
  logic                 hold_train;
  logic                 hold_lane_fetch;
  logic [LANE_BITS-1:0] hold_lane;
  logic [7:0]           hold_settle;
  logic [3:0]           hold_lines;
  logic [31:0]          hold_seed;

  always_ff @(posedge ring_clk) begin
    if (handshake_start) begin
      hold_update     <= in_write && in_data[0];
      hold_train      <= in_write && in_data[1];
      hold_lane_fetch <= lane_addr;
      hold_lane       <= in_addr[LANE_BITS-1:0];
      hold_settle     <= train_settle;
      hold_lines      <= train_lines;
      hold_seed       <= train_seed;
    end
  end

  // Raise the request, and drop it on the acknowledge or when the core
  // leaves the ready state.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (handshake_start) begin
      request <= 1'b1;
    end else if (handshake_end) begin
      request <= 1'b0;
    end
  end

  // A frame that arrives while an answer is owed means the hub has timed
  // the command out, so the answer is dropped and the ring stays free.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      answer_owed <= 1'b0;
    end else if (handshake_start) begin
      answer_owed <= 1'b1;
    end else if (in_valid || handshake_end) begin
      answer_owed <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (handshake_start) begin
      answer_fetch <= !in_write;
    end
  end

  // output frame register
  logic [FETCH_BITS-1:0]     fetch_data;
  logic [RING_DATA_BITS-1:0] core_answer_data;

  assign core_answer_data = (answer_fetch && acknowledge_ring) ? RING_DATA_BITS'(fetch_data) : '0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (in_valid && !handshake_start) || handshake_answer;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_hop   <= in_hop - RING_HOP_BITS'(!in_response);
    ring_out_write <= in_write;
    ring_out_addr  <= in_addr;
    if (mine) begin
      ring_out_response <= 1'b1;
      ring_out_error    <= !local_ok;
      ring_out_data     <= local_data;
    end else if (in_valid) begin
      ring_out_response <= in_response;
      ring_out_error    <= in_error;
      ring_out_data     <= in_data;
    end else begin
      ring_out_response <= 1'b1;
      ring_out_error    <= !acknowledge_ring;
      ring_out_data     <= core_answer_data;
    end
  end

  // core side of the handshake
  logic       request_core;
  logic       request_seen;
  logic       action;
  logic [3:0] action_stage;
  logic       action_done;

  ssc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  // The previous-request register resets to 1, so a request that is
  // already high after reset is never taken. Actions also wait for
  // core_ready, because the ring side answers with an error while it is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_core;
    end
  end

  assign action = request_core && !request_seen && core_ready;

  // Acknowledge four cycles after the action, once lane_info follows the
  // new lane_select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_stage <= '0;
    end else begin
      action_stage <= {action_stage[2:0], action};
    end
  end

  assign action_done = action_stage[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= (acknowledge || action_done) && request_core;
    end
  end

  always_ff @(posedge clk) begin
    if (action_done) begin
      fetch_data <= hold_lane_fetch ? lane_info : FETCH_BITS'(train_fail_count);
    end
  end

  // core copy of the training configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_settle <= SETTLE_RESET;
      cfg_lines  <= LINES_RESET;
      cfg_seed   <= SEED_RESET;
    end else if (action && hold_update) begin
      cfg_settle <= hold_settle;
      cfg_lines  <= hold_lines;
      cfg_seed   <= hold_seed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_start <= 1'b0;
    end else begin
      train_start <= action && hold_train;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_select <= '0;
    end else if (action && hold_lane_fetch) begin
      lane_select <= hold_lane;
    end
  end

  // Keep the busy status high for 15 core cycles after a run ends, so a
  // status read that sees busy low also sees the final trained and failed
  // bits through their own synchronizers.
  logic [BUSY_TAIL_BITS-1:0] busy_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_tail   <= '0;
      busy_status <= 1'b0;
    end else begin
      busy_status <= train_busy || busy_tail != '0;
      if (train_busy) begin
        busy_tail <= '1;
      end else if (busy_tail != '0) begin
        busy_tail <= busy_tail - 1'b1;
      end
    end
  end

endmodule
