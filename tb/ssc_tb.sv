// Spreadwing-SSC top-level testbench

module ssc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ssc_pkg::*;
  import ssc_bench_pkg::*;
  import ssc_ref_pkg::*;

  // ring registers
  localparam bit [2:0] SPINE_NODE = 3'd4;
  localparam bit [7:0] REG_CONTROL = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h01;
  localparam bit [7:0] REG_SETTLE = 8'h02;
  localparam bit [7:0] REG_LINES = 8'h03;
  localparam bit [7:0] REG_SEED = 8'h04;
  localparam bit [7:0] REG_FAIL_COUNT = 8'h05;
  localparam bit [7:0] REG_LANE = 8'h80;
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_SCRATCH = 8'h01;
  localparam bit [7:0] REG_TIMEOUT = 8'h02;
  localparam bit [31:0] DESIGN_ID = 32'h5353_4301;

  // STATUS bits
  localparam int STATUS_TRAINED = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_FAILED = 2;
  localparam int STATUS_STOPPED = 3;
  localparam int STATUS_READY = 4;

  // Judge outputs only this many edges after a reset pin falls, because resets are synchronized and
  // distributed through registers before they act.
  localparam int CORE_RESET_GRACE = 7;
  localparam int RING_RESET_GRACE = 5;
  localparam int RING_CORE_RESET_GRACE = 6;

  // Edges from the release of a reset pin to the PHY command of a request offered at once, when the
  // synchronizer catches the release at the first edge. One more edge is allowed for a late catch.
  localparam int CORE_RESTART_EDGES = 77;
  localparam int RX_RESTART_EDGES = 70;

  // The ring run repeats near the slowest accepted ring clock, 15 core cycles, starting a quarter core
  // cycle after a core edge and drifting 0.29 of a core cycle in every ring cycle.
  localparam real RING_SLOW_RATIO = 14.29;
  localparam real RING_SLOW_PHASE = 0.25;

  localparam real THROUGHPUT_LIMIT = 127.9;
  localparam int REQ_TO_CMD_LIMIT = 8;
  localparam int RD_TO_RSP_LIMIT = 12;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_HOLD
  } ready_mode_t;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rx_clk [CHANNEL_COUNT];
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rx_rst_n [CHANNEL_COUNT];

  // fabric ports
  logic req_valid [4];
  logic req_ready [4];
  logic req_write [4];
  logic [FABRIC_ADDR_BITS-1:0] req_addr [4];
  logic [FABRIC_TAG_BITS-1:0] req_tag [4];
  logic [LINE_BITS-1:0] req_data [4];
  logic rsp_valid [4];
  logic rsp_ready [4];
  logic rsp_write [4];
  logic rsp_error [4];
  logic [FABRIC_TAG_BITS-1:0] rsp_tag [4];
  logic [LINE_BITS-1:0] rsp_data [4];

  // PHY ports
  logic cmd_valid [CHANNEL_COUNT];
  logic cmd_write [CHANNEL_COUNT];
  logic [DIE_COUNT-1:0] cmd_die [CHANNEL_COUNT];
  logic [BANK_BITS-1:0] cmd_bank [CHANNEL_COUNT];
  logic [ROW_BITS-1:0] cmd_row [CHANNEL_COUNT];
  logic [LINE_BITS-1:0] wr_data [CHANNEL_COUNT];
  logic rd_valid [CHANNEL_COUNT];
  logic [LINE_BITS-1:0] rd_data [CHANNEL_COUNT];
  logic sb_valid [CHANNEL_COUNT];
  logic sb_broadcast [CHANNEL_COUNT];
  logic [LANE_BITS-1:0] sb_lane [CHANNEL_COUNT];
  logic [CODE_BITS-1:0] sb_code [CHANNEL_COUNT];

  // configuration ring
  logic ring_cmd_valid = 1'b0;
  logic ring_cmd_ready;
  logic ring_cmd_write = 1'b0;
  logic [RING_HOP_BITS-1:0] ring_cmd_node = '0;
  logic [RING_ADDR_BITS-1:0] ring_cmd_addr = '0;
  logic [RING_DATA_BITS-1:0] ring_cmd_data = '0;
  logic ring_rsp_valid;
  logic ring_rsp_error;
  logic [RING_DATA_BITS-1:0] ring_rsp_data;

  // scan, held off
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  ssc_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .phy0_rx_clk       (rx_clk[0]),
    .phy1_rx_clk       (rx_clk[1]),
    .phy2_rx_clk       (rx_clk[2]),
    .phy3_rx_clk       (rx_clk[3]),
    .phy0_rx_rst_n     (rx_rst_n[0]),
    .phy1_rx_rst_n     (rx_rst_n[1]),
    .phy2_rx_rst_n     (rx_rst_n[2]),
    .phy3_rx_rst_n     (rx_rst_n[3]),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .fab0_req_valid    (req_valid[0]),
    .fab0_req_ready    (req_ready[0]),
    .fab0_req_write    (req_write[0]),
    .fab0_req_addr     (req_addr[0]),
    .fab0_req_tag      (req_tag[0]),
    .fab0_req_data     (req_data[0]),
    .fab0_rsp_valid    (rsp_valid[0]),
    .fab0_rsp_ready    (rsp_ready[0]),
    .fab0_rsp_write    (rsp_write[0]),
    .fab0_rsp_error    (rsp_error[0]),
    .fab0_rsp_tag      (rsp_tag[0]),
    .fab0_rsp_data     (rsp_data[0]),
    .fab1_req_valid    (req_valid[1]),
    .fab1_req_ready    (req_ready[1]),
    .fab1_req_write    (req_write[1]),
    .fab1_req_addr     (req_addr[1]),
    .fab1_req_tag      (req_tag[1]),
    .fab1_req_data     (req_data[1]),
    .fab1_rsp_valid    (rsp_valid[1]),
    .fab1_rsp_ready    (rsp_ready[1]),
    .fab1_rsp_write    (rsp_write[1]),
    .fab1_rsp_error    (rsp_error[1]),
    .fab1_rsp_tag      (rsp_tag[1]),
    .fab1_rsp_data     (rsp_data[1]),
    .fab2_req_valid    (req_valid[2]),
    .fab2_req_ready    (req_ready[2]),
    .fab2_req_write    (req_write[2]),
    .fab2_req_addr     (req_addr[2]),
    .fab2_req_tag      (req_tag[2]),
    .fab2_req_data     (req_data[2]),
    .fab2_rsp_valid    (rsp_valid[2]),
    .fab2_rsp_ready    (rsp_ready[2]),
    .fab2_rsp_write    (rsp_write[2]),
    .fab2_rsp_error    (rsp_error[2]),
    .fab2_rsp_tag      (rsp_tag[2]),
    .fab2_rsp_data     (rsp_data[2]),
    .fab3_req_valid    (req_valid[3]),
    .fab3_req_ready    (req_ready[3]),
    .fab3_req_write    (req_write[3]),
    .fab3_req_addr     (req_addr[3]),
    .fab3_req_tag      (req_tag[3]),
    .fab3_req_data     (req_data[3]),
    .fab3_rsp_valid    (rsp_valid[3]),
    .fab3_rsp_ready    (rsp_ready[3]),
    .fab3_rsp_write    (rsp_write[3]),
    .fab3_rsp_error    (rsp_error[3]),
    .fab3_rsp_tag      (rsp_tag[3]),
    .fab3_rsp_data     (rsp_data[3]),
    .phy0_cmd_valid    (cmd_valid[0]),
    .phy0_cmd_write    (cmd_write[0]),
    .phy0_cmd_die      (cmd_die[0]),
    .phy0_cmd_bank     (cmd_bank[0]),
    .phy0_cmd_row      (cmd_row[0]),
    .phy0_wr_data      (wr_data[0]),
    .phy0_rd_valid     (rd_valid[0]),
    .phy0_rd_data      (rd_data[0]),
    .phy0_sb_valid     (sb_valid[0]),
    .phy0_sb_broadcast (sb_broadcast[0]),
    .phy0_sb_lane      (sb_lane[0]),
    .phy0_sb_code      (sb_code[0]),
    .phy1_cmd_valid    (cmd_valid[1]),
    .phy1_cmd_write    (cmd_write[1]),
    .phy1_cmd_die      (cmd_die[1]),
    .phy1_cmd_bank     (cmd_bank[1]),
    .phy1_cmd_row      (cmd_row[1]),
    .phy1_wr_data      (wr_data[1]),
    .phy1_rd_valid     (rd_valid[1]),
    .phy1_rd_data      (rd_data[1]),
    .phy1_sb_valid     (sb_valid[1]),
    .phy1_sb_broadcast (sb_broadcast[1]),
    .phy1_sb_lane      (sb_lane[1]),
    .phy1_sb_code      (sb_code[1]),
    .phy2_cmd_valid    (cmd_valid[2]),
    .phy2_cmd_write    (cmd_write[2]),
    .phy2_cmd_die      (cmd_die[2]),
    .phy2_cmd_bank     (cmd_bank[2]),
    .phy2_cmd_row      (cmd_row[2]),
    .phy2_wr_data      (wr_data[2]),
    .phy2_rd_valid     (rd_valid[2]),
    .phy2_rd_data      (rd_data[2]),
    .phy2_sb_valid     (sb_valid[2]),
    .phy2_sb_broadcast (sb_broadcast[2]),
    .phy2_sb_lane      (sb_lane[2]),
    .phy2_sb_code      (sb_code[2]),
    .phy3_cmd_valid    (cmd_valid[3]),
    .phy3_cmd_write    (cmd_write[3]),
    .phy3_cmd_die      (cmd_die[3]),
    .phy3_cmd_bank     (cmd_bank[3]),
    .phy3_cmd_row      (cmd_row[3]),
    .phy3_wr_data      (wr_data[3]),
    .phy3_rd_valid     (rd_valid[3]),
    .phy3_rd_data      (rd_data[3]),
    .phy3_sb_valid     (sb_valid[3]),
    .phy3_sb_broadcast (sb_broadcast[3]),
    .phy3_sb_lane      (sb_lane[3]),
    .phy3_sb_code      (sb_code[3]),
    .ring_cmd_valid    (ring_cmd_valid),
    .ring_cmd_ready    (ring_cmd_ready),
    .ring_cmd_write    (ring_cmd_write),
    .ring_cmd_node     (ring_cmd_node),
    .ring_cmd_addr     (ring_cmd_addr),
    .ring_cmd_data     (ring_cmd_data),
    .ring_rsp_valid    (ring_rsp_valid),
    .ring_rsp_error    (ring_rsp_error),
    .ring_rsp_data     (ring_rsp_data)
  );

  // PHY models
  for (genvar channel = 0; channel < CHANNEL_COUNT; channel++) begin : g_phy
    ssc_phy_model #(.CHANNEL(channel)) u_phy (
      .core_clk     (core_clk),
      .rx_clk       (rx_clk[channel]),
      .rx_rst_n     (rx_rst_n[channel]),
      .cmd_valid    (cmd_valid[channel]),
      .cmd_write    (cmd_write[channel]),
      .cmd_die      (cmd_die[channel]),
      .cmd_bank     (cmd_bank[channel]),
      .cmd_row      (cmd_row[channel]),
      .wr_data      (wr_data[channel]),
      .rd_valid     (rd_valid[channel]),
      .rd_data      (rd_data[channel]),
      .sb_valid     (sb_valid[channel]),
      .sb_broadcast (sb_broadcast[channel]),
      .sb_lane      (sb_lane[channel]),
      .sb_code      (sb_code[channel])
    );
  end

  // run settings
  string test_name = "workload";
  int seed = 1;
  real rx_period [CHANNEL_COUNT] = '{0.997, 0.999, 0.994, 1.0};
  real rx_phase [CHANNEL_COUNT] = '{0.13, 0.41, 0.67, 0.88};
  real ring_period = 4.0;
  bit ring_parked = 1'b0;
  bit clocks_running = 1'b0;
  longint watchdog_cycles = 60000;

  // reference model and fabric drivers
  ssc_ref_model model;
  ssc_request_list port_queue [4];
  ssc_request offered [4];
  ready_mode_t ready_mode [4] = '{default: READY_ALWAYS};
  int ready_percent [4] = '{default: 100};

  // monitor state
  longint cycle = 0;
  bit judging = 1'b0;
  int core_reset_age = -1;
  int core_fall_age = -1;
  int core_release_age = -1;
  longint core_release_cycle = 0;
  longint core_release_ring_cycle = 0;
  bit ready_seen [4] = '{default: '0};
  bit hold_valid [4] = '{default: '0};
  bit hold_write [4] = '{default: '0};
  bit hold_error [4] = '{default: '0};
  bit [FABRIC_TAG_BITS-1:0] hold_tag [4] = '{default: '0};
  bit [LINE_BITS-1:0] hold_data [4] = '{default: '0};
  bit rsp_valid_last [4] = '{default: '0};
  longint accepted_count [4] = '{default: '0};
  longint cmd_count [CHANNEL_COUNT] = '{default: '0};
  longint write_count [CHANNEL_COUNT] = '{default: '0};
  longint read_count [CHANNEL_COUNT] = '{default: '0};
  longint last_cmd_cycle [CHANNEL_COUNT] = '{default: '0};
  longint progress_cycle = 0;

  // checks switched on by a test
  bit [3:0] gap_watch = '0;
  int gap_limit = 40;
  bit fairness_watch = 1'b0;
  longint fairness_base [2] = '{default: '0};
  bit probe_enabled = 1'b0;
  bit probe_waiting = 1'b0;
  int probe_channel = 0;
  longint probe_accept_cycle = 0;
  int worst_req_to_cmd = 0;
  int worst_rd_to_rsp = 0;

  // mixed traffic
  bit [FABRIC_ADDR_BITS-1:0] pool [$];
  bit traffic_stop = 1'b0;
  int traffic_running = 0;

  // ring driver
  bit ring_owned = 1'b0;
  int ring_next_ticket = 0;
  int ring_serving = 0;
  bit ring_request = 1'b0;
  bit ring_busy = 1'b0;
  bit ring_done = 1'b0;
  bit ring_cancelled = 1'b0;
  bit ring_req_write = 1'b0;
  bit [RING_HOP_BITS-1:0] ring_req_node = '0;
  bit [RING_ADDR_BITS-1:0] ring_req_addr = '0;
  bit [RING_DATA_BITS-1:0] ring_req_data = '0;
  bit ring_answer_error = 1'b0;
  bit [RING_DATA_BITS-1:0] ring_answer_data = '0;
  longint ring_cycle = 0;
  longint ring_accept_cycle = 0;
  int ring_reset_age = -1;
  int ring_core_reset_age = -1;

  // Hold the design's own assertions off until the first core reset has acted. From a random start,
  // the synchronized resets are themselves random for their first edges.
  initial begin
    $assertoff;
  end

  initial begin
    for (int index = 0; index < 4; index++) begin
      req_valid[index] = 1'b0;
      req_write[index] = 1'b0;
      req_addr[index] = '0;
      req_tag[index] = '0;
      req_data[index] = '0;
      rsp_ready[index] = 1'b1;
      rx_clk[index] = 1'b0;
      rx_rst_n[index] = 1'b0;
      port_queue[index] = new;
    end
  end

  // clocks
  initial begin
    wait (clocks_running);
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  // A parked ring clock stops low and restarts with a rising edge when released.
  initial begin
    wait (clocks_running);
    #(ring_period * 0.29);
    forever begin
      #(ring_period / 2) ring_clk = ~ring_clk;
      if (ring_parked && !ring_clk) begin
        wait (!ring_parked);
        ring_clk = 1'b1;
      end
    end
  end

  for (genvar channel = 0; channel < CHANNEL_COUNT; channel++) begin : g_rx_clock
    initial begin
      wait (clocks_running);
      #(rx_phase[channel]);
      forever #(rx_period[channel] / 2) rx_clk[channel] = ~rx_clk[channel];
    end
  end

  // core-domain monitor and fabric drivers
  always @(posedge core_clk) begin
    int tag;
    int cycles;
    longint difference;

    cycle++;
    model.cycle = cycle;

    // track the core reset
    if (!core_rst_n) begin
      core_reset_age++;
      core_release_age = -1;
    end else begin
      if (core_reset_age >= 0) begin
        core_release_age = 0;
        for (int port = 0; port < 4; port++) begin
          ready_seen[port] = 1'b0;
        end
      end else if (core_release_age >= 0) begin
        core_release_age++;
      end
      core_reset_age = -1;
    end

    // Count edges from the fall as well, because a reset shorter than the grace acts after its pin rises.
    if (core_reset_age == 0) begin
      core_fall_age = 0;
    end else if (core_fall_age >= 0) begin
      core_fall_age++;
    end
    if (!judging && core_reset_age == 12) begin
      judging = 1'b1;
      phy_judging = 1'b1;
      $asserton;
    end

    for (int port = 0; port < 4; port++) begin
      // take the accepted request
      if (req_valid[port] && req_ready[port]) begin
        if (offered[port] == null) begin
          fail($sformatf("port %0d: request taken with none offered", port));
        end else begin
          model.accept(offered[port]);
          accepted_count[port]++;
          if (probe_enabled) begin
            probe_waiting = 1'b1;
            probe_channel = address_channel(offered[port].addr);
            probe_accept_cycle = cycle;
          end
          offered[port] = null;
        end
      end

      // check the port stays shut during core reset
      if (judging && core_reset_age >= CORE_RESET_GRACE && (req_ready[port] || rsp_valid[port])) begin
        fail($sformatf("port %0d: req_ready or rsp_valid high during core reset", port));
      end
      if (judging && core_release_age >= 0) begin
        ready_seen[port] |= req_ready[port];
        if (core_release_age == 7 && !ready_seen[port]) begin
          fail($sformatf("port %0d: req_ready still low seven cycles after core reset", port));
        end
      end

      // Drop an offer that a core reset has overtaken. After a reset shorter than the grace, drop it at
      // the release instead, so that the offers made from then on are kept.
      if ((core_reset_age == CORE_RESET_GRACE || (core_release_age == 0 && core_fall_age < CORE_RESET_GRACE)) &&
          offered[port] != null) begin
        model.tag_busy[port][offered[port].tag] = 1'b0;
        offered[port] = null;
      end

      // offer the next request
      if (!core_rst_n) begin
        req_valid[port] <= 1'b0;
      end else begin
        if (offered[port] == null && port_queue[port].items.size() != 0) begin
          tag = model.allocate_tag(port);
          if (tag >= 0) begin
            offered[port] = port_queue[port].items.pop_front();
            offered[port].tag = FABRIC_TAG_BITS'(tag);
          end
        end
        if (offered[port] != null) begin
          if (!req_valid[port] || offered[port].offer_cycle < 0) begin
            offered[port].offer_cycle = cycle + 1;
          end
          req_valid[port] <= 1'b1;
          req_write[port] <= offered[port].write;
          req_addr[port] <= offered[port].addr;
          req_tag[port] <= offered[port].tag;
          req_data[port] <= offered[port].write ? offered[port].data : {8{$urandom}};
        end else begin
          req_valid[port] <= 1'b0;
        end
      end

      // check and take the response
      if (judging && rsp_valid[port]) begin
        if (hold_valid[port] && core_reset_age < 0 &&
            (rsp_write[port] != hold_write[port] || rsp_error[port] != hold_error[port] ||
             rsp_tag[port] != hold_tag[port] ||
             (!hold_write[port] && !hold_error[port] && rsp_data[port] != hold_data[port]))) begin
          fail($sformatf("port %0d: response changed while rsp_ready was low", port));
        end
        if (probe_enabled && !rsp_valid_last[port] && !rsp_write[port] && !rsp_error[port]) begin
          cycles = int'($ceil(($realtime - core_period - phy_sample_time[probe_channel]) / core_period - 0.01));
          if (cycles > worst_rd_to_rsp) begin
            worst_rd_to_rsp = cycles;
          end
        end
        if (rsp_ready[port]) begin
          model.response(port, rsp_write[port], rsp_error[port], rsp_tag[port], rsp_data[port]);
          hold_valid[port] = 1'b0;
        end else begin
          hold_valid[port] = 1'b1;
          hold_write[port] = rsp_write[port];
          hold_error[port] = rsp_error[port];
          hold_tag[port] = rsp_tag[port];
          hold_data[port] = rsp_data[port];
        end
      end else begin
        if (judging && hold_valid[port] && core_reset_age < 0) begin
          fail($sformatf("port %0d: rsp_valid fell before the response was taken", port));
        end
        hold_valid[port] = 1'b0;
      end
      rsp_valid_last[port] = rsp_valid[port];

      // drive rsp_ready
      case (ready_mode[port])
        READY_ALWAYS: rsp_ready[port] <= 1'b1;
        READY_RANDOM: rsp_ready[port] <= int'($urandom % 100) < ready_percent[port];
        default: rsp_ready[port] <= 1'b0;
      endcase
    end

    // drop requests in flight once the core reset has acted
    if (core_fall_age == CORE_RESET_GRACE) begin
      model.drop_in_flight();
    end

    // record PHY commands
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      if (judging && core_reset_age >= CORE_RESET_GRACE && (cmd_valid[channel] || sb_valid[channel])) begin
        fail($sformatf("PHY %0d: command or sideband write during core reset", channel));
      end
      if (cmd_valid[channel]) begin
        cmd_count[channel]++;
        last_cmd_cycle[channel] = cycle;
        if (cmd_write[channel]) begin
          write_count[channel]++;
        end else begin
          read_count[channel]++;
        end
        if (judging) begin
          model.phy_command(channel, cmd_write[channel], cmd_die[channel], cmd_bank[channel], cmd_row[channel],
                            wr_data[channel]);
        end
        if (probe_waiting && channel == probe_channel && cmd_row[channel] != TRAIN_ROW) begin
          cycles = int'(cycle - 1 - probe_accept_cycle);
          if (cycles > worst_req_to_cmd) begin
            worst_req_to_cmd = cycles;
          end
          probe_waiting = 1'b0;
        end
      end
      if (gap_watch[channel] && cycle - last_cmd_cycle[channel] > gap_limit) begin
        fail($sformatf("PHY %0d: no command for %0d cycles", channel, cycle - last_cmd_cycle[channel]));
        last_cmd_cycle[channel] = cycle;
      end
    end

    // check that two ports on one channel take turns
    if (fairness_watch && (offered[0] != null || port_queue[0].items.size() != 0) &&
        (offered[1] != null || port_queue[1].items.size() != 0)) begin
      difference = (accepted_count[0] - fairness_base[0]) - (accepted_count[1] - fairness_base[1]);
      if (difference > 3 || difference < -3) begin
        fail($sformatf("ports 0 and 1 on one channel: accepted counts apart by %0d", difference));
        fairness_watch = 1'b0;
      end
    end

    // catch a response stream that has stopped
    if (model.outstanding_total() == 0 || model.last_response_cycle > progress_cycle) begin
      progress_cycle = cycle;
    end
    if (phy_training[0] || phy_training[1] || phy_training[2] || phy_training[3]) begin
      progress_cycle = cycle;
    end
    if (cycle - progress_cycle > 3000) begin
      fail($sformatf("%0d request(s) outstanding and no response for 3000 cycles", model.outstanding_total()));
      progress_cycle = cycle;
    end
  end

  // ring driver and monitor
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_reset_age++;
      reset_ring_setup();
    end else begin
      ring_reset_age = -1;
    end
    if (!core_rst_n) begin
      ring_core_reset_age++;
    end else begin
      ring_core_reset_age = -1;
    end

    // check the hub's ready across resets
    if (judging) begin
      if (ring_reset_age >= RING_RESET_GRACE && (ring_cmd_ready || ring_rsp_valid)) begin
        fail("ring_cmd_ready or ring_rsp_valid high during ring reset");
      end
      if (ring_core_reset_age >= RING_CORE_RESET_GRACE && ring_cmd_ready) begin
        fail("ring_cmd_ready high during core reset");
      end
      if (ring_busy && ring_cmd_ready && !ring_rsp_valid) begin
        fail("ring_cmd_ready high while a command is outstanding");
      end
    end

    // take the response
    if (judging && ring_rsp_valid) begin
      if (!ring_busy) begin
        fail("ring response with no command outstanding");
      end else begin
        ring_answer_error = ring_rsp_error;
        ring_answer_data = ring_rsp_data;
        ring_busy = 1'b0;
        ring_done = 1'b1;
      end
    end

    // offer the command, or note it taken
    if (ring_cmd_valid && ring_cmd_ready) begin
      ring_cmd_valid <= 1'b0;
      ring_request = 1'b0;
      ring_busy = 1'b1;
      ring_accept_cycle = ring_cycle;
    end else if (ring_request) begin
      ring_cmd_valid <= 1'b1;
      ring_cmd_write <= ring_req_write;
      ring_cmd_node <= ring_req_node;
      ring_cmd_addr <= ring_req_addr;
      ring_cmd_data <= ring_req_data;
    end

    // cancel the command in flight at a ring reset
    if (ring_reset_age == RING_RESET_GRACE && ring_busy) begin
      ring_busy = 1'b0;
      ring_cancelled = 1'b1;
      ring_done = 1'b1;
    end
  end

  // shared tasks

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic ssc_request send(int port, bit write, bit [FABRIC_ADDR_BITS-1:0] addr);
    ssc_request request = model.create(port, write, addr);
    port_queue[port].items.push_back(request);
    return request;
  endfunction

  function automatic bit ports_idle();
    for (int port = 0; port < 4; port++) begin
      if (offered[port] != null || port_queue[port].items.size() != 0) begin
        return 1'b0;
      end
    end
    return model.outstanding_total() == 0;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    int waited = 0;
    while (!ports_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic still outstanding after %0d cycles", limit));
        finish_fail();
      end
    end
  endtask

  task automatic wait_done(ssc_request request, int limit = 5000);
    int waited = 0;
    while (!request.done()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s not answered after %0d cycles", request.describe(), limit));
        finish_fail();
      end
    end
  endtask

  task automatic send_wait(int port, bit write, bit [FABRIC_ADDR_BITS-1:0] addr);
    ssc_request request = send(port, write, addr);
    wait_done(request);
  endtask

  function automatic void set_latency(int channel, int low, int high);
    phy_latency_min[channel] = low;
    phy_latency_max[channel] = high;
  endfunction

  function automatic void set_latency_all(int low, int high);
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      set_latency(channel, low, high);
    end
  endfunction

  // watch channels for command gaps
  function automatic void watch_gaps(bit [3:0] channels);
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      last_cmd_cycle[channel] = cycle;
    end
    gap_watch = channels;
  endfunction

  function automatic void set_ready_all(ready_mode_t mode, int percent);
    for (int port = 0; port < 4; port++) begin
      ready_mode[port] = mode;
      ready_percent[port] = percent;
    end
  endfunction

  // line pools for mixed traffic

  function automatic void make_pool(int count, int rows);
    pool.delete();
    while (pool.size() < count) begin
      bit [FABRIC_ADDR_BITS-1:0] addr = line_address(pool.size() % 4, $urandom % 4, $urandom % 8,
                                                     $urandom % rows);
      bit duplicate = 1'b0;
      foreach (pool[index]) begin
        duplicate |= pool[index] == addr;
      end
      if (!duplicate) begin
        pool.push_back(addr);
      end
    end
  endfunction

  function automatic bit [FABRIC_ADDR_BITS-1:0] pool_pick(bit [3:0] channels);
    bit [FABRIC_ADDR_BITS-1:0] addr;
    do begin
      addr = pool[$urandom % pool.size()];
    end while (!channels[address_channel(addr)]);
    return addr;
  endfunction

  task automatic mixed_traffic(int port, int count, int write_percent, bit [3:0] channels, int reserved_percent);
    traffic_running++;
    for (int index = 0; index < count && !traffic_stop; index++) begin
      bit [FABRIC_ADDR_BITS-1:0] addr = pool_pick(channels);
      while (port_queue[port].items.size() >= 2 && !traffic_stop) begin
        @(posedge core_clk);
      end
      if (int'($urandom % 100) < reserved_percent) begin
        addr[19:7] = TRAIN_ROW;
      end
      if (!traffic_stop) begin
        void'(send(port, int'($urandom % 100) < write_percent, addr));
      end
    end
    traffic_running--;
  endtask

  task automatic start_traffic(bit [3:0] ports, int count, int write_percent, bit [3:0] channels,
                               int reserved_percent);
    traffic_stop = 1'b0;
    for (int port = 0; port < 4; port++) begin
      if (ports[port]) begin
        automatic int traffic_port = port;
        fork
          mixed_traffic(traffic_port, count, write_percent, channels, reserved_percent);
        join_none
      end
    end
    wait_cycles(1);
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running != 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_traffic(int limit = 40000);
    int waited = 0;
    while (traffic_running != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("mixed traffic did not finish");
        finish_fail();
      end
    end
  endtask

  function automatic void clear_port_queues();
    for (int port = 0; port < 4; port++) begin
      port_queue[port].items.delete();
    end
  endfunction

  // read back every pool line
  task automatic verify_pool();
    foreach (pool[index]) begin
      void'(send(index % 4, 1'b0, pool[index]));
    end
    wait_quiet();
  endtask

  task automatic fill_pool();
    foreach (pool[index]) begin
      void'(send(index % 4, 1'b1, pool[index]));
    end
    wait_quiet();
  endtask

  // ring access

  task automatic ring_access(input bit write, input int node, input bit [7:0] addr, input bit [31:0] data,
                             output bit error, output bit [31:0] value, output bit cancelled);
    int waited = 0;
    int ticket = ring_next_ticket;

    // Serve callers in turn, because a polling loop would otherwise keep the ring to itself.
    ring_next_ticket++;
    while (ring_owned || ring_serving != ticket) begin
      @(posedge ring_clk);
    end
    ring_owned = 1'b1;
    ring_req_write = write;
    ring_req_node = RING_HOP_BITS'(node);
    ring_req_addr = addr;
    ring_req_data = data;
    ring_done = 1'b0;
    ring_cancelled = 1'b0;
    ring_request = 1'b1;
    while (!ring_done) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("ring %s of node %0d address 0x%02h not answered", write ? "write" : "read", node, addr));
        finish_fail();
      end
    end
    error = ring_answer_error;
    value = ring_answer_data;
    cancelled = ring_cancelled;
    ring_owned = 1'b0;
    ring_serving++;
  endtask

  task automatic ring_write(int node, bit [7:0] addr, bit [31:0] data, bit expect_error = 1'b0);
    bit error;
    bit [31:0] value;
    bit cancelled;

    // Copy the settings before the write, because the run can begin before the answer is back.
    if (node < CHANNEL_COUNT && !expect_error) begin
      case (addr)
        REG_SETTLE: ring_settle[node] = int'(data[7:0]);
        REG_LINES: ring_lines[node] = lines_setting(data);
        REG_SEED: ring_seed[node] = data;
        REG_CONTROL: begin
          if (data[0]) begin
            copy_training_setup(node);
          end
        end
        default: ;
      endcase
    end
    ring_access(1'b1, node, addr, data, error, value, cancelled);
    if (cancelled || error != expect_error) begin
      fail($sformatf("ring write of node %0d address 0x%02h: error %0d, expected %0d", node, addr, error,
                     expect_error));
    end else if (!error && value != 0) begin
      fail($sformatf("ring write of node %0d address 0x%02h returned data 0x%08h", node, addr, value));
    end
  endtask

  task automatic ring_read(input int node, input bit [7:0] addr, output bit [31:0] value,
                           input bit expect_error = 1'b0);
    bit error;
    bit cancelled;
    ring_access(1'b0, node, addr, 32'h0, error, value, cancelled);
    if (cancelled || error != expect_error) begin
      fail($sformatf("ring read of node %0d address 0x%02h: error %0d, expected %0d", node, addr, error,
                     expect_error));
    end
  endtask

  task automatic ring_expect(int node, bit [7:0] addr, bit [31:0] expected);
    bit [31:0] value;
    ring_read(node, addr, value);
    if (value != expected) begin
      fail($sformatf("ring read of node %0d address 0x%02h: 0x%08h, expected 0x%08h", node, addr, value,
                     expected));
    end
  endtask

  // training through the ring

  // Without update, the run must keep the settings of the last UPDATE although the ring holds new ones.
  // The PHY answers a training run within 3 cycles unless keep_latency leaves its round trip as set.
  task automatic train(bit [3:0] channels, bit [3:0] expect_pass, int settle, int lines, bit keep_data,
                       bit update = 1'b1, bit keep_latency = 1'b0);
    bit [3:0] remaining = channels;
    bit [3:0] busy_seen = '0;
    longint start = cycle;
    int latency_min [CHANNEL_COUNT] = phy_latency_min;
    int latency_max [CHANNEL_COUNT] = phy_latency_max;

    note($sformatf("training channels %b (settle %0d, %0d lines%s)", channels, settle, lines,
                   update ? "" : " in the ring only"));
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      if (channels[channel]) begin
        ring_write(channel, REG_SETTLE, settle);
        ring_write(channel, REG_LINES, lines);
      end
    end
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      if (channels[channel]) begin
        phy_settle[channel] = update ? settle : train_settle[channel];
        phy_training[channel] = 1'b1;
        if (!keep_latency) begin
          set_latency(channel, 1, 3);
        end
        if (!keep_data) begin
          model.set_outcome(channel, EXPECT_EITHER);
        end
        ring_write(channel, REG_CONTROL, update ? 32'h3 : 32'h2);
      end
    end

    // poll STATUS once its synchronized bits have caught up
    wait_ring_cycles(8);
    while (remaining != 0) begin
      for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
        if (remaining[channel]) begin
          bit [31:0] status;
          ring_read(channel, REG_STATUS, status);
          if (status[STATUS_BUSY]) begin
            busy_seen[channel] = 1'b1;
          end else if (status[STATUS_TRAINED] || status[STATUS_FAILED]) begin
            remaining[channel] = 1'b0;
            if (status[STATUS_TRAINED] != expect_pass[channel] || status[STATUS_FAILED] == expect_pass[channel]) begin
              fail($sformatf("channel %0d: training ended with STATUS 0x%02h", channel, status));
            end
            if (!busy_seen[channel]) begin
              fail($sformatf("channel %0d: STATUS never showed training busy", channel));
            end
            check_lane_codes(channel);
            if (!sweep_done[channel]) begin
              fail($sformatf("channel %0d: training ended at code %0d without a write to every lane", channel,
                             sweep_code[channel]));
            end
            phy_training[channel] = 1'b0;
            set_latency(channel, latency_min[channel], latency_max[channel]);
            model.set_outcome(channel, expect_pass[channel] ? EXPECT_DATA : EXPECT_ERROR);
            note($sformatf("channel %0d %s training after %0d cycles", channel,
                           status[STATUS_TRAINED] ? "passed" : "failed", cycle - start));
          end
        end
      end
      if (cycle - start > 40000) begin
        fail($sformatf("training of channels %b did not finish", remaining));
        finish_fail();
      end
    end
  endtask

  // resets

  task automatic core_reset(int cycles_low);
    note($sformatf("core reset for %0d cycles", cycles_low));
    @(posedge core_clk);
    #(core_period * 0.35);
    core_rst_n = 1'b0;
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      model.set_outcome(channel, EXPECT_EITHER);
    end
    traffic_stop = 1'b1;
    wait_cycles(cycles_low - 1);
    clear_port_queues();
  endtask

  task automatic core_release();
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    reset_training_setup();
    core_release_ring_cycle = ring_cycle + 1;
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      model.set_outcome(channel, EXPECT_ERROR);
      phy_training[channel] = 1'b0;
    end
    note("core reset released");
  endtask

  // Reads to the channel return data again once the drain has passed and every read outstanding at the
  // release has been answered.
  task automatic receive_recovery(int channel, longint release_cycle);
    ssc_request old_reads[$];
    bit pending = 1'b1;
    int epoch = model.channel_epoch[channel];
    model.outstanding_reads(channel, old_reads);
    while (pending) begin
      @(posedge core_clk);
      pending = cycle - release_cycle < READ_DRAIN_CYCLES + 8;
      foreach (old_reads[index]) begin
        pending |= !old_reads[index].done();
      end
    end
    if (model.channel_epoch[channel] == epoch) begin
      model.set_outcome(channel, EXPECT_DATA);
      note($sformatf("channel %0d serves reads again", channel));
    end
  endtask

  task automatic receive_reset(int channel, int cycles_low, bit [3:0] first_ports);
    note($sformatf("receive reset of channel %0d for %0d cycles", channel, cycles_low));
    @(posedge core_clk);
    #(core_period * 0.3);
    rx_rst_n[channel] = 1'b0;
    model.set_outcome(channel, EXPECT_EITHER);
    wait_cycles(8);
    model.set_outcome(channel, EXPECT_ERROR);
    wait_cycles(cycles_low - 8);
    #(core_period * 0.45);
    rx_rst_n[channel] = 1'b1;
    model.set_outcome(channel, EXPECT_EITHER);

    // access the channel in the first cycle after the release
    for (int port = 0; port < 4; port++) begin
      if (first_ports[port]) begin
        void'(send(port, 1'b1, line_address(channel, port, 7, 900 + port)));
        void'(send(port, 1'b0, line_address(channel, port, 7, 900 + port)));
      end
    end
    fork
      receive_recovery(channel, cycle);
    join_none
  endtask

  task automatic wait_outcome(int channel, outcome_t outcome, int limit = 5000);
    int waited = 0;
    while (model.channel_outcome[channel] != outcome) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("channel %0d did not recover", channel));
        finish_fail();
      end
    end
  endtask

  // runs

  // full-rate workload, one channel per port
  task automatic test_workload();
    localparam int WARMUP = 300;
    localparam int WINDOW = 2000;
    longint count_start [CHANNEL_COUNT];
    longint total = 0;
    real start_ns;
    real end_ns;
    real gbps;

    note("workload: four ports at full rate");
    set_latency_all(8, 47);
    // Keep each port off the banks of its last three requests, so that every channel's traffic spans
    // at least four banks at any moment.
    for (int port = 0; port < 4; port++) begin
      int channel = (port + 1) % 4;
      bit [FABRIC_ADDR_BITS-1:0] written[$];
      bit [4:0] recent[$] = '{5'd31, 5'd31, 5'd31};
      for (int index = 0; index < WARMUP + WINDOW + 400; index++) begin
        bit write = written.size() < 16 || $urandom % 2 == 0;
        bit [FABRIC_ADDR_BITS-1:0] addr;
        do begin
          if (write) begin
            addr = line_address(channel, $urandom % 4, $urandom % 8, $urandom % 512);
          end else begin
            addr = written[$urandom % written.size()];
          end
        end while (addr[6:2] == recent[0] || addr[6:2] == recent[1] || addr[6:2] == recent[2]);
        if (write) begin
          written.push_back(addr);
        end
        void'(recent.pop_front());
        recent.push_back(addr[6:2]);
        void'(send(port, write, addr));
      end
    end

    wait_cycles(WARMUP);
    count_start = cmd_count;
    start_ns = $realtime;
    wait_cycles(WINDOW);
    end_ns = $realtime;
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      note($sformatf("channel %0d: %0d commands in %0d cycles", channel, cmd_count[channel] - count_start[channel],
                     WINDOW));
      total += cmd_count[channel] - count_start[channel];
    end
    for (int port = 0; port < 4; port++) begin
      if (port_queue[port].items.size() == 0) begin
        fail($sformatf("port %0d ran out of requests inside the window", port));
      end
    end
    gbps = 32.0 * real'(total) / (end_ns - start_ns);
    $display("FIGURE throughput_gbps %.2f", gbps);
    $display("FIGURE workload_start_ns %.1f", start_ns);
    $display("FIGURE workload_end_ns %.1f", end_ns);
    wait_quiet();
    if (gbps < THROUGHPUT_LIMIT) begin
      fail($sformatf("throughput %.2f GB/s below %.1f", gbps, THROUGHPUT_LIMIT));
    end
  endtask

  // Each channel rotates over exactly four banks, so a bank must take a command every fourth cycle.
  task automatic test_banks4();
    localparam int WARMUP = 200;
    localparam int WINDOW = 800;
    int slot_die [4] = '{0, 1, 2, 3};
    int slot_bank [4] = '{0, 3, 5, 6};
    longint count_start [CHANNEL_COUNT];
    real start_ns;
    real gbps;
    longint total = 0;

    note("four banks per channel at full rate");
    set_latency_all(8, 47);
    for (int port = 0; port < 4; port++) begin
      int rows[4][$];
      for (int index = 0; index < WARMUP + WINDOW + 300; index++) begin
        int slot = index % 4;
        bit write = rows[slot].size() < 4 || $urandom % 2 == 0;
        int row;
        if (write) begin
          row = int'($urandom % 64);
          rows[slot].push_back(row);
        end else begin
          row = rows[slot][$urandom % rows[slot].size()];
        end
        void'(send(port, write, line_address(port, slot_die[slot], slot_bank[slot], row)));
      end
    end

    wait_cycles(WARMUP);
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      count_start[channel] = cmd_count[channel];
    end
    start_ns = $realtime;
    wait_cycles(WINDOW);
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      note($sformatf("channel %0d: %0d commands in %0d cycles", channel, cmd_count[channel] - count_start[channel],
                     WINDOW));
      total += cmd_count[channel] - count_start[channel];
    end
    gbps = 32.0 * real'(total) / ($realtime - start_ns);
    $display("FIGURE four_bank_gbps %.2f", gbps);
    wait_quiet();
    if (gbps < THROUGHPUT_LIMIT) begin
      fail($sformatf("four-bank throughput %.2f GB/s below %.1f", gbps, THROUGHPUT_LIMIT));
    end
  endtask

  // single requests without contention
  task automatic test_latency();
    note("latency: single requests");
    set_latency_all(4, 47);
    probe_enabled = 1'b1;
    for (int index = 0; index < 16; index++) begin
      int port = index % 4;
      int channel = (index + index / 4) % 4;
      bit [FABRIC_ADDR_BITS-1:0] addr = line_address(channel, index % 4, (index * 3) % 8, 100 + index);
      send_wait(port, 1'b1, addr);
      wait_cycles(4);
      send_wait(port, 1'b0, addr);
      wait_cycles(4);
    end
    probe_enabled = 1'b0;
    $display("FIGURE req_to_cmd_cycles %0d", worst_req_to_cmd);
    $display("FIGURE rd_to_rsp_cycles %0d", worst_rd_to_rsp);
    if (worst_req_to_cmd > REQ_TO_CMD_LIMIT || worst_req_to_cmd <= 0) begin
      fail($sformatf("request to command took %0d cycles", worst_req_to_cmd));
    end
    if (worst_rd_to_rsp > RD_TO_RSP_LIMIT || worst_rd_to_rsp <= 0) begin
      fail($sformatf("read data to response took %0d cycles", worst_rd_to_rsp));
    end
  endtask

  // requests meeting on one line or channel
  task automatic test_same_line();
    bit [FABRIC_ADDR_BITS-1:0] first_line = line_address(0, 1, 2, 40);
    bit [FABRIC_ADDR_BITS-1:0] second_line = line_address(0, 2, 6, 41);
    int waited = 0;

    note("ordering: same line from one port with every tag credit out");
    set_latency_all(4, 47);
    send_wait(0, 1'b1, first_line);
    send_wait(0, 1'b1, second_line);
    set_latency(0, 100, 110);
    phy_max_pending[0] = 0;
    for (int index = 0; index < 24; index++) begin
      for (int port = 1; port < 4; port++) begin
        void'(send(port, 1'b0, line_address(0, (index + port) % 4, (index * 5 + port) % 8, 200 + index)));
      end
    end
    while (phy_pending[0] < TAG_CREDITS) begin
      @(posedge core_clk);
      waited++;
      if (waited > 500) begin
        fail($sformatf("only %0d reads in flight on PHY 0", phy_pending[0]));
        break;
      end
    end
    note("all tag credits of channel 0 held by reads in flight");
    void'(send(0, 1'b0, first_line));
    void'(send(0, 1'b1, first_line));
    void'(send(0, 1'b0, first_line));
    void'(send(0, 1'b1, second_line));
    void'(send(0, 1'b0, second_line));
    wait_quiet();
    if (phy_max_pending[0] != TAG_CREDITS) begin
      fail($sformatf("PHY 0 saw at most %0d reads in flight", phy_max_pending[0]));
    end
    set_latency(0, 4, 47);

    note("ordering: four ports on one line");
    for (int round = 0; round < 12; round++) begin
      bit [FABRIC_ADDR_BITS-1:0] addr = line_address(round % 4, $urandom % 4, $urandom % 8, 300 + round);
      send_wait((round + 1) % 4, 1'b1, addr);
      for (int port = 0; port < 4; port++) begin
        void'(send(port, (port + round) % 2 == 1, addr));
      end
      wait_quiet();
      for (int port = 0; port < 4; port++) begin
        void'(send(port, 1'b0, addr));
      end
      wait_quiet();
    end

    note("ordering: two ports share channel 3");
    fairness_base[0] = accepted_count[0];
    fairness_base[1] = accepted_count[1];
    fairness_watch = 1'b1;
    for (int index = 0; index < 48; index++) begin
      void'(send(0, 1'b1, line_address(3, index % 4, index % 8, 400 + index)));
      void'(send(1, 1'b1, line_address(3, (index + 2) % 4, (index + 4) % 8, 460 + index)));
    end
    wait_quiet();
    fairness_watch = 1'b0;

    full_queue_phase();
  endtask

  // Hold every tag credit with slow reads so that nothing issues, then fill every queue with writes.
  task automatic full_queue_phase();
    bit [FABRIC_ADDR_BITS-1:0] written[$];
    longint accepted_base [4];
    longint writes_base [CHANNEL_COUNT];
    int waited = 0;

    note("full queue: every tag credit held by slow reads");
    set_latency_all(200, 210);
    for (int index = 0; index < TAG_CREDITS; index++) begin
      for (int port = 0; port < 4; port++) begin
        void'(send(port, 1'b0, line_address((index + port) % 4, index % 4, (index / 4) % 8, 700 + index / 32)));
      end
    end
    while (phy_pending[0] + phy_pending[1] + phy_pending[2] + phy_pending[3] <
           CHANNEL_COUNT * TAG_CREDITS) begin
      @(posedge core_clk);
      waited++;
      if (waited > 300) begin
        fail($sformatf("only %0d, %0d, %0d and %0d reads in flight", phy_pending[0], phy_pending[1],
                       phy_pending[2], phy_pending[3]));
        break;
      end
    end

    // The queue takes QUEUE_DEPTH writes and the port's buffer two more.
    note("full queue: writes offered to every channel");
    accepted_base = accepted_count;
    writes_base = write_count;
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < QUEUE_DEPTH + 4; index++) begin
        bit [FABRIC_ADDR_BITS-1:0] addr = line_address(port, index % 4, (index * 3 + port) % 8, 720 + index);
        written.push_back(addr);
        void'(send(port, 1'b1, addr));
      end
    end
    wait_cycles(60);
    for (int port = 0; port < 4; port++) begin
      if (accepted_count[port] - accepted_base[port] != QUEUE_DEPTH + 2 ||
          write_count[port] != writes_base[port]) begin
        fail($sformatf("channel %0d: %0d writes accepted and %0d issued with every tag credit held", port,
                       accepted_count[port] - accepted_base[port], write_count[port] - writes_base[port]));
      end
    end
    note("full queue: every queue holds sixteen writes");
    wait_quiet();

    // Mix a busy bank with writes that pass it, so that lines free out of order.
    note("write lines freed out of order behind one busy bank per channel");
    set_latency_all(4, 47);
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 120; index++) begin
        bit [FABRIC_ADDR_BITS-1:0] addr;
        if (index % 4 != 3) begin
          addr = line_address(port, 0, 0, 740 + index % 16);
        end else begin
          addr = line_address(port, 1 + $urandom % 3, $urandom % 8, 740 + index % 16);
        end
        written.push_back(addr);
        void'(send(port, index % 8 != 5, addr));
      end
    end
    wait_quiet();

    note("full queue: reading every line back");
    foreach (written[index]) begin
      void'(send(index % 4, 1'b0, written[index]));
    end
    wait_quiet();
  endtask

  // long rsp_ready stall under writes
  task automatic test_stall();
    longint stalled_commands;

    note("backpressure: port 1 holds rsp_ready low");
    set_latency_all(4, 47);
    make_pool(48, 16);
    ready_mode[1] = READY_HOLD;
    for (int index = 0; index < 16; index++) begin
      void'(send(1, 1'b0, line_address(0, index % 4, (index * 3) % 8, 500 + index)));
    end
    wait_cycles(30);
    for (int index = 0; index < 300; index++) begin
      void'(send(0, 1'b1, line_address(0, index % 4, index % 8, 520 + index % 64)));
    end
    start_traffic(4'b1100, 100000, 50, 4'b1110, 0);
    watch_gaps(4'b1110);
    stalled_commands = cmd_count[0];
    wait_cycles(400);
    stalled_commands = cmd_count[0] - stalled_commands;
    note($sformatf("channel 0 issued %0d commands while port 1 stalled", stalled_commands));
    ready_mode[1] = READY_ALWAYS;
    wait_cycles(100);
    gap_watch = '0;
    stop_traffic();
    wait_quiet();
  endtask

  // Offer a ring command once the hub must have seen a core reset. It must wait for the drain.
  task automatic ring_during_core_reset();
    bit [31:0] value;
    wait (ring_core_reset_age == RING_CORE_RESET_GRACE);
    ring_read(2, REG_STATUS, value);
    if (ring_accept_cycle < core_release_ring_cycle) begin
      fail("ring command taken before the core reset ended");
    end else if ((ring_accept_cycle - core_release_ring_cycle) * ring_period >
                 (READ_DRAIN_CYCLES + 12) * core_period + 5 * ring_period) begin
      fail($sformatf("ring command taken %0d ring cycles after the core reset",
                     ring_accept_cycle - core_release_ring_cycle));
    end
  endtask

  // Issue a ring command that needs the core logic of node 3, and reset the core once the hub has it.
  task automatic core_reset_under_ring_command(bit [7:0] addr, bit write, int cycles_low);
    fork
      begin
        bit error;
        bit [31:0] value;
        bit cancelled;
        ring_access(write, 3, addr, write ? 32'h1 : 32'h0, error, value, cancelled);
        if (!error || cancelled) begin
          fail("ring command taken before a core reset answered without an error");
        end
      end
    join_none
    while (!ring_busy) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
    core_reset(cycles_low);
    core_release();
  endtask

  // The monitor sees a command one edge after the PHY register launches it.
  function automatic void check_restart(longint seen_cycle, longint release_cycle, int edges, string what);
    longint launch = seen_cycle - 1 - release_cycle;
    note($sformatf("%s launched at edge %0d after the release", what, launch));
    if (seen_cycle < 0 || launch < edges || launch > edges + 1) begin
      fail($sformatf("%s launched at edge %0d after the release, expected %0d or %0d", what, launch, edges,
                     edges + 1));
    end
  endfunction

  // core reset in mid-traffic
  task automatic core_reset_phase();
    ssc_request first[4];

    note("core reset in mid-traffic");
    make_pool(48, 16);
    fill_pool();
    set_ready_all(READY_RANDOM, 80);
    start_traffic(4'b1111, 100000, 50, 4'b1111, 2);
    wait_cycles(300);
    fork
      ring_during_core_reset();
    join_none
    core_reset(40);
    for (int port = 0; port < 4; port++) begin
      first[port] = send(port, 1'b1, pool[port]);
    end
    void'(send(1, 1'b0, pool[1]));
    void'(send(2, 1'b1, line_address(2, 0, 4, TRAIN_ROW)));
    core_release();
    wait_cycles(3);
    foreach (first[port]) begin
      if (first[port].offer_cycle != core_release_cycle + 2) begin
        fail($sformatf("port %0d: first request after reset offered at cycle %0d", port,
                       first[port].offer_cycle));
      end
    end
    wait_traffic();
    wait_quiet();

    // time each channel's core drain
    foreach (first[port]) begin
      check_restart(first[port].phy_cycle, core_release_cycle, CORE_RESTART_EDGES,
                    $sformatf("channel %0d: first write after the core reset", port));
    end
    while (ring_owned) begin
      @(posedge core_clk);
    end
    train(4'b1111, 4'b1111, 1, 1, 1'b0);
    set_ready_all(READY_ALWAYS, 100);
    verify_pool();
  endtask

  task automatic receive_reset_phases();
    bit [FABRIC_ADDR_BITS-1:0] lines[$];
    longint base_data;
    longint base_error;
    longint base_reads;
    longint base_writes;
    longint hold_start;
    longint release_cycle;
    int waited;
    bit [31:0] status;

    note("receive reset of channel 0 with reads offered from the first cycle after");
    wait_quiet();
    receive_reset(0, 20, 4'b0000);
    release_cycle = cycle;
    model.first_read_seen[0] = 1'b0;
    for (int index = 0; index < 100; index++) begin
      void'(send(index % 2 == 0 ? 0 : 3, 1'b0, line_address(0, index % 4, index % 8, 960 + index / 8)));
    end
    wait_quiet();
    check_restart(model.first_read_seen[0] ? model.first_read_cycle[0] : -1, release_cycle, RX_RESTART_EDGES,
                  "channel 0: first read after the receive reset");

    for (int index = 0; index < 40; index++) begin
      lines.push_back(line_address(2, index % 4, (index / 4) % 8, 600 + index));
      void'(send(0, 1'b1, lines[index]));
    end
    wait_quiet();

    note("receive reset with 40 read lines waiting behind a stalled port");
    set_latency(2, 20, 47);
    ready_mode[0] = READY_HOLD;
    hold_start = cycle;
    base_data = model.port_data_responses[0];
    base_error = model.port_error_responses[0];
    base_reads = read_count[2];
    foreach (lines[index]) begin
      void'(send(0, 1'b0, lines[index]));
    end
    waited = 0;
    while (read_count[2] - base_reads < 40 || phy_pending[2] != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 600) begin
        fail("reads of channel 2 did not all return from the PHY");
        break;
      end
    end
    wait_cycles(10);
    receive_reset(2, 20, 4'b0010);
    wait_cycles(200 - int'(cycle - hold_start));
    ready_mode[0] = READY_ALWAYS;
    wait_quiet();
    note($sformatf("port 0: %0d data and %0d error responses", model.port_data_responses[0] - base_data,
                   model.port_error_responses[0] - base_error));
    if (model.port_error_responses[0] - base_error < 24) begin
      fail("reads left in the tag FIFO at the receive reset were answered with data");
    end
    wait_outcome(2, EXPECT_DATA);
    foreach (lines[index]) begin
      void'(send(0, 1'b0, lines[index]));
    end
    wait_quiet();

    note("receive reset with reads in flight in the PHY");
    set_latency(2, 40, 47);
    base_reads = read_count[2];
    foreach (lines[index]) begin
      if (index < 30) begin
        void'(send(1, 1'b0, lines[index]));
      end
    end
    while (read_count[2] - base_reads < 15) begin
      @(posedge core_clk);
    end
    receive_reset(2, 12, 4'b1000);
    wait_quiet();
    wait_outcome(2, EXPECT_DATA);
    foreach (lines[index]) begin
      void'(send(1, 1'b0, lines[index]));
    end
    void'(send(1, 1'b0, line_address(2, 1, 7, 901)));
    void'(send(3, 1'b0, line_address(2, 3, 7, 903)));
    wait_quiet();
    set_latency(2, 4, 47);

    note("receive reset of channel 1 held under traffic on every port");
    make_pool(48, 16);
    fill_pool();
    set_ready_all(READY_RANDOM, 80);
    start_traffic(4'b1111, 100000, 50, 4'b1111, 0);
    wait_cycles(100);
    base_writes = write_count[1];
    watch_gaps(4'b1101);
    fork
      begin
        wait_cycles(200);
        ring_read(1, REG_STATUS, status);
        if (!status[STATUS_STOPPED]) begin
          fail("channel 1 STATUS does not show the receive reset");
        end
      end
    join_none
    receive_reset(1, 400, 4'b0000);
    gap_watch = '0;
    note($sformatf("channel 1 wrote %0d lines during the receive reset", write_count[1] - base_writes));
    if (write_count[1] - base_writes < 20) begin
      fail("writes to channel 1 stopped during its receive reset");
    end
    wait_cycles(100);
    stop_traffic();
    wait_quiet();
    wait_outcome(1, EXPECT_DATA);
    set_ready_all(READY_ALWAYS, 100);
    verify_pool();
    ring_read(1, REG_STATUS, status);
    if (status[STATUS_STOPPED] || !status[STATUS_TRAINED]) begin
      fail($sformatf("channel 1 STATUS 0x%02h after the receive reset", status));
    end
  endtask

  task automatic ring_reset_phase();
    bit [31:0] value;
    bit error;
    bit cancelled;
    longint release_ring_cycle;

    make_pool(48, 16);
    fill_pool();
    set_ready_all(READY_RANDOM, 80);
    start_traffic(4'b1111, 100000, 50, 4'b1111, 0);
    ring_write(SPINE_NODE, REG_SCRATCH, 32'ha5c3_0f96);
    ring_expect(SPINE_NODE, REG_SCRATCH, 32'ha5c3_0f96);
    ring_write(0, REG_SETTLE, 5);
    ring_expect(0, REG_SETTLE, 5);

    note("ring reset with a lane read in flight");
    watch_gaps(4'b1111);
    fork
      begin
        ring_access(1'b0, 3, REG_LANE + 8'd9, 32'h0, error, value, cancelled);
        if (!cancelled) begin
          fail("ring command in flight answered across a ring reset");
        end
      end
    join_none
    while (!ring_busy) begin
      @(posedge ring_clk);
    end
    wait_ring_cycles(2);
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    wait_ring_cycles(12);
    while (ring_busy) begin
      @(posedge ring_clk);
    end

    // offer a command for the first ring cycle after the release
    fork
      ring_expect(SPINE_NODE, REG_SCRATCH, 32'h0);
    join_none
    #(ring_period * 0.4);
    ring_rst_n = 1'b1;
    release_ring_cycle = ring_cycle + 1;
    note("ring reset released");
    wait_ring_cycles(1);
    while (ring_owned) begin
      @(posedge ring_clk);
    end
    if (ring_accept_cycle - release_ring_cycle > 6) begin
      fail($sformatf("ring command taken %0d ring cycles after the ring reset", ring_accept_cycle - release_ring_cycle));
    end
    ring_expect(0, REG_SETTLE, 16);
    ring_expect(SPINE_NODE, REG_TIMEOUT, 255);
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      ring_read(channel, REG_STATUS, value);
      if (!value[STATUS_TRAINED]) begin
        fail($sformatf("channel %0d lost its training in a ring reset", channel));
      end
    end
    gap_watch = '0;

    note("core handshakes through the ring after its reset");
    check_lane_register(2, 5);
    check_lane_register(3, 9);
    train(4'b0100, 4'b0100, 3, 2, 1'b1);
    stop_traffic();
    wait_quiet();
    set_ready_all(READY_ALWAYS, 100);
    verify_pool();
  endtask

  // each reset alone in mid-traffic
  task automatic test_resets();
    core_reset_phase();
    receive_reset_phases();
    ring_reset_phase();
  endtask

  // short core reset with reads in flight on a slow PHY
  task automatic test_core_reset_slow_phy();
    // The model drives a line one receive edge before the channel samples it, so 79 gives a round trip
    // of 80 cycles. Lines of reads launched just before the reset then arrive after the 64-cycle drain.
    localparam int SLOW_LATENCY = 79;
    int pending [CHANNEL_COUNT];
    ssc_request first [4];
    real edge_one;
    int waited = 0;

    note("core reset with reads in flight on a PHY of 80 cycles");
    make_pool(64, 16);
    fill_pool();
    set_latency_all(SLOW_LATENCY, SLOW_LATENCY);
    start_traffic(4'b1111, 100000, 10, 4'b1111, 0);
    wait_cycles(200);

    // check the reads in flight at the reset
    pending = phy_pending;
    note($sformatf("reads in flight at PHYs 0 to 3: %0d, %0d, %0d, %0d", pending[0], pending[1], pending[2],
                   pending[3]));
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      if (pending[channel] <= 30) begin
        fail($sformatf("PHY %0d: only %0d reads in flight before the core reset", channel, pending[channel]));
      end
    end

    // hold the pin low across four core edges, with a write offered for the first cycle after
    core_reset(5);
    for (int port = 0; port < 4; port++) begin
      first[port] = send(port, 1'b1, pool[port]);
    end
    core_release();
    @(posedge core_clk);
    edge_one = $realtime;

    // check that lines are still owed at the 68th edge, when a drain of 64 cycles would end
    wait_cycles(READ_DRAIN_CYCLES + 3);
    pending = phy_pending;
    note($sformatf("lines still owed at the end of the drain: %0d, %0d, %0d, %0d", pending[0], pending[1],
                   pending[2], pending[3]));
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      if (pending[channel] == 0) begin
        fail($sformatf("PHY %0d: every old line returned inside the drain", channel));
      end
    end

    // wait for the last owed lines
    while (phy_pending[0] + phy_pending[1] + phy_pending[2] + phy_pending[3] != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100) begin
        fail("old lines still owed 100 cycles after the drain");
        break;
      end
    end
    wait_traffic();
    wait_quiet();

    // The drain ends at the third core edge after the receive edge that follows the last owed line's
    // sampling edge, and the first write reaches the PHY nine edges after the drain.
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      real follow = phy_sample_time[channel] + rx_period[channel];
      int drain_end = int'($floor((follow - edge_one) / core_period)) + 4;
      drain_end = drain_end > READ_DRAIN_CYCLES + 4 ? drain_end : READ_DRAIN_CYCLES + 4;
      check_restart(first[channel].phy_cycle, core_release_cycle, drain_end + CORE_RESTART_EDGES -
                    READ_DRAIN_CYCLES - 4, $sformatf("channel %0d: first write after the core reset", channel));
    end

    // retrain once every channel's core logic is ready again
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      bit [31:0] status = '0;
      while (!status[STATUS_READY]) begin
        ring_read(channel, REG_STATUS, status);
      end
    end
    train(4'b1111, 4'b1111, 1, 1, 1'b0);

    // read back fresh lines
    note("reads of fresh lines after the retraining");
    make_pool(64, 16);
    fill_pool();
    verify_pool();
  endtask

  // Training and a receive reset on a PHY whose round trip is longer than the 48 cycles of full bandwidth.
  // The receive reset is held low for the interface's minimum of eight core cycles (8.15 here). The PHY
  // model drops every line that would return more than 48 cycles after its command while the reset is
  // low, as the interface allows, so every later read must return its own line. The reads offered just
  // before the fall reach the PHY in every cycle up to the channel's stop, the last at the sixth core edge
  // after the fall; a pulse of three cycles lets three of them reach it after the rise, and their lines
  // then answer later reads. The bench has neither the pin's delay to the synchronizer nor
  // metastability, so here the minimum holds with about two cycles in hand.
  task automatic test_rx_reset_slow_phy();
    localparam int RX_RESET_LEAD = 6;
    longint dropped;

    note("training of channel 0 at a round trip of 60 to 100 cycles");
    set_latency_all(59, 99);
    train(4'b0001, 4'b0001, 1, 2, 1'b0, 1'b1, 1'b1);

    note("receive reset of channel 0 for the minimum low time on a round trip of 90 cycles");
    set_latency_all(89, 89);
    make_pool(64, 16);
    fill_pool();
    start_traffic(4'b0011, 100000, 50, 4'b0001, 0);
    wait_cycles(300);
    if (phy_pending[0] <= 20) begin
      fail($sformatf("PHY 0: only %0d reads in flight before the receive reset", phy_pending[0]));
    end
    dropped = phy_dropped[0];
    // With the tag credits back, offer reads on every port, so that the channel picks a read in each
    // cycle up to its stop while older lines are still on their way
    stop_traffic();
    while (phy_pending[0] > 16) begin
      @(posedge core_clk);
    end
    for (int index = 0; index < 32; index++) begin
      void'(send(index % 4, 1'b0, pool_pick(4'b0001)));
    end
    // the first of them reach the PHY about eight cycles after they are offered
    wait_cycles(RX_RESET_LEAD);
    receive_reset(0, 8, 4'b0000);
    wait_quiet();
    wait_outcome(0, EXPECT_DATA);
    note($sformatf("PHY 0 dropped %0d lines at the receive reset", phy_dropped[0] - dropped));
    if (phy_dropped[0] == dropped) begin
      fail("PHY 0 dropped no line at the receive reset, so no read outlived the 48-cycle bound");
    end

    note("reads and writes of channel 0 after the receive reset");
    start_traffic(4'b1111, 200, 30, 4'b0001, 0);
    wait_traffic();
    wait_quiet();
    verify_pool();
  endtask

  task automatic check_lane_register(int channel, int lane);
    bit [31:0] value;
    bit [31:0] expected;
    ring_read(channel, REG_LANE + 8'(lane), value);
    if (lane_dead[channel][lane]) begin
      if (value[18] || value[5:0] != 0) begin
        fail($sformatf("channel %0d LANE %0d: 0x%05h for a lane without a window", channel, lane, value));
      end
      return;
    end else begin
      expected = {13'h0, 1'b1, 6'(lane_low[channel][lane]), 6'(lane_high[channel][lane]),
                  6'(lane_centre(channel, lane))};
    end
    if (value != expected) begin
      fail($sformatf("channel %0d LANE %0d: 0x%05h, expected 0x%05h", channel, lane, value, expected));
    end
  endtask

  // Send a second TRAIN once the sweep has reached a code. The run must carry on without a restart.
  task automatic train_again_midway(int channel, int code);
    int waited = 0;
    while (!phy_training[channel]) begin
      @(posedge core_clk);
    end
    @(posedge core_clk);
    while (sweep_code[channel] < code) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("channel %0d: sweep never reached code %0d", channel, code));
        return;
      end
    end
    ring_write(channel, REG_CONTROL, 32'h2);
    note($sformatf("second TRAIN to channel %0d answered at code %0d", channel, sweep_code[channel]));
    if (sweep_done[channel] || !phy_training[channel]) begin
      fail($sformatf("second TRAIN to channel %0d answered after the sweep", channel));
    end
  endtask

  // training against traffic, failures and resets
  task automatic test_training();
    make_pool(48, 16);
    fill_pool();
    set_ready_all(READY_RANDOM, 80);

    note("retraining channel 0 with traffic outstanding and a second TRAIN");
    start_traffic(4'b1111, 100000, 50, 4'b1111, 0);
    wait_cycles(100);
    fork
      train_again_midway(0, 20);
    join_none
    train(4'b0001, 4'b0001, 5, 2, 1'b1);
    for (int lane = 0; lane < LANE_COUNT; lane += 31) begin
      check_lane_register(0, lane);
    end
    check_lane_register(0, 3);
    ring_expect(0, REG_FAIL_COUNT, 0);

    note("training channel 1 with lane 77 dead");
    break_lane_at_training(1, 77);
    train(4'b0010, 4'b0000, 2, 3, 1'b0);
    ring_expect(1, REG_FAIL_COUNT, 1);
    check_lane_register(1, 77);
    check_lane_register(1, 76);
    wait_cycles(300);

    note("training channel 1 again with the lane repaired");
    set_lane_dead(1, 77, 1'b0);
    train(4'b0010, 4'b0010, 2, 12, 1'b0);
    ring_expect(1, REG_FAIL_COUNT, 0);
    check_lane_register(1, 77);
    wait_cycles(200);

    note("core reset in the middle of a training run");
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      phy_training[channel] = 1'b1;
      ring_write(channel, REG_CONTROL, 32'h2);
    end
    wait_cycles(300);
    begin
      bit [31:0] status;
      ring_read(0, REG_STATUS, status);
      if (!status[STATUS_BUSY]) begin
        fail("channel 0 not training when the core reset comes");
      end
    end
    core_reset_under_ring_command(REG_LANE + 8'd3, 1'b0, 30);
    wait_traffic();
    wait_quiet();
    while (ring_owned) begin
      @(posedge core_clk);
    end

    note("reads before training again");
    set_ready_all(READY_ALWAYS, 100);
    verify_pool();
    train(4'b1111, 4'b1111, 6, 3, 1'b0);
    verify_pool();

    note("TRAIN without UPDATE after new settings in the ring");
    train(4'b1111, 4'b1111, 9, 5, 1'b0, 1'b0);
    verify_pool();
  endtask

  // Write each of a node's writable registers, then the others and CONTROL, and read the first back,
  // so that an address decode that also hits a neighbour shows.
  task automatic check_ring_neighbours(int channel);
    bit [7:0] registers [3] = '{REG_SEED, REG_SETTLE, REG_LINES};
    for (int round = 0; round < 3; round++) begin
      bit [31:0] values [3];
      bit [3:0] lines = 4'(1 + $urandom % 8);
      bit [7:0] settle = {4'(1 + $urandom % 15), ~lines};

      // keep every pair of values apart in the bits they share
      values[0] = {$urandom} | 32'h0100_0000;
      values[0][7:0] = settle ^ 8'h80;
      values[1] = 32'(settle);
      values[2] = 32'(lines);
      for (int step = 0; step < 3; step++) begin
        int index = (round + step) % 3;
        ring_write(channel, registers[index], values[index]);
      end
      ring_write(channel, REG_CONTROL, 32'h0);
      ring_expect(channel, registers[round], values[round]);
    end
  endtask

  // Hold both resets and park the ring clock while its period changes, so that no ring register sees a
  // short cycle.
  task automatic restart_ring_clock(real ratio, real phase);
    note($sformatf("ring clock restarted at %.2f core cycles, first edge %.2f ns after a core edge", ratio,
                   phase * core_period));
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    core_reset(40);
    ring_parked = 1'b1;
    @(negedge ring_clk);
    ring_period = ratio * core_period;
    @(posedge core_clk);
    #(phase * core_period);
    ring_parked = 1'b0;
    wait_ring_cycles(6);
    #(ring_period * 0.4);
    ring_rst_n = 1'b1;
    note("ring reset released");
    core_release();
  endtask

  // ring registers, errors and the reserved row
  task automatic test_ring();
    bit [31:0] value;

    note("ring: reset values");
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      ring_expect(channel, REG_CONTROL, 0);
      ring_expect(channel, REG_STATUS, 32'h1 << STATUS_READY);
      ring_expect(channel, REG_SETTLE, 16);
      ring_expect(channel, REG_LINES, 4);
      ring_expect(channel, REG_SEED, 1);
      ring_expect(channel, REG_FAIL_COUNT, 0);
      ring_expect(channel, REG_LANE, 0);
      ring_expect(channel, 8'hff, 0);
    end
    ring_expect(SPINE_NODE, REG_ID, DESIGN_ID);
    ring_expect(SPINE_NODE, REG_SCRATCH, 0);
    ring_expect(SPINE_NODE, REG_TIMEOUT, 255);

    note("ring: each register written, then its neighbours, then read back");
    ring_write(SPINE_NODE, REG_SCRATCH, 32'h1234_5678);
    ring_write(SPINE_NODE, REG_TIMEOUT, 200);
    ring_expect(SPINE_NODE, REG_SCRATCH, 32'h1234_5678);
    ring_write(SPINE_NODE, REG_TIMEOUT, 255);
    ring_write(SPINE_NODE, REG_SCRATCH, 32'hedcb_a987);
    ring_expect(SPINE_NODE, REG_TIMEOUT, 255);
    ring_expect(SPINE_NODE, REG_SCRATCH, 32'hedcb_a987);
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      check_ring_neighbours(channel);
    end
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      ring_expect(channel, REG_SETTLE, ring_settle[channel]);
      ring_expect(channel, REG_LINES, ring_lines[channel]);
      ring_expect(channel, REG_SEED, ring_seed[channel]);
      ring_expect(channel, REG_CONTROL, 0);
    end

    // The CONTROL writes above carried no UPDATE, so the core logic must still train with reset values.
    note("ring: TRAIN without any UPDATE since the core reset");
    train(4'b1111, 4'b1111, 7, 2, 1'b0, 1'b0);

    // Seed 0 must give the pattern of seed 1, and other seeds other patterns.
    ring_write(0, REG_SEED, 0);
    ring_write(1, REG_SEED, 1);
    ring_write(2, REG_SEED, 32'h8000_0000 | $urandom);
    ring_write(3, REG_SEED, 32'h0001_0000 | $urandom);

    note("ring: error answers");
    for (int node = 5; node < 8; node++) begin
      ring_read(node, REG_STATUS, value, 1'b1);
      ring_write(node, REG_SCRATCH, 32'h1, 1'b1);
    end
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      ring_read(channel, 8'h06, value, 1'b1);
      ring_read(channel, 8'h7f, value, 1'b1);
      ring_write(channel, REG_STATUS, 32'h1, 1'b1);
      ring_write(channel, REG_FAIL_COUNT, 32'h1, 1'b1);
      ring_write(channel, REG_LANE + 8'h10, 32'h1, 1'b1);
    end
    ring_read(SPINE_NODE, 8'h03, value, 1'b1);
    ring_read(SPINE_NODE, 8'h80, value, 1'b1);
    ring_write(SPINE_NODE, REG_ID, 32'h0, 1'b1);
    ring_expect(SPINE_NODE, REG_ID, DESIGN_ID);

    note("ring: time-out");
    ring_write(SPINE_NODE, REG_TIMEOUT, 1);
    ring_expect(SPINE_NODE, REG_TIMEOUT, 1);
    ring_read(3, REG_STATUS, value, 1'b1);
    wait_ring_cycles(60);
    ring_write(SPINE_NODE, REG_TIMEOUT, 255);
    ring_expect(3, REG_STATUS, (32'h1 << STATUS_READY) | (32'h1 << STATUS_TRAINED));

    // Hold the reset for ten ring cycles, so that the command is offered inside it at any ratio.
    note("ring: command offered during a core reset");
    fork
      ring_during_core_reset();
    join_none
    core_reset(int'($ceil(10 * ring_period / core_period)));
    core_release();
    wait_cycles(1);
    while (ring_owned) begin
      @(posedge core_clk);
    end

    note("ring: core reset under a command for the core logic");
    core_reset_under_ring_command(REG_CONTROL, 1'b1, 40);
    while (ring_owned) begin
      @(posedge core_clk);
    end
    ring_expect(SPINE_NODE, REG_SCRATCH, 32'hedcb_a987);

    // Send the reserved row once untrained, where reads fail anyway, and once trained.
    for (int trained = 0; trained < 2; trained++) begin
      if (trained != 0) begin
        train(4'b1111, 4'b1111, 1, 0, 1'b0);
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
          ring_expect(channel, REG_STATUS, (32'h1 << STATUS_READY) | (32'h1 << STATUS_TRAINED));
        end
      end
      note("reserved row from every port");
      for (int port = 0; port < 4; port++) begin
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
          bit [FABRIC_ADDR_BITS-1:0] normal = line_address(channel, port, (channel + port) % 8, 5 + port);
          bit [FABRIC_ADDR_BITS-1:0] reserved = line_address(channel, port, (channel + port) % 8, TRAIN_ROW);
          void'(send(port, 1'b1, normal));
          void'(send(port, 1'b1, reserved));
          void'(send(port, 1'b0, reserved));
          void'(send(port, 1'b0, normal));
        end
      end
      wait_quiet();
    end
  endtask

  // random traffic over a few shared lines
  task automatic test_random();
    int lines = 12 + int'($urandom % 24);
    int ready = 40 + int'($urandom % 50);

    note($sformatf("random traffic over %0d shared lines, rsp_ready %0d%%", lines, ready));
    set_latency_all(4, 47);
    make_pool(lines, 4);
    set_ready_all(READY_RANDOM, ready);
    start_traffic(4'b1111, 800, 50, 4'b1111, 3);
    wait_traffic();
    wait_quiet();
    set_ready_all(READY_ALWAYS, 100);
    verify_pool();
  endtask

  // main sequence

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    void'($urandom(seed));

    // Slow one receive clock where reads are light, because a slower receive clock throttles reads.
    if (test_name == "resets" || test_name == "random") begin
      rx_period[3] = 1.008;
    end

    // Let the ring clock drift against the core clock where ring commands cross to the core logic.
    if (test_name == "ring" || test_name == "training") begin
      ring_period = 4.013;
    end
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      rx_period[channel] *= core_period;
      rx_phase[channel] *= core_period;
      make_windows(channel, seed);
      phy_settle[channel] = 2;
    end

    // Pass every code where a training run must centre each lane at code 31.
    if (test_name == "core_reset_slow_phy") begin
      for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
        open_windows(channel);
      end
    end
    set_latency_all(2, 8);
    model = new;
    note($sformatf("run %s, seed %0d, core_clk %.3f ns", test_name, seed, core_period));

    case (test_name)
      "workload": watchdog_cycles = 20000;
      "resets": watchdog_cycles = 60000;
      "ring": watchdog_cycles = 90000;
      default: watchdog_cycles = 30000;
    endcase
    fork
      begin
        #(watchdog_cycles * core_period);
        fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
        finish_fail();
      end
    join_none

    // reset every domain
    clocks_running = 1'b1;
    #(core_period * 24.3);
    for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
      rx_rst_n[channel] = 1'b1;
    end
    #(core_period * 20.2);
    ring_rst_n = 1'b1;
    #(core_period * 1.1);
    core_release();

    if (test_name == "ring") begin
      test_ring();
      restart_ring_clock(RING_SLOW_RATIO, RING_SLOW_PHASE);
      test_ring();
    end else begin
      train(4'b1111, 4'b1111, 1, 1, 1'b0);
      case (test_name)
        "workload": test_workload();
        "banks4": test_banks4();
        "latency": test_latency();
        "same_line": test_same_line();
        "stall": test_stall();
        "resets": test_resets();
        "training": test_training();
        "random": test_random();
        "core_reset_slow_phy": test_core_reset_slow_phy();
        "rx_reset_slow_phy": test_rx_reset_slow_phy();
        default: fail($sformatf("no run named %s", test_name));
      endcase
    end

    wait_quiet();
    note($sformatf("%0d responses checked: %0d with data, %0d read errors", model.responses,
                   model.data_responses, model.error_responses));
    if (settle_excess_high >= 0) begin
      note($sformatf("pattern reads %0d to %0d cycles after TRAIN_SETTLE", settle_excess_low,
                     settle_excess_high));
    end
    $display("FIGURE cycles %0d", cycle);
    if (error_count != 0) begin
      finish_fail();
    end else if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
