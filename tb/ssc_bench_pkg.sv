// Testbench support

package ssc_bench_pkg;

  import ssc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // run state
  int error_count = 0;
  int error_limit = 5;
  bit finished = 1'b0;
  real core_period = 1.0;

  // PHY model settings, by channel
  int phy_latency_min [CHANNEL_COUNT] = '{default: 0};
  int phy_latency_max [CHANNEL_COUNT] = '{default: 0};
  int phy_settle [CHANNEL_COUNT] = '{default: 0};
  bit phy_training [CHANNEL_COUNT] = '{default: 0};
  bit phy_judging = 1'b0;

  // receive lane windows and the codes the sideband has set
  int lane_low [CHANNEL_COUNT][LANE_COUNT];
  int lane_high [CHANNEL_COUNT][LANE_COUNT];
  int lane_second_low [CHANNEL_COUNT][LANE_COUNT];
  int lane_second_high [CHANNEL_COUNT][LANE_COUNT];
  bit lane_dead [CHANNEL_COUNT][LANE_COUNT];
  int lane_code [CHANNEL_COUNT][LANE_COUNT];
  int windows_version [CHANNEL_COUNT] = '{default: 0};

  // training settings in the ring registers and in the core logic
  int ring_settle [CHANNEL_COUNT] = '{default: 16};
  int ring_lines [CHANNEL_COUNT] = '{default: 4};
  int unsigned ring_seed [CHANNEL_COUNT] = '{default: 1};
  int train_settle [CHANNEL_COUNT] = '{default: 16};
  int train_lines [CHANNEL_COUNT] = '{default: 4};
  int unsigned train_seed [CHANNEL_COUNT] = '{default: 1};

  // Pattern reads reach the PHY exactly three cycles after TRAIN_SETTLE has passed, because the sweep runs
  // in a quiet channel on core-domain registers alone. A later read means a longer settle than configured.
  int settle_excess_limit = 3;
  int settle_excess_low = 1000;
  int settle_excess_high = -1;

  // training sweep as the PHY sees it
  int sweep_code [CHANNEL_COUNT] = '{default: -1};
  bit sweep_done [CHANNEL_COUNT] = '{default: 0};

  class training_pattern;
    int lines;
    int unsigned seed;
    int channel;
    bit [LINE_BITS-1:0] data [8];
  endclass

  training_pattern patterns [$];

  // PHY observations
  real phy_sample_time [CHANNEL_COUNT] = '{default: 0};
  int phy_pending [CHANNEL_COUNT] = '{default: 0};
  int phy_max_pending [CHANNEL_COUNT] = '{default: 0};
  int phy_dropped [CHANNEL_COUNT] = '{default: 0};

  function automatic void finish_fail();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("[%0t] %0d error(s)", $realtime, error_count);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    error_count++;
    $display("[%0t] ERROR %s", $realtime, message);
    if (error_count >= error_limit) begin
      finish_fail();
    end
  endfunction

  // decode the training registers as the core logic uses them
  function automatic int lines_setting(bit [31:0] value);
    if (value[3:0] == 0) begin
      return 1;
    end
    return value[3:0] > 8 ? 8 : int'(value[3:0]);
  endfunction

  function automatic int unsigned seed_setting(bit [31:0] value);
    return value == 0 ? 1 : value;
  endfunction

  function automatic void copy_training_setup(int channel);
    train_settle[channel] = ring_settle[channel];
    train_lines[channel] = ring_lines[channel];
    train_seed[channel] = ring_seed[channel];
  endfunction

  function automatic void reset_ring_setup();
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      ring_settle[channel] = 16;
      ring_lines[channel] = 4;
      ring_seed[channel] = 1;
    end
  endfunction

  function automatic void reset_training_setup();
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      train_settle[channel] = 16;
      train_lines[channel] = 4;
      train_seed[channel] = 1;
    end
  endfunction

  // training pattern generator
  localparam bit [31:0] PATTERN_TAPS = 32'h8020_0003;

  function automatic bit [31:0] pattern_word(int unsigned seed, int pair);
    bit [31:0] word = seed_setting(seed);
    for (int step = 0; step < 32 * pair; step++) begin
      bit shifted_out = word[0];
      word = {1'b0, word[31:1]};
      if (shifted_out) begin
        word ^= PATTERN_TAPS;
      end
    end
    return word;
  endfunction

  // Build pattern line n from word n/2, complemented for odd n, with slice k rotated left by 5k bits.
  function automatic bit [LINE_BITS-1:0] pattern_line(int unsigned seed, int line);
    bit [31:0] word = pattern_word(seed, line / 2);
    bit [LINE_BITS-1:0] expected;
    if (line % 2 == 1) begin
      word = ~word;
    end
    for (int slice = 0; slice < LINE_BITS / 32; slice++) begin
      int rotation = (5 * slice) % 32;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        expected[32*slice + bit_index] = word[(bit_index - rotation + 32) % 32] ^ (slice % 2 == 1);
      end
    end
    return expected;
  endfunction

  // Compare a run's pattern block with the blocks of earlier runs of the same length.
  function automatic void check_pattern(training_pattern block);
    bit known = 1'b0;
    foreach (patterns[index]) begin
      training_pattern other = patterns[index];
      bit same = 1'b1;
      if (other.lines != block.lines) begin
        continue;
      end
      for (int line = 0; line < block.lines; line++) begin
        same &= other.data[line] == block.data[line];
      end
      if (other.seed == block.seed) begin
        known = 1'b1;
        if (!same) begin
          fail($sformatf("channel %0d: pattern for seed 0x%08h differs from channel %0d's for the same seed",
                         block.channel, block.seed, other.channel));
        end
      end else if (same) begin
        fail($sformatf("channel %0d: pattern for seed 0x%08h equals channel %0d's for seed 0x%08h",
                       block.channel, block.seed, other.channel, other.seed));
      end
    end
    if (!known) begin
      patterns.push_back(block);
    end
  endfunction

  function automatic bit [FABRIC_ADDR_BITS-1:0] line_address(int channel, int die, int bank, int row);
    return {ROW_BITS'(row), DIE_BITS'(die), BANK_BITS'(bank), 2'(channel)};
  endfunction

  function automatic int address_channel(bit [FABRIC_ADDR_BITS-1:0] addr);
    return int'(addr[1:0]);
  endfunction

  function automatic bit address_reserved(bit [FABRIC_ADDR_BITS-1:0] addr);
    return addr[19:7] == TRAIN_ROW;
  endfunction

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Fill a line that was never written from its address, so that the stack and the reference agree.
  function automatic bit [LINE_BITS-1:0] initial_line(bit [FABRIC_ADDR_BITS-1:0] addr);
    bit [LINE_BITS-1:0] line;
    for (int word = 0; word < LINE_BITS / 32; word++) begin
      line[word*32 +: 32] = mix({addr, 12'(word)} ^ 32'h51c0ffee);
    end
    return line;
  endfunction

  function automatic void make_windows(int channel, int seed);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      int unsigned random = mix(seed * 1000003 + channel * 4099 + lane);
      int width = 4 + random % 9;
      int low = (random >> 8) % (CODE_COUNT - width - 8);
      lane_low[channel][lane] = low;
      lane_high[channel][lane] = low + width - 1;
      lane_second_low[channel][lane] = -1;
      lane_second_high[channel][lane] = -1;
      lane_dead[channel][lane] = 0;
      lane_code[channel][lane] = 0;

      // give some lanes a second, later window
      if (lane % 7 == 3) begin
        lane_second_low[channel][lane] = low + width + 2;
        lane_second_high[channel][lane] = low + width + 5;
      end
    end
    windows_version[channel]++;
  endfunction

  // pass every lane at every code
  function automatic void open_windows(int channel);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_low[channel][lane] = 0;
      lane_high[channel][lane] = CODE_COUNT - 1;
      lane_second_low[channel][lane] = -1;
      lane_second_high[channel][lane] = -1;
      lane_dead[channel][lane] = 0;
    end
    windows_version[channel]++;
  endfunction

  function automatic void set_lane_dead(int channel, int lane, bit dead);
    lane_dead[channel][lane] = dead;
    windows_version[channel]++;
  endfunction

  // Break a lane at the first sideband write of the next training run, so that reads served before the
  // run still see a working lane.
  int lane_to_break [CHANNEL_COUNT] = '{-1, -1, -1, -1};

  function automatic void break_lane_at_training(int channel, int lane);
    lane_to_break[channel] = lane;
  endfunction

  function automatic bit lane_passes(int channel, int lane, int code);
    if (lane_dead[channel][lane]) begin
      return 0;
    end
    if (code >= lane_low[channel][lane] && code <= lane_high[channel][lane]) begin
      return 1;
    end
    return code >= lane_second_low[channel][lane] && code <= lane_second_high[channel][lane];
  endfunction

  function automatic int lane_centre(int channel, int lane);
    if (lane_dead[channel][lane]) begin
      return 0;
    end
    return (lane_low[channel][lane] + lane_high[channel][lane]) / 2;
  endfunction

  // Compare every lane's code after a training run with the centre of its first window.
  function automatic void check_lane_codes(int channel);
    int wrong = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (lane_code[channel][lane] != lane_centre(channel, lane)) begin
        if (wrong < 3) begin
          $display("[%0t] lane %0d of channel %0d: code %0d, window %0d..%0d, expected %0d", $realtime,
                   lane, channel, lane_code[channel][lane], lane_low[channel][lane],
                   lane_high[channel][lane], lane_centre(channel, lane));
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      fail($sformatf("channel %0d: %0d lane(s) left off the centre of their window after training", channel,
                     wrong));
    end
  endfunction

endpackage
