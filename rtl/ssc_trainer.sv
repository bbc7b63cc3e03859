// Training engine

module ssc_trainer
  import ssc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // configuration from the ring node
  input  logic [7:0]              cfg_settle,
  input  logic [3:0]              cfg_lines,
  input  logic [31:0]             cfg_seed,
  input  logic                    train_start,

  // channel state
  input  logic                    scheduler_idle,
  input  logic                    formatter_empty,
  output logic                    train_hold,

  // training commands
  output logic                    train_cmd_valid,
  output logic                    train_cmd_write,
  output logic [BANK_ID_BITS-1:0] train_cmd_bank,
  input  logic                    train_cmd_taken,

  // pattern write data
  input  logic                    train_data_take,
  output logic [LINE_BITS-1:0]    train_wr_data,

  // read-back
  input  logic                    train_rd_valid,
  input  logic                    train_rd_error,
  input  logic [LINE_BITS-1:0]    train_rd_data,

  // sideband
  output logic                    train_sb_valid,
  output logic                    train_sb_broadcast,
  output logic [LANE_BITS-1:0]    train_sb_lane,
  output logic [CODE_BITS-1:0]    train_sb_code,

  // results
  output logic                    trained,
  output logic                    train_busy,
  output logic                    train_failed,
  output logic [LANE_BITS:0]      train_fail_count,
  input  logic [LANE_BITS-1:0]    lane_select,
  output logic [3*CODE_BITS:0]    lane_info
);

  localparam int LINE_INDEX_WIDTH = 3;
  localparam int WORD_BITS = 32;
  localparam int WORD_COUNT = LINE_BITS / WORD_BITS;
  localparam int WORD_ROTATE = 5;
  localparam logic [WORD_BITS-1:0] PRBS_TAPS = 32'h8020_0003;

  // x^32 + x^22 + x^2 + x + 1, Galois form, one word of output per call
  function automatic logic [WORD_BITS-1:0] prbs_advance(input logic [WORD_BITS-1:0] value);
    logic [WORD_BITS-1:0] next;
    next = value;
    for (int step = 0; step < WORD_BITS; step++) begin
      next = next[0] ? ((next >> 1) ^ PRBS_TAPS) : (next >> 1);
    end
    return next;
  endfunction

  // Spread one word over the line. Each 32-bit slice is the word rotated by
  // five bits per slice and inverted in odd slices, so neighbouring lanes of
  // different slices carry different bits.
  function automatic logic [LINE_BITS-1:0] pattern_expand(input logic [WORD_BITS-1:0] word);
    logic [LINE_BITS-1:0]   line;
    logic [2*WORD_BITS-1:0] doubled;
    logic [WORD_BITS-1:0]   slice;
    int                     rotation;
    doubled = {word, word};
    for (int index = 0; index < WORD_COUNT; index++) begin
      rotation = (WORD_ROTATE * index) % WORD_BITS;
      slice = doubled[WORD_BITS-rotation +: WORD_BITS];
      line[WORD_BITS*index +: WORD_BITS] = (index % 2 == 1) ? ~slice : slice;
    end
    return line;
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    WAIT_QUIET,
    WRITE,
    WAIT_WRITTEN,
    BROADCAST,
    SETTLE,
    READ,
    UPDATE,
    CENTRE,
    FINAL_SETTLE
  } train_state_t;

  train_state_t state;

  logic                        start_run;
  logic                        write_begin;
  logic                        read_begin;
  logic                        read_result;
  logic                        read_failed;
  logic                        last_command;
  logic                        last_result;
  logic                        last_code;
  logic                        last_lane;
  logic                        finish;

  logic [LINE_INDEX_WIDTH-1:0] line_last;
  logic [LINE_INDEX_WIDTH-1:0] command_index;
  logic [LINE_INDEX_WIDTH-1:0] result_index;
  logic [7:0]                  settle_count;
  logic [CODE_BITS-1:0]        code;
  logic [LANE_BITS:0]          centre_lane;

  assign start_run    = state == IDLE && train_start;
  assign write_begin  = state == WAIT_QUIET && scheduler_idle && formatter_empty;
  assign read_begin   = state == SETTLE && settle_count == '0;
  assign read_result  = state == READ && train_rd_valid && !train_rd_error;
  assign read_failed  = state == READ && train_rd_valid && train_rd_error;
  assign last_command = train_cmd_taken && command_index == line_last;
  assign last_result  = read_result && result_index == line_last;
  assign last_code    = code == CODE_BITS'(CODE_COUNT - 1);
  assign finish       = state == FINAL_SETTLE && settle_count == '0;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (train_start) begin
            state <= WAIT_QUIET;
          end
        end
        WAIT_QUIET: begin
          if (write_begin) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (last_command) begin
            state <= WAIT_WRITTEN;
          end
        end
        WAIT_WRITTEN: begin
          if (scheduler_idle) begin
            state <= BROADCAST;
          end
        end
        BROADCAST: begin
          state <= SETTLE;
        end
        SETTLE: begin
          if (read_begin) begin
            state <= READ;
          end
        end
        READ: begin
          if (read_failed) begin
            state <= IDLE;
          end else if (last_result) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          if (last_code) begin
            state <= CENTRE;
          end else begin
            state <= BROADCAST;
          end
        end
        CENTRE: begin
          if (last_lane) begin
            state <= FINAL_SETTLE;
          end
        end
        FINAL_SETTLE: begin
          if (finish) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // run status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_busy   <= 1'b0;
      trained      <= 1'b0;
      train_failed <= 1'b0;
    end else if (start_run) begin
      train_busy   <= 1'b1;
      trained      <= 1'b0;
      train_failed <= 1'b0;
    end else if (read_failed) begin
      train_busy   <= 1'b0;
      train_failed <= 1'b1;
    end else if (finish) begin
      train_busy   <= 1'b0;
      trained      <= train_fail_count == '0;
      train_failed <= train_fail_count != '0;
    end
  end

  assign train_hold = train_busy;

  // Clamp the line count when the run starts. The node can update the
  // configuration during a run, and a changed count would leave reads uncounted.
  always_ff @(posedge clk) begin
    if (start_run) begin
      if (cfg_lines == '0) begin
        line_last <= '0;
      end else if (cfg_lines > 4'd8) begin
        line_last <= '1;
      end else begin
        line_last <= LINE_INDEX_WIDTH'(cfg_lines - 4'd1);
      end
    end
  end

  // commands for the pattern lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_cmd_valid <= 1'b0;
    end else if (write_begin || read_begin) begin
      train_cmd_valid <= 1'b1;
    end else if (last_command || read_failed) begin
      train_cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_index <= '0;
    end else if (write_begin || read_begin) begin
      command_index <= '0;
    end else if (train_cmd_taken) begin
      command_index <= command_index + 1'b1;
    end
  end

  assign train_cmd_write = state == WRITE;
  assign train_cmd_bank  = BANK_ID_BITS'(command_index);

  // count read-back lines
  always_ff @(posedge clk) begin
    if (read_begin) begin
      result_index <= '0;
    end else if (read_result) begin
      result_index <= result_index + 1'b1;
    end
  end

  // settle intervals
  always_ff @(posedge clk) begin
    if (state == BROADCAST || last_lane) begin
      settle_count <= cfg_settle;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  // delay code sweep
  always_ff @(posedge clk) begin
    if (write_begin) begin
      code <= '0;
    end else if (state == UPDATE) begin
      code <= code + 1'b1;
    end
  end

  // Pattern generator. Lines come in complementary pairs, so every bit
  // toggles between lines 0 and 1 and a stuck lane fails with two or more
  // lines. A zero seed would lock the generator and is taken as 1.
  logic [WORD_BITS-1:0] pattern_state;
  logic                 pattern_odd;
  logic [LINE_BITS-1:0] pattern_line;

  always_ff @(posedge clk) begin
    if (write_begin || read_begin) begin
      pattern_state <= (cfg_seed == '0) ? WORD_BITS'(1) : cfg_seed;
      pattern_odd   <= 1'b0;
    end else if (train_data_take || read_result) begin
      pattern_odd <= !pattern_odd;
      if (pattern_odd) begin
        pattern_state <= prbs_advance(pattern_state);
      end
    end
  end

  assign pattern_line  = pattern_expand(pattern_state ^ {WORD_BITS{pattern_odd}});
  assign train_wr_data = pattern_line;

  // compare lanes against the regenerated line
  logic [LINE_BITS-1:0]  line_error;
  logic [LANE_COUNT-1:0] lane_match;
  logic [LANE_COUNT-1:0] lane_pass;

  assign line_error = train_rd_data ^ pattern_line;

  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_match[lane] = !(line_error[2*lane] || line_error[2*lane+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == BROADCAST) begin
      lane_pass <= '1;
    end else if (read_result) begin
      lane_pass <= lane_pass & lane_match;
    end
  end

  // first window of every lane
  logic [LANE_COUNT-1:0]                window_found;
  logic [LANE_COUNT-1:0]                window_closed;
  logic [LANE_COUNT-1:0][CODE_BITS-1:0] window_first;
  logic [LANE_COUNT-1:0][CODE_BITS-1:0] window_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_found  <= '0;
      window_closed <= '0;
    end else if (start_run) begin
      window_found  <= '0;
      window_closed <= '0;
    end else if (state == UPDATE) begin
      window_found  <= window_found | lane_pass;
      window_closed <= window_closed | (window_found & ~lane_pass);
    end
  end

  always_ff @(posedge clk) begin
    if (state == UPDATE) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (lane_pass[lane] && !window_found[lane]) begin
          window_first[lane] <= code;
        end
        if (lane_pass[lane] && !window_closed[lane]) begin
          window_last[lane] <= code;
        end
      end
    end
  end

  // Lane view. The centre writes and the node's lane_select share one mux,
  // read through a select register and a view register. The node gets the
  // mux in every cycle in which its lane is not yet current, and the centre
  // writer waits, so lane_info follows lane_select three cycles later.
  logic [LANE_BITS-1:0] info_lane;
  logic                 centre_issue;
  logic [LANE_BITS-1:0] select_lane;
  logic                 select_centre;
  logic [LANE_BITS-1:0] view_lane;
  logic                 view_centre;
  logic                 view_found;
  logic [CODE_BITS-1:0] view_first;
  logic [CODE_BITS-1:0] view_last;
  logic [CODE_BITS-1:0] view_middle;
  logic [3*CODE_BITS:0] view_info;

  assign centre_issue = state == CENTRE && !centre_lane[LANE_BITS] && info_lane == lane_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_centre <= 1'b0;
      view_centre   <= 1'b0;
    end else begin
      select_centre <= centre_issue;
      view_centre   <= select_centre;
    end
  end

  always_ff @(posedge clk) begin
    select_lane <= centre_issue ? centre_lane[LANE_BITS-1:0] : lane_select;
    view_lane   <= select_lane;
    view_found  <= window_found[select_lane];
    view_first  <= window_first[select_lane];
    view_last   <= window_last[select_lane];
  end

  assign view_middle = (view_first >> 1) + (view_last >> 1) + CODE_BITS'(view_first[0] && view_last[0]);
  assign view_info   = view_found ? {1'b1, view_first, view_last, view_middle} : '0;

  always_ff @(posedge clk) begin
    if (!view_centre) begin
      lane_info <= view_info;
    end
  end

  // The node's lane is issued in every cycle outside the centre writes,
  // the update cycle included, so it never reads windows older than the
  // last update.
  always_ff @(posedge clk) begin
    if (!centre_issue) begin
      info_lane <= lane_select;
    end
  end

  // set every lane to its centre and count lanes without a window
  always_ff @(posedge clk) begin
    if (state == UPDATE) begin
      centre_lane <= '0;
    end else if (centre_issue) begin
      centre_lane <= centre_lane + 1'b1;
    end
  end

  assign last_lane = view_centre && view_lane == LANE_BITS'(LANE_COUNT - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_fail_count <= '0;
    end else if (start_run) begin
      train_fail_count <= '0;
    end else if (view_centre && !view_found) begin
      train_fail_count <= train_fail_count + 1'b1;
    end
  end

  // sideband requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_sb_valid <= 1'b0;
    end else begin
      train_sb_valid <= state == BROADCAST || view_centre;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_sb_broadcast <= 1'b0;
      train_sb_lane      <= '0;
      train_sb_code      <= '0;
    end else if (state == BROADCAST) begin
      train_sb_broadcast <= 1'b1;
      train_sb_code      <= code;
    end else if (view_centre) begin
      train_sb_broadcast <= 1'b0;
      train_sb_lane      <= view_lane;
      train_sb_code      <= view_info[CODE_BITS-1:0];
    end
  end

endmodule
