// Channel partition

module ssc_channel
  import ssc_pkg::*;
(
  // clocks and resets
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          phy_rx_clk,
  input  logic                          phy_rx_rst_n,

  // test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [CHANNEL_SCAN_CHAINS-1:0] scan_in,
  output logic [CHANNEL_SCAN_CHAINS-1:0] scan_out,

  // requests from the spine
  input  logic                          req_valid,
  input  logic                          req_write,
  input  logic [CHANNEL_ADDR_BITS-1:0]  req_addr,
  input  logic [CHANNEL_TAG_BITS-1:0]   req_tag,
  input  logic [LINE_BITS-1:0]          req_data,
  output logic                          req_credit,

  // responses to the spine
  output logic                          rsp_valid,
  output logic                          rsp_write,
  output logic                          rsp_error,
  output logic [CHANNEL_TAG_BITS-1:0]   rsp_tag,
  output logic [LINE_BITS-1:0]          rsp_data,
  input  logic                          rsp_credit,

  // configuration ring
  input  logic                          ring_in_valid,
  input  logic                          ring_in_response,
  input  logic [RING_HOP_BITS-1:0]      ring_in_hop,
  input  logic                          ring_in_write,
  input  logic                          ring_in_error,
  input  logic [RING_ADDR_BITS-1:0]     ring_in_addr,
  input  logic [RING_DATA_BITS-1:0]     ring_in_data,
  output logic                          ring_out_valid,
  output logic                          ring_out_response,
  output logic [RING_HOP_BITS-1:0]      ring_out_hop,
  output logic                          ring_out_write,
  output logic                          ring_out_error,
  output logic [RING_ADDR_BITS-1:0]     ring_out_addr,
  output logic [RING_DATA_BITS-1:0]     ring_out_data,

  // PHY command and write data
  output logic                          phy_cmd_valid,
  output logic                          phy_cmd_write,
  output logic [DIE_COUNT-1:0]          phy_cmd_die,
  output logic [BANK_BITS-1:0]          phy_cmd_bank,
  output logic [ROW_BITS-1:0]           phy_cmd_row,
  output logic [LINE_BITS-1:0]          phy_wr_data,

  // PHY read data
  input  logic                          phy_rd_valid,
  input  logic [LINE_BITS-1:0]          phy_rd_data,

  // PHY sideband
  output logic                          phy_sb_valid,
  output logic                          phy_sb_broadcast,
  output logic [LANE_BITS-1:0]          phy_sb_lane,
  output logic [CODE_BITS-1:0]          phy_sb_code
);

  // boundary reset registers
  logic core_rst_q_n;
  logic ring_rst_q_n;

  always_ff @(posedge core_clk) begin
    core_rst_q_n <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q_n <= ring_rst_n;
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  // ingress to scheduler and write-data queue
  logic                        alloc_valid;
  logic                        alloc_write;
  logic                        alloc_error;
  logic [BANK_ID_BITS-1:0]     alloc_bank;
  logic [ROW_BITS-1:0]         alloc_row;
  logic [CHANNEL_TAG_BITS-1:0] alloc_tag;
  logic [LINE_INDEX_BITS-1:0]  alloc_line;
  logic                        line_write;
  logic [LINE_BITS-1:0]        line_write_data;
  logic [LINE_INDEX_BITS-1:0]  free_line;

  // scheduler pick
  logic                        pick_valid;
  logic                        pick_write;
  logic                        pick_error;
  logic                        pick_train;
  logic [BANK_ID_BITS-1:0]     pick_bank;
  logic [ROW_BITS-1:0]         pick_row;
  logic [CHANNEL_TAG_BITS-1:0] pick_tag;
  logic [LINE_INDEX_BITS-1:0]  pick_line;
  logic                        entry_freed;
  logic                        scheduler_idle;
  logic                        tag_credit_return;

  // formatter to write-data queue
  logic                        line_read;
  logic [LINE_INDEX_BITS-1:0]  line_read_index;
  logic [LINE_BITS-1:0]        line_read_data;
  logic                        formatter_empty;

  // read-return FIFO to response
  logic                        rx_reset_core;
  logic                        line_available;
  logic                        line_pop;
  logic [LINE_BITS-1:0]        line_pop_data;
  logic                        realign;
  logic                        read_command;
  logic                        lines_owed;

  // a read command in the PHY transmit register, counted until its line returns
  assign read_command = phy_cmd_valid && !phy_cmd_write;

  // channel state
  logic                        core_ready;
  logic                        rx_stopped;
  logic                        trained;
  logic                        fabric_read_block;

  // training
  logic                        train_hold;
  logic                        train_cmd_valid;
  logic                        train_cmd_write;
  logic [BANK_ID_BITS-1:0]     train_cmd_bank;
  logic                        train_cmd_taken;
  logic                        train_data_take;
  logic [LINE_BITS-1:0]        train_wr_data;
  logic                        train_rd_valid;
  logic                        train_rd_error;
  logic [LINE_BITS-1:0]        train_rd_data;
  logic                        train_sb_valid;
  logic                        train_sb_broadcast;
  logic [LANE_BITS-1:0]        train_sb_lane;
  logic [CODE_BITS-1:0]        train_sb_code;
  logic                        train_start;
  logic                        train_busy;
  logic                        train_failed;
  logic [LANE_BITS:0]          train_fail_count;
  logic [LANE_BITS-1:0]        lane_select;
  logic [3*CODE_BITS:0]        lane_info;

  // configuration shadow in the core domain
  logic [7:0]                  cfg_settle;
  logic [3:0]                  cfg_lines;
  logic [31:0]                 cfg_seed;

  // reads answer with an error while untrained or in receive reset
  assign fabric_read_block = !trained || rx_stopped;

  ssc_ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (core_rst_q_n),
    .test_mode         (test_mode),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_tag           (req_tag),
    .req_data          (req_data),
    .req_credit        (req_credit),
    .core_ready        (core_ready),
    .entry_freed       (entry_freed),
    .free_line         (free_line),
    .line_write        (line_write),
    .line_write_data   (line_write_data),
    .alloc_valid       (alloc_valid),
    .alloc_write       (alloc_write),
    .alloc_error       (alloc_error),
    .alloc_bank        (alloc_bank),
    .alloc_row         (alloc_row),
    .alloc_tag         (alloc_tag),
    .alloc_line        (alloc_line)
  );

  ssc_scheduler u_scheduler (
    .clk               (core_clk),
    .rst_n             (core_rst_q_n),
    .test_mode         (test_mode),
    .alloc_valid       (alloc_valid),
    .alloc_write       (alloc_write),
    .alloc_error       (alloc_error),
    .alloc_bank        (alloc_bank),
    .alloc_row         (alloc_row),
    .alloc_tag         (alloc_tag),
    .alloc_line        (alloc_line),
    .fabric_read_block (fabric_read_block),
    .rx_stopped        (rx_stopped),
    .train_hold        (train_hold),
    .train_cmd_valid   (train_cmd_valid),
    .train_cmd_write   (train_cmd_write),
    .train_cmd_bank    (train_cmd_bank),
    .train_cmd_taken   (train_cmd_taken),
    .tag_credit_return (tag_credit_return),
    .pick_valid        (pick_valid),
    .pick_write        (pick_write),
    .pick_error        (pick_error),
    .pick_train        (pick_train),
    .pick_bank         (pick_bank),
    .pick_row          (pick_row),
    .pick_tag          (pick_tag),
    .pick_line         (pick_line),
    .entry_freed       (entry_freed),
    .scheduler_idle    (scheduler_idle)
  );

  ssc_write_queue u_write_queue (
    .clk               (core_clk),
    .rst_n             (core_rst_q_n),
    .line_write        (line_write),
    .line_write_data   (line_write_data),
    .free_line         (free_line),
    .line_read         (line_read),
    .line_read_index   (line_read_index),
    .line_read_data    (line_read_data)
  );

  ssc_formatter u_formatter (
    .clk               (core_clk),
    .rst_n             (core_rst_q_n),
    .test_mode         (test_mode),
    .pick_valid        (pick_valid),
    .pick_write        (pick_write),
    .pick_error        (pick_error),
    .pick_train        (pick_train),
    .pick_bank         (pick_bank),
    .pick_row          (pick_row),
    .pick_line         (pick_line),
    .line_read         (line_read),
    .line_read_index   (line_read_index),
    .line_read_data    (line_read_data),
    .train_data_take   (train_data_take),
    .train_wr_data     (train_wr_data),
    .train_sb_valid    (train_sb_valid),
    .train_sb_broadcast(train_sb_broadcast),
    .train_sb_lane     (train_sb_lane),
    .train_sb_code     (train_sb_code),
    .formatter_empty   (formatter_empty),
    .phy_cmd_valid     (phy_cmd_valid),
    .phy_cmd_write     (phy_cmd_write),
    .phy_cmd_die       (phy_cmd_die),
    .phy_cmd_bank      (phy_cmd_bank),
    .phy_cmd_row       (phy_cmd_row),
    .phy_wr_data       (phy_wr_data),
    .phy_sb_valid      (phy_sb_valid),
    .phy_sb_broadcast  (phy_sb_broadcast),
    .phy_sb_lane       (phy_sb_lane),
    .phy_sb_code       (phy_sb_code)
  );

  ssc_read_fifo u_read_fifo (
    .rx_clk            (phy_rx_clk),
    .rx_rst_raw_n      (phy_rx_rst_n),
    .phy_rd_valid      (phy_rd_valid),
    .phy_rd_data       (phy_rd_data),
    .clk               (core_clk),
    .rst_n             (core_rst_q_n),
    .test_mode         (test_mode),
    .rx_reset_core     (rx_reset_core),
    .realign           (realign),
    .read_command      (read_command),
    .lines_owed        (lines_owed),
    .line_available    (line_available),
    .line_pop          (line_pop),
    .line_pop_data     (line_pop_data)
  );

  ssc_response u_response (
    .clk               (core_clk),
    .rst_n             (core_rst_q_n),
    .test_mode         (test_mode),
    .pick_valid        (pick_valid),
    .pick_write        (pick_write),
    .pick_error        (pick_error),
    .pick_train        (pick_train),
    .pick_tag          (pick_tag),
    .rx_reset_core     (rx_reset_core),
    .lines_owed        (lines_owed),
    .line_available    (line_available),
    .line_pop          (line_pop),
    .line_pop_data     (line_pop_data),
    .realign           (realign),
    .core_ready        (core_ready),
    .rx_stopped        (rx_stopped),
    .tag_credit_return (tag_credit_return),
    .train_rd_valid    (train_rd_valid),
    .train_rd_error    (train_rd_error),
    .train_rd_data     (train_rd_data),
    .rsp_valid         (rsp_valid),
    .rsp_write         (rsp_write),
    .rsp_error         (rsp_error),
    .rsp_tag           (rsp_tag),
    .rsp_data          (rsp_data),
    .rsp_credit        (rsp_credit)
  );

  ssc_trainer u_trainer (
    .clk               (core_clk),
    .rst_n             (core_rst_q_n),
    .cfg_settle        (cfg_settle),
    .cfg_lines         (cfg_lines),
    .cfg_seed          (cfg_seed),
    .train_start       (train_start),
    .scheduler_idle    (scheduler_idle),
    .formatter_empty   (formatter_empty),
    .train_hold        (train_hold),
    .train_cmd_valid   (train_cmd_valid),
    .train_cmd_write   (train_cmd_write),
    .train_cmd_bank    (train_cmd_bank),
    .train_cmd_taken   (train_cmd_taken),
    .train_data_take   (train_data_take),
    .train_wr_data     (train_wr_data),
    .train_rd_valid    (train_rd_valid),
    .train_rd_error    (train_rd_error),
    .train_rd_data     (train_rd_data),
    .train_sb_valid    (train_sb_valid),
    .train_sb_broadcast(train_sb_broadcast),
    .train_sb_lane     (train_sb_lane),
    .train_sb_code     (train_sb_code),
    .trained           (trained),
    .train_busy        (train_busy),
    .train_failed      (train_failed),
    .train_fail_count  (train_fail_count),
    .lane_select       (lane_select),
    .lane_info         (lane_info)
  );

  ssc_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_q_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_response  (ring_in_response),
    .ring_in_hop       (ring_in_hop),
    .ring_in_write     (ring_in_write),
    .ring_in_error     (ring_in_error),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_response (ring_out_response),
    .ring_out_hop      (ring_out_hop),
    .ring_out_write    (ring_out_write),
    .ring_out_error    (ring_out_error),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .clk               (core_clk),
    .rst_n             (core_rst_q_n),
    .core_ready        (core_ready),
    .cfg_settle        (cfg_settle),
    .cfg_lines         (cfg_lines),
    .cfg_seed          (cfg_seed),
    .train_start       (train_start),
    .trained           (trained),
    .train_busy        (train_busy),
    .train_failed      (train_failed),
    .train_fail_count  (train_fail_count),
    .rx_stopped        (rx_stopped),
    .lane_select       (lane_select),
    .lane_info         (lane_info)
  );

endmodule
