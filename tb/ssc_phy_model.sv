// Stack PHY model

module ssc_phy_model
  import ssc_pkg::*;
  import ssc_bench_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                  core_clk,
  input  logic                  rx_clk,
  input  logic                  rx_rst_n,
  input  logic                  cmd_valid,
  input  logic                  cmd_write,
  input  logic [DIE_COUNT-1:0]  cmd_die,
  input  logic [BANK_BITS-1:0]  cmd_bank,
  input  logic [ROW_BITS-1:0]   cmd_row,
  input  logic [LINE_BITS-1:0]  wr_data,
  output logic                  rd_valid,
  output logic [LINE_BITS-1:0]  rd_data,
  input  logic                  sb_valid,
  input  logic                  sb_broadcast,
  input  logic [LANE_BITS-1:0]  sb_lane,
  input  logic [CODE_BITS-1:0]  sb_code
);

  timeunit 1ns;
  timeprecision 1ps;

  // stack contents by die, bank and row
  bit [LINE_BITS-1:0] memory [bit [17:0]];

  // reads on their way back, oldest first
  bit [LINE_BITS-1:0] return_data [$];
  real return_due [$];
  bit return_garbage [$];
  real return_launch [$];

  longint cycle = 0;
  longint bank_last [BANK_COUNT] = '{default: -100};
  longint sideband_cycle = -1000;
  bit [LINE_BITS-1:0] invert_mask = '0;
  int mask_version = -1;
  bit training_seen = 1'b0;

  // training sweep
  typedef enum int {
    SWEEP_IDLE,
    SWEEP_WRITES,
    SWEEP_CODES,
    SWEEP_LANES,
    SWEEP_DONE
  } sweep_t;

  sweep_t sweep = SWEEP_IDLE;
  bit [BANK_COUNT-1:0] lines_written = '0;
  bit [BANK_COUNT-1:0] lines_read = '0;
  longint broadcast_cycle = 0;
  longint lanes_end_cycle = 0;
  int lane_writes [LANE_COUNT];
  int lanes_set = 0;
  training_pattern block;
  real rx_last_edge = 0;
  real rx_period = 1.0;

  initial begin
    rd_valid = 1'b0;
    rd_data = '0;
  end

  function automatic void refresh_mask();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      invert_mask[2*lane +: 2] = lane_passes(CHANNEL, lane, lane_code[CHANNEL][lane]) ? 2'b00 : 2'b11;
    end
    mask_version = windows_version[CHANNEL];
  endfunction

  function automatic bit [BANK_COUNT-1:0] line_mask();
    return (BANK_COUNT'(1) << train_lines[CHANNEL]) - 1'b1;
  endfunction

  function automatic void start_sweep();
    sweep = SWEEP_WRITES;
    lines_written = '0;
    lines_read = '0;
    lanes_set = 0;
    foreach (lane_writes[lane]) begin
      lane_writes[lane] = 0;
    end
    block = new;
    block.channel = CHANNEL;
    sweep_code[CHANNEL] = -1;
    sweep_done[CHANNEL] = 1'b0;
  endfunction

  // Codes go 0 to 63 in order, each after the previous code's reads have all been issued.
  function automatic void sweep_broadcast();
    int expected = sweep_code[CHANNEL] + 1;
    case (sweep)
      SWEEP_WRITES: begin
        if (lines_written != line_mask()) begin
          fail($sformatf("PHY %0d: sweep began with pattern lines %b written, expected %0d lines", CHANNEL,
                         lines_written, train_lines[CHANNEL]));
        end
        block.lines = train_lines[CHANNEL];
        block.seed = seed_setting(train_seed[CHANNEL]);
        check_pattern(block);
      end
      SWEEP_CODES: begin
        if (lines_read != line_mask()) begin
          fail($sformatf("PHY %0d: code %0d broadcast after reads of lines %b at code %0d", CHANNEL, sb_code,
                         lines_read, sweep_code[CHANNEL]));
        end
      end
      default: begin
        fail($sformatf("PHY %0d: broadcast of code %0d after the lane writes began", CHANNEL, sb_code));
      end
    endcase
    if (int'(sb_code) != expected) begin
      fail($sformatf("PHY %0d: broadcast of code %0d, expected code %0d", CHANNEL, sb_code, expected));
    end
    sweep = SWEEP_CODES;
    sweep_code[CHANNEL] = int'(sb_code);
    broadcast_cycle = cycle;
    lines_read = '0;
  endfunction

  // Every lane gets one write of its own once code 63 has been read back.
  function automatic void sweep_lane();
    if (sweep == SWEEP_CODES) begin
      if (sweep_code[CHANNEL] != CODE_COUNT - 1 || lines_read != line_mask()) begin
        fail($sformatf("PHY %0d: lane write at code %0d with lines %b read", CHANNEL, sweep_code[CHANNEL],
                       lines_read));
      end
      sweep = SWEEP_LANES;
    end
    if (sweep != SWEEP_LANES) begin
      fail($sformatf("PHY %0d: write to lane %0d outside the end of a sweep", CHANNEL, sb_lane));
      return;
    end
    lane_writes[sb_lane]++;
    if (lane_writes[sb_lane] > 1) begin
      fail($sformatf("PHY %0d: lane %0d written %0d times after the sweep", CHANNEL, sb_lane,
                     lane_writes[sb_lane]));
      return;
    end
    lanes_set++;
    if (lanes_set == LANE_COUNT) begin
      sweep = SWEEP_DONE;
      sweep_done[CHANNEL] = 1'b1;
      lanes_end_cycle = cycle;
    end
  endfunction

  function automatic void sideband();
    // Refuse a code change while reads are in flight, because their data would be sampled at the new code.
    if (return_data.size() != 0) begin
      fail($sformatf("PHY %0d: sideband write with %0d read(s) in flight", CHANNEL, return_data.size()));
    end
    if (!phy_training[CHANNEL]) begin
      fail($sformatf("PHY %0d: sideband write outside training", CHANNEL));
    end else if (sb_broadcast) begin
      sweep_broadcast();
    end else begin
      sweep_lane();
    end

    // break the lane chosen for this run
    if (lane_to_break[CHANNEL] >= 0) begin
      set_lane_dead(CHANNEL, lane_to_break[CHANNEL], 1'b1);
      lane_to_break[CHANNEL] = -1;
    end

    // set the codes
    if (sb_broadcast) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        lane_code[CHANNEL][lane] = int'(sb_code);
      end
    end else begin
      lane_code[CHANNEL][sb_lane] = int'(sb_code);
    end
    refresh_mask();
    sideband_cycle = cycle;
  endfunction

  // Pattern lines go to row 8191 of banks 0 to TRAIN_LINES-1, written once before the sweep and read
  // once at every code.
  function automatic void training_command(int bank_id);
    int excess;
    bit [LINE_BITS-1:0] expected;
    if (bank_id >= train_lines[CHANNEL]) begin
      fail($sformatf("PHY %0d: pattern %s of bank %0d with TRAIN_LINES %0d", CHANNEL,
                     cmd_write ? "write" : "read", bank_id, train_lines[CHANNEL]));
      return;
    end
    if (cmd_write) begin
      if (sweep != SWEEP_WRITES) begin
        fail($sformatf("PHY %0d: pattern write of bank %0d after the sweep began", CHANNEL, bank_id));
      end else if (lines_written[bank_id]) begin
        fail($sformatf("PHY %0d: pattern line of bank %0d written twice", CHANNEL, bank_id));
      end
      lines_written[bank_id] = 1'b1;
      block.data[bank_id] = wr_data;

      // compare with the generator for the seed in the core logic
      expected = pattern_line(train_seed[CHANNEL], bank_id);
      if (wr_data != expected) begin
        fail($sformatf("PHY %0d: pattern line of bank %0d, seed 0x%08h, has %0d wrong bit(s) (0x%08h for 0x%08h)",
                       CHANNEL, bank_id, seed_setting(train_seed[CHANNEL]), $countones(wr_data ^ expected),
                       wr_data[31:0], expected[31:0]));
      end
      return;
    end

    if (sweep != SWEEP_CODES) begin
      fail($sformatf("PHY %0d: pattern read of bank %0d outside the code sweep", CHANNEL, bank_id));
      return;
    end
    if (lines_read[bank_id]) begin
      fail($sformatf("PHY %0d: pattern line of bank %0d read twice at code %0d", CHANNEL, bank_id,
                     sweep_code[CHANNEL]));
    end
    if (lines_read == '0) begin
      excess = int'(cycle - broadcast_cycle) - train_settle[CHANNEL];
      settle_excess_low = excess < settle_excess_low ? excess : settle_excess_low;
      settle_excess_high = excess > settle_excess_high ? excess : settle_excess_high;
      if (excess < 0 || excess > settle_excess_limit) begin
        fail($sformatf("PHY %0d: first read of code %0d came %0d cycles after its broadcast, TRAIN_SETTLE %0d",
                       CHANNEL, sweep_code[CHANNEL], cycle - broadcast_cycle,
                       train_settle[CHANNEL]));
      end
    end
    lines_read[bank_id] = 1'b1;
  endfunction

  // Fabric picks stop from the first pattern write until TRAIN_SETTLE cycles after the last lane write.
  function automatic void fabric_command();
    if (!phy_training[CHANNEL] || sweep == SWEEP_IDLE) begin
      return;
    end
    if (sweep == SWEEP_DONE) begin
      if (cycle - lanes_end_cycle < train_settle[CHANNEL]) begin
        fail($sformatf("PHY %0d: fabric command %0d cycles after the last lane write", CHANNEL,
                       cycle - lanes_end_cycle));
      end
    end else if (sweep != SWEEP_WRITES || lines_written != '0) begin
      fail($sformatf("PHY %0d: fabric command inside a training run", CHANNEL));
    end
  endfunction

  function automatic void command();
    int die_index = 0;
    int bank_id;
    bit [17:0] key;
    bit [LINE_BITS-1:0] line;
    int latency;

    // decode the bank
    if (!$onehot(cmd_die)) begin
      fail($sformatf("PHY %0d: die select %b is not one-hot", CHANNEL, cmd_die));
    end
    for (int index = DIE_COUNT - 1; index >= 0; index--) begin
      if (cmd_die[index]) begin
        die_index = index;
      end
    end
    bank_id = die_index * 8 + int'(cmd_bank);
    key = {2'(die_index), cmd_bank, cmd_row};

    // four cycles per bank access, counting the issue cycle
    if (cycle - bank_last[bank_id] < 4) begin
      fail($sformatf("PHY %0d: bank %0d of die %0d commanded again after %0d cycle(s)", CHANNEL, cmd_bank,
                     die_index, cycle - bank_last[bank_id]));
    end
    bank_last[bank_id] = cycle;

    // keep the reserved row and the sweep to training
    if (cmd_row == TRAIN_ROW) begin
      if (!phy_training[CHANNEL]) begin
        fail($sformatf("PHY %0d: reserved row addressed outside training", CHANNEL));
      end else begin
        training_command(bank_id);
      end
    end else begin
      fabric_command();
    end

    // store a write
    if (cmd_write) begin
      memory[key] = wr_data;
      return;
    end

    // snapshot the line now and send it back later, in order
    if (memory.exists(key)) begin
      line = memory[key];
    end else begin
      line = initial_line({cmd_row, 2'(die_index), cmd_bank, 2'(CHANNEL)});
    end
    latency = phy_latency_min[CHANNEL] + int'($urandom % (phy_latency_max[CHANNEL] - phy_latency_min[CHANNEL] + 1));
    return_data.push_back(line);
    return_due.push_back($realtime - core_period + latency * core_period);
    return_launch.push_back($realtime - core_period);

    // A read issued inside the settle interval of a sideband write returns every bit inverted, because
    // the delay lines have not settled.
    return_garbage.push_back(cycle - sideband_cycle < phy_settle[CHANNEL]);
    phy_pending[CHANNEL] = return_data.size();
    if (return_data.size() > phy_max_pending[CHANNEL]) begin
      phy_max_pending[CHANNEL] = return_data.size();
    end
    if (return_data.size() > TAG_CREDITS) begin
      fail($sformatf("PHY %0d: %0d reads in flight, more than the tag credits allow", CHANNEL,
                     return_data.size()));
    end
  endfunction

  // commands and sideband on the core clock
  always @(posedge core_clk) begin
    cycle++;
    if (phy_training[CHANNEL] && !training_seen) begin
      start_sweep();
    end else if (!phy_training[CHANNEL]) begin
      sweep = SWEEP_IDLE;
    end
    training_seen = phy_training[CHANNEL];
    if (phy_judging) begin
      if (sb_valid) begin
        sideband();
      end
      if (cmd_valid) begin
        command();
      end
    end
    if (!rx_rst_n) begin
      drop_late_lines();
    end
  end

  // The interface description, PHY read data: after a receive reset the PHY may still return lines for
  // reads issued before or during it, up to 48 cycles after their commands. While the reset is low this
  // PHY therefore drops every line that would come back later than that, so that a slower round trip
  // never returns an old line after the reset. A line driven 47 cycles after its command's launching
  // edge is sampled at the 48th.
  function automatic void drop_late_lines();
    for (int index = return_data.size() - 1; index >= 0; index--) begin
      if (return_due[index] > return_launch[index] + 47 * core_period + 0.001) begin
        return_data.delete(index);
        return_due.delete(index);
        return_garbage.delete(index);
        return_launch.delete(index);
        phy_dropped[CHANNEL]++;
      end
    end
    phy_pending[CHANNEL] = return_data.size();
  endfunction

  // read data on the receive clock
  always @(posedge rx_clk) begin
    rx_period = $realtime - rx_last_edge;
    rx_last_edge = $realtime;
    if (mask_version != windows_version[CHANNEL]) begin
      refresh_mask();
    end

    if (return_data.size() != 0 && return_due[0] <= $realtime + 0.001) begin
      rd_valid <= 1'b1;
      rd_data <= return_garbage[0] ? ~return_data[0] : return_data[0] ^ invert_mask;
      void'(return_data.pop_front());
      void'(return_due.pop_front());
      void'(return_garbage.pop_front());
      void'(return_launch.pop_front());
      phy_pending[CHANNEL] = return_data.size();
      phy_sample_time[CHANNEL] = $realtime + rx_period;
    end else if (!rx_rst_n && $urandom % 4 == 0) begin
      // Offer stray lines while the receive reset is low, because the channel must ignore them.
      rd_valid <= 1'b1;
      rd_data <= {8{$urandom}};
    end else begin
      rd_valid <= 1'b0;
    end
  end

endmodule
