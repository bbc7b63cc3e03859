// Spreadwing-SSC top level

module ssc_top
  import ssc_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic                         phy0_rx_clk,
  input  logic                         phy1_rx_clk,
  input  logic                         phy2_rx_clk,
  input  logic                         phy3_rx_clk,
  input  logic                         phy0_rx_rst_n,
  input  logic                         phy1_rx_rst_n,
  input  logic                         phy2_rx_rst_n,
  input  logic                         phy3_rx_rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]   scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]   scan_out,
  input  logic                         fab0_req_valid,
  output logic                         fab0_req_ready,
  input  logic                         fab0_req_write,
  input  logic [FABRIC_ADDR_BITS-1:0]  fab0_req_addr,
  input  logic [FABRIC_TAG_BITS-1:0]   fab0_req_tag,
  input  logic [LINE_BITS-1:0]         fab0_req_data,
  output logic                         fab0_rsp_valid,
  input  logic                         fab0_rsp_ready,
  output logic                         fab0_rsp_write,
  output logic                         fab0_rsp_error,
  output logic [FABRIC_TAG_BITS-1:0]   fab0_rsp_tag,
  output logic [LINE_BITS-1:0]         fab0_rsp_data,
  input  logic                         fab1_req_valid,
  output logic                         fab1_req_ready,
  input  logic                         fab1_req_write,
  input  logic [FABRIC_ADDR_BITS-1:0]  fab1_req_addr,
  input  logic [FABRIC_TAG_BITS-1:0]   fab1_req_tag,
  input  logic [LINE_BITS-1:0]         fab1_req_data,
  output logic                         fab1_rsp_valid,
  input  logic                         fab1_rsp_ready,
  output logic                         fab1_rsp_write,
  output logic                         fab1_rsp_error,
  output logic [FABRIC_TAG_BITS-1:0]   fab1_rsp_tag,
  output logic [LINE_BITS-1:0]         fab1_rsp_data,
  input  logic                         fab2_req_valid,
  output logic                         fab2_req_ready,
  input  logic                         fab2_req_write,
  input  logic [FABRIC_ADDR_BITS-1:0]  fab2_req_addr,
  input  logic [FABRIC_TAG_BITS-1:0]   fab2_req_tag,
  input  logic [LINE_BITS-1:0]         fab2_req_data,
  output logic                         fab2_rsp_valid,
  input  logic                         fab2_rsp_ready,
  output logic                         fab2_rsp_write,
  output logic                         fab2_rsp_error,
  output logic [FABRIC_TAG_BITS-1:0]   fab2_rsp_tag,
  output logic [LINE_BITS-1:0]         fab2_rsp_data,
  input  logic                         fab3_req_valid,
  output logic                         fab3_req_ready,
  input  logic                         fab3_req_write,
  input  logic [FABRIC_ADDR_BITS-1:0]  fab3_req_addr,
  input  logic [FABRIC_TAG_BITS-1:0]   fab3_req_tag,
  input  logic [LINE_BITS-1:0]         fab3_req_data,
  output logic                         fab3_rsp_valid,
  input  logic                         fab3_rsp_ready,
  output logic                         fab3_rsp_write,
  output logic                         fab3_rsp_error,
  output logic [FABRIC_TAG_BITS-1:0]   fab3_rsp_tag,
  output logic [LINE_BITS-1:0]         fab3_rsp_data,
  output logic                         phy0_cmd_valid,
  output logic                         phy0_cmd_write,
  output logic [DIE_COUNT-1:0]         phy0_cmd_die,
  output logic [BANK_BITS-1:0]         phy0_cmd_bank,
  output logic [ROW_BITS-1:0]          phy0_cmd_row,
  output logic [LINE_BITS-1:0]         phy0_wr_data,
  input  logic                         phy0_rd_valid,
  input  logic [LINE_BITS-1:0]         phy0_rd_data,
  output logic                         phy0_sb_valid,
  output logic                         phy0_sb_broadcast,
  output logic [LANE_BITS-1:0]         phy0_sb_lane,
  output logic [CODE_BITS-1:0]         phy0_sb_code,
  output logic                         phy1_cmd_valid,
  output logic                         phy1_cmd_write,
  output logic [DIE_COUNT-1:0]         phy1_cmd_die,
  output logic [BANK_BITS-1:0]         phy1_cmd_bank,
  output logic [ROW_BITS-1:0]          phy1_cmd_row,
  output logic [LINE_BITS-1:0]         phy1_wr_data,
  input  logic                         phy1_rd_valid,
  input  logic [LINE_BITS-1:0]         phy1_rd_data,
  output logic                         phy1_sb_valid,
  output logic                         phy1_sb_broadcast,
  output logic [LANE_BITS-1:0]         phy1_sb_lane,
  output logic [CODE_BITS-1:0]         phy1_sb_code,
  output logic                         phy2_cmd_valid,
  output logic                         phy2_cmd_write,
  output logic [DIE_COUNT-1:0]         phy2_cmd_die,
  output logic [BANK_BITS-1:0]         phy2_cmd_bank,
  output logic [ROW_BITS-1:0]          phy2_cmd_row,
  output logic [LINE_BITS-1:0]         phy2_wr_data,
  input  logic                         phy2_rd_valid,
  input  logic [LINE_BITS-1:0]         phy2_rd_data,
  output logic                         phy2_sb_valid,
  output logic                         phy2_sb_broadcast,
  output logic [LANE_BITS-1:0]         phy2_sb_lane,
  output logic [CODE_BITS-1:0]         phy2_sb_code,
  output logic                         phy3_cmd_valid,
  output logic                         phy3_cmd_write,
  output logic [DIE_COUNT-1:0]         phy3_cmd_die,
  output logic [BANK_BITS-1:0]         phy3_cmd_bank,
  output logic [ROW_BITS-1:0]          phy3_cmd_row,
  output logic [LINE_BITS-1:0]         phy3_wr_data,
  input  logic                         phy3_rd_valid,
  input  logic [LINE_BITS-1:0]         phy3_rd_data,
  output logic                         phy3_sb_valid,
  output logic                         phy3_sb_broadcast,
  output logic [LANE_BITS-1:0]         phy3_sb_lane,
  output logic [CODE_BITS-1:0]         phy3_sb_code,
  input  logic                         ring_cmd_valid,
  output logic                         ring_cmd_ready,
  input  logic                         ring_cmd_write,
  input  logic [RING_HOP_BITS-1:0]     ring_cmd_node,
  input  logic [RING_ADDR_BITS-1:0]    ring_cmd_addr,
  input  logic [RING_DATA_BITS-1:0]    ring_cmd_data,
  output logic                         ring_rsp_valid,
  output logic                         ring_rsp_error,
  output logic [RING_DATA_BITS-1:0]    ring_rsp_data
);

  // reset synchronizers
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  ssc_reset_sync u_core_rst_sync (
    .clk               (core_clk),
    .rst_raw_n         (core_rst_n),
    .rst_sync_n        (core_rst_sync_n)
  );

  ssc_reset_sync u_ring_rst_sync (
    .clk               (ring_clk),
    .rst_raw_n         (ring_rst_n),
    .rst_sync_n        (ring_rst_sync_n)
  );

  // Reset distribution. The partitions register their reset pins once more, so the spine's own
  // copy takes one extra stage here and every part of a domain leaves reset in the same cycle.
  logic [CHANNEL_COUNT-1:0] channel_core_rst_n;
  logic [CHANNEL_COUNT-1:0] channel_ring_rst_n;
  logic                     spine_core_rst_stage_n;
  logic                     spine_ring_rst_stage_n;
  logic                     spine_core_rst_n;
  logic                     spine_ring_rst_n;

  always_ff @(posedge core_clk) begin
    channel_core_rst_n     <= {CHANNEL_COUNT{core_rst_sync_n}};
    spine_core_rst_stage_n <= core_rst_sync_n;
    spine_core_rst_n       <= spine_core_rst_stage_n;
  end

  always_ff @(posedge ring_clk) begin
    channel_ring_rst_n     <= {CHANNEL_COUNT{ring_rst_sync_n}};
    spine_ring_rst_stage_n <= ring_rst_sync_n;
    spine_ring_rst_n       <= spine_ring_rst_stage_n;
  end

  // spine scan chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1 -: SPINE_SCAN_CHAINS] = '0;

  // fabric port heads
  logic [CHANNEL_COUNT-1:0]                            head_valid;
  logic [CHANNEL_COUNT-1:0]                            head_write;
  logic [CHANNEL_COUNT-1:0][FABRIC_ADDR_BITS-1:0]      head_addr;
  logic [CHANNEL_COUNT-1:0][FABRIC_TAG_BITS-1:0]       head_tag;
  logic [CHANNEL_COUNT-1:0][LINE_BITS-1:0]             head_data;
  logic [CHANNEL_COUNT-1:0]                            head_pop;

  // responses toward the fabric ports
  logic [CHANNEL_COUNT-1:0]                            port_rsp_valid;
  logic [CHANNEL_COUNT-1:0]                            port_rsp_write;
  logic [CHANNEL_COUNT-1:0]                            port_rsp_error;
  logic [CHANNEL_COUNT-1:0][FABRIC_TAG_BITS-1:0]       port_rsp_tag;
  logic [CHANNEL_COUNT-1:0][LINE_BITS-1:0]             port_rsp_data;
  logic [CHANNEL_COUNT-1:0]                            port_rsp_credit;

  // partition requests
  logic [CHANNEL_COUNT-1:0]                            ch_req_valid;
  logic [CHANNEL_COUNT-1:0]                            ch_req_write;
  logic [CHANNEL_COUNT-1:0][CHANNEL_ADDR_BITS-1:0]     ch_req_addr;
  logic [CHANNEL_COUNT-1:0][CHANNEL_TAG_BITS-1:0]      ch_req_tag;
  logic [CHANNEL_COUNT-1:0][LINE_BITS-1:0]             ch_req_data;
  logic [CHANNEL_COUNT-1:0]                            ch_req_credit;

  // partition responses
  logic [CHANNEL_COUNT-1:0]                            ch_rsp_valid;
  logic [CHANNEL_COUNT-1:0]                            ch_rsp_write;
  logic [CHANNEL_COUNT-1:0]                            ch_rsp_error;
  logic [CHANNEL_COUNT-1:0][CHANNEL_TAG_BITS-1:0]      ch_rsp_tag;
  logic [CHANNEL_COUNT-1:0][LINE_BITS-1:0]             ch_rsp_data;
  logic [CHANNEL_COUNT-1:0]                            ch_rsp_credit;

  // ring segments: hub, u_ch0, u_ch1, u_ch2, u_ch3, hub
  logic [CHANNEL_COUNT:0]                              ring_valid;
  logic [CHANNEL_COUNT:0]                              ring_response;
  logic [CHANNEL_COUNT:0][RING_HOP_BITS-1:0]           ring_hop;
  logic [CHANNEL_COUNT:0]                              ring_write;
  logic [CHANNEL_COUNT:0]                              ring_error;
  logic [CHANNEL_COUNT:0][RING_ADDR_BITS-1:0]          ring_addr;
  logic [CHANNEL_COUNT:0][RING_DATA_BITS-1:0]          ring_data;

  ssc_fabric_port u_fab0 (
    .clk               (core_clk),
    .rst_n             (spine_core_rst_n),
    .test_mode         (test_mode),
    .req_valid         (fab0_req_valid),
    .req_ready         (fab0_req_ready),
    .req_write         (fab0_req_write),
    .req_addr          (fab0_req_addr),
    .req_tag           (fab0_req_tag),
    .req_data          (fab0_req_data),
    .rsp_valid         (fab0_rsp_valid),
    .rsp_ready         (fab0_rsp_ready),
    .rsp_write         (fab0_rsp_write),
    .rsp_error         (fab0_rsp_error),
    .rsp_tag           (fab0_rsp_tag),
    .rsp_data          (fab0_rsp_data),
    .head_valid        (head_valid[0]),
    .head_write        (head_write[0]),
    .head_addr         (head_addr[0]),
    .head_tag          (head_tag[0]),
    .head_data         (head_data[0]),
    .head_pop          (head_pop[0]),
    .port_rsp_valid    (port_rsp_valid[0]),
    .port_rsp_write    (port_rsp_write[0]),
    .port_rsp_error    (port_rsp_error[0]),
    .port_rsp_tag      (port_rsp_tag[0]),
    .port_rsp_data     (port_rsp_data[0]),
    .port_rsp_credit   (port_rsp_credit[0])
  );
  ssc_fabric_port u_fab1 (
    .clk               (core_clk),
    .rst_n             (spine_core_rst_n),
    .test_mode         (test_mode),
    .req_valid         (fab1_req_valid),
    .req_ready         (fab1_req_ready),
    .req_write         (fab1_req_write),
    .req_addr          (fab1_req_addr),
    .req_tag           (fab1_req_tag),
    .req_data          (fab1_req_data),
    .rsp_valid         (fab1_rsp_valid),
    .rsp_ready         (fab1_rsp_ready),
    .rsp_write         (fab1_rsp_write),
    .rsp_error         (fab1_rsp_error),
    .rsp_tag           (fab1_rsp_tag),
    .rsp_data          (fab1_rsp_data),
    .head_valid        (head_valid[1]),
    .head_write        (head_write[1]),
    .head_addr         (head_addr[1]),
    .head_tag          (head_tag[1]),
    .head_data         (head_data[1]),
    .head_pop          (head_pop[1]),
    .port_rsp_valid    (port_rsp_valid[1]),
    .port_rsp_write    (port_rsp_write[1]),
    .port_rsp_error    (port_rsp_error[1]),
    .port_rsp_tag      (port_rsp_tag[1]),
    .port_rsp_data     (port_rsp_data[1]),
    .port_rsp_credit   (port_rsp_credit[1])
  );
  ssc_fabric_port u_fab2 (
    .clk               (core_clk),
    .rst_n             (spine_core_rst_n),
    .test_mode         (test_mode),
    .req_valid         (fab2_req_valid),
    .req_ready         (fab2_req_ready),
    .req_write         (fab2_req_write),
    .req_addr          (fab2_req_addr),
    .req_tag           (fab2_req_tag),
    .req_data          (fab2_req_data),
    .rsp_valid         (fab2_rsp_valid),
    .rsp_ready         (fab2_rsp_ready),
    .rsp_write         (fab2_rsp_write),
    .rsp_error         (fab2_rsp_error),
    .rsp_tag           (fab2_rsp_tag),
    .rsp_data          (fab2_rsp_data),
    .head_valid        (head_valid[2]),
    .head_write        (head_write[2]),
    .head_addr         (head_addr[2]),
    .head_tag          (head_tag[2]),
    .head_data         (head_data[2]),
    .head_pop          (head_pop[2]),
    .port_rsp_valid    (port_rsp_valid[2]),
    .port_rsp_write    (port_rsp_write[2]),
    .port_rsp_error    (port_rsp_error[2]),
    .port_rsp_tag      (port_rsp_tag[2]),
    .port_rsp_data     (port_rsp_data[2]),
    .port_rsp_credit   (port_rsp_credit[2])
  );
  ssc_fabric_port u_fab3 (
    .clk               (core_clk),
    .rst_n             (spine_core_rst_n),
    .test_mode         (test_mode),
    .req_valid         (fab3_req_valid),
    .req_ready         (fab3_req_ready),
    .req_write         (fab3_req_write),
    .req_addr          (fab3_req_addr),
    .req_tag           (fab3_req_tag),
    .req_data          (fab3_req_data),
    .rsp_valid         (fab3_rsp_valid),
    .rsp_ready         (fab3_rsp_ready),
    .rsp_write         (fab3_rsp_write),
    .rsp_error         (fab3_rsp_error),
    .rsp_tag           (fab3_rsp_tag),
    .rsp_data          (fab3_rsp_data),
    .head_valid        (head_valid[3]),
    .head_write        (head_write[3]),
    .head_addr         (head_addr[3]),
    .head_tag          (head_tag[3]),
    .head_data         (head_data[3]),
    .head_pop          (head_pop[3]),
    .port_rsp_valid    (port_rsp_valid[3]),
    .port_rsp_write    (port_rsp_write[3]),
    .port_rsp_error    (port_rsp_error[3]),
    .port_rsp_tag      (port_rsp_tag[3]),
    .port_rsp_data     (port_rsp_data[3]),
    .port_rsp_credit   (port_rsp_credit[3])
  );

  ssc_request_xbar u_request_xbar (
    .clk               (core_clk),
    .rst_n             (spine_core_rst_n),
    .test_mode         (test_mode),
    .head_valid        (head_valid),
    .head_write        (head_write),
    .head_addr         (head_addr),
    .head_tag          (head_tag),
    .head_data         (head_data),
    .head_pop          (head_pop),
    .ch_req_valid      (ch_req_valid),
    .ch_req_write      (ch_req_write),
    .ch_req_addr       (ch_req_addr),
    .ch_req_tag        (ch_req_tag),
    .ch_req_data       (ch_req_data),
    .ch_req_credit     (ch_req_credit)
  );

  ssc_response_xbar u_response_xbar (
    .clk               (core_clk),
    .rst_n             (spine_core_rst_n),
    .test_mode         (test_mode),
    .ch_rsp_valid      (ch_rsp_valid),
    .ch_rsp_write      (ch_rsp_write),
    .ch_rsp_error      (ch_rsp_error),
    .ch_rsp_tag        (ch_rsp_tag),
    .ch_rsp_data       (ch_rsp_data),
    .ch_rsp_credit     (ch_rsp_credit),
    .port_rsp_valid    (port_rsp_valid),
    .port_rsp_write    (port_rsp_write),
    .port_rsp_error    (port_rsp_error),
    .port_rsp_tag      (port_rsp_tag),
    .port_rsp_data     (port_rsp_data),
    .port_rsp_credit   (port_rsp_credit)
  );

  ssc_ring_hub u_ring_hub (
    .ring_clk          (ring_clk),
    .ring_rst_n        (spine_ring_rst_n),
    .clk               (core_clk),
    .rst_n             (spine_core_rst_n),
    .channel_credit    (ch_req_credit),
    .ring_cmd_valid    (ring_cmd_valid),
    .ring_cmd_ready    (ring_cmd_ready),
    .ring_cmd_write    (ring_cmd_write),
    .ring_cmd_node     (ring_cmd_node),
    .ring_cmd_addr     (ring_cmd_addr),
    .ring_cmd_data     (ring_cmd_data),
    .ring_rsp_valid    (ring_rsp_valid),
    .ring_rsp_error    (ring_rsp_error),
    .ring_rsp_data     (ring_rsp_data),
    .ring_out_valid    (ring_valid[0]),
    .ring_out_response (ring_response[0]),
    .ring_out_hop      (ring_hop[0]),
    .ring_out_write    (ring_write[0]),
    .ring_out_error    (ring_error[0]),
    .ring_out_addr     (ring_addr[0]),
    .ring_out_data     (ring_data[0]),
    .ring_in_valid     (ring_valid[CHANNEL_COUNT]),
    .ring_in_response  (ring_response[CHANNEL_COUNT]),
    .ring_in_hop       (ring_hop[CHANNEL_COUNT]),
    .ring_in_write     (ring_write[CHANNEL_COUNT]),
    .ring_in_error     (ring_error[CHANNEL_COUNT]),
    .ring_in_addr      (ring_addr[CHANNEL_COUNT]),
    .ring_in_data      (ring_data[CHANNEL_COUNT])
  );

  ssc_channel u_ch0 (
    .core_clk          (core_clk),
    .core_rst_n        (channel_core_rst_n[0]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (channel_ring_rst_n[0]),
    .phy_rx_clk        (phy0_rx_clk),
    .phy_rx_rst_n      (phy0_rx_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[0*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out          (scan_out[0*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .req_valid         (ch_req_valid[0]),
    .req_write         (ch_req_write[0]),
    .req_addr          (ch_req_addr[0]),
    .req_tag           (ch_req_tag[0]),
    .req_data          (ch_req_data[0]),
    .req_credit        (ch_req_credit[0]),
    .rsp_valid         (ch_rsp_valid[0]),
    .rsp_write         (ch_rsp_write[0]),
    .rsp_error         (ch_rsp_error[0]),
    .rsp_tag           (ch_rsp_tag[0]),
    .rsp_data          (ch_rsp_data[0]),
    .rsp_credit        (ch_rsp_credit[0]),
    .ring_in_valid     (ring_valid[0]),
    .ring_in_response  (ring_response[0]),
    .ring_in_hop       (ring_hop[0]),
    .ring_in_write     (ring_write[0]),
    .ring_in_error     (ring_error[0]),
    .ring_in_addr      (ring_addr[0]),
    .ring_in_data      (ring_data[0]),
    .ring_out_valid    (ring_valid[1]),
    .ring_out_response (ring_response[1]),
    .ring_out_hop      (ring_hop[1]),
    .ring_out_write    (ring_write[1]),
    .ring_out_error    (ring_error[1]),
    .ring_out_addr     (ring_addr[1]),
    .ring_out_data     (ring_data[1]),
    .phy_cmd_valid     (phy0_cmd_valid),
    .phy_cmd_write     (phy0_cmd_write),
    .phy_cmd_die       (phy0_cmd_die),
    .phy_cmd_bank      (phy0_cmd_bank),
    .phy_cmd_row       (phy0_cmd_row),
    .phy_wr_data       (phy0_wr_data),
    .phy_rd_valid      (phy0_rd_valid),
    .phy_rd_data       (phy0_rd_data),
    .phy_sb_valid      (phy0_sb_valid),
    .phy_sb_broadcast  (phy0_sb_broadcast),
    .phy_sb_lane       (phy0_sb_lane),
    .phy_sb_code       (phy0_sb_code)
  );
  ssc_channel u_ch1 (
    .core_clk          (core_clk),
    .core_rst_n        (channel_core_rst_n[1]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (channel_ring_rst_n[1]),
    .phy_rx_clk        (phy1_rx_clk),
    .phy_rx_rst_n      (phy1_rx_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out          (scan_out[1*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .req_valid         (ch_req_valid[1]),
    .req_write         (ch_req_write[1]),
    .req_addr          (ch_req_addr[1]),
    .req_tag           (ch_req_tag[1]),
    .req_data          (ch_req_data[1]),
    .req_credit        (ch_req_credit[1]),
    .rsp_valid         (ch_rsp_valid[1]),
    .rsp_write         (ch_rsp_write[1]),
    .rsp_error         (ch_rsp_error[1]),
    .rsp_tag           (ch_rsp_tag[1]),
    .rsp_data          (ch_rsp_data[1]),
    .rsp_credit        (ch_rsp_credit[1]),
    .ring_in_valid     (ring_valid[1]),
    .ring_in_response  (ring_response[1]),
    .ring_in_hop       (ring_hop[1]),
    .ring_in_write     (ring_write[1]),
    .ring_in_error     (ring_error[1]),
    .ring_in_addr      (ring_addr[1]),
    .ring_in_data      (ring_data[1]),
    .ring_out_valid    (ring_valid[2]),
    .ring_out_response (ring_response[2]),
    .ring_out_hop      (ring_hop[2]),
    .ring_out_write    (ring_write[2]),
    .ring_out_error    (ring_error[2]),
    .ring_out_addr     (ring_addr[2]),
    .ring_out_data     (ring_data[2]),
    .phy_cmd_valid     (phy1_cmd_valid),
    .phy_cmd_write     (phy1_cmd_write),
    .phy_cmd_die       (phy1_cmd_die),
    .phy_cmd_bank      (phy1_cmd_bank),
    .phy_cmd_row       (phy1_cmd_row),
    .phy_wr_data       (phy1_wr_data),
    .phy_rd_valid      (phy1_rd_valid),
    .phy_rd_data       (phy1_rd_data),
    .phy_sb_valid      (phy1_sb_valid),
    .phy_sb_broadcast  (phy1_sb_broadcast),
    .phy_sb_lane       (phy1_sb_lane),
    .phy_sb_code       (phy1_sb_code)
  );
  ssc_channel u_ch2 (
    .core_clk          (core_clk),
    .core_rst_n        (channel_core_rst_n[2]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (channel_ring_rst_n[2]),
    .phy_rx_clk        (phy2_rx_clk),
    .phy_rx_rst_n      (phy2_rx_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[2*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out          (scan_out[2*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .req_valid         (ch_req_valid[2]),
    .req_write         (ch_req_write[2]),
    .req_addr          (ch_req_addr[2]),
    .req_tag           (ch_req_tag[2]),
    .req_data          (ch_req_data[2]),
    .req_credit        (ch_req_credit[2]),
    .rsp_valid         (ch_rsp_valid[2]),
    .rsp_write         (ch_rsp_write[2]),
    .rsp_error         (ch_rsp_error[2]),
    .rsp_tag           (ch_rsp_tag[2]),
    .rsp_data          (ch_rsp_data[2]),
    .rsp_credit        (ch_rsp_credit[2]),
    .ring_in_valid     (ring_valid[2]),
    .ring_in_response  (ring_response[2]),
    .ring_in_hop       (ring_hop[2]),
    .ring_in_write     (ring_write[2]),
    .ring_in_error     (ring_error[2]),
    .ring_in_addr      (ring_addr[2]),
    .ring_in_data      (ring_data[2]),
    .ring_out_valid    (ring_valid[3]),
    .ring_out_response (ring_response[3]),
    .ring_out_hop      (ring_hop[3]),
    .ring_out_write    (ring_write[3]),
    .ring_out_error    (ring_error[3]),
    .ring_out_addr     (ring_addr[3]),
    .ring_out_data     (ring_data[3]),
    .phy_cmd_valid     (phy2_cmd_valid),
    .phy_cmd_write     (phy2_cmd_write),
    .phy_cmd_die       (phy2_cmd_die),
    .phy_cmd_bank      (phy2_cmd_bank),
    .phy_cmd_row       (phy2_cmd_row),
    .phy_wr_data       (phy2_wr_data),
    .phy_rd_valid      (phy2_rd_valid),
    .phy_rd_data       (phy2_rd_data),
    .phy_sb_valid      (phy2_sb_valid),
    .phy_sb_broadcast  (phy2_sb_broadcast),
    .phy_sb_lane       (phy2_sb_lane),
    .phy_sb_code       (phy2_sb_code)
  );
  ssc_channel u_ch3 (
    .core_clk          (core_clk),
    .core_rst_n        (channel_core_rst_n[3]),
    .ring_clk          (ring_clk),
    .ring_rst_n        (channel_ring_rst_n[3]),
    .phy_rx_clk        (phy3_rx_clk),
    .phy_rx_rst_n      (phy3_rx_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out          (scan_out[3*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .req_valid         (ch_req_valid[3]),
    .req_write         (ch_req_write[3]),
    .req_addr          (ch_req_addr[3]),
    .req_tag           (ch_req_tag[3]),
    .req_data          (ch_req_data[3]),
    .req_credit        (ch_req_credit[3]),
    .rsp_valid         (ch_rsp_valid[3]),
    .rsp_write         (ch_rsp_write[3]),
    .rsp_error         (ch_rsp_error[3]),
    .rsp_tag           (ch_rsp_tag[3]),
    .rsp_data          (ch_rsp_data[3]),
    .rsp_credit        (ch_rsp_credit[3]),
    .ring_in_valid     (ring_valid[3]),
    .ring_in_response  (ring_response[3]),
    .ring_in_hop       (ring_hop[3]),
    .ring_in_write     (ring_write[3]),
    .ring_in_error     (ring_error[3]),
    .ring_in_addr      (ring_addr[3]),
    .ring_in_data      (ring_data[3]),
    .ring_out_valid    (ring_valid[4]),
    .ring_out_response (ring_response[4]),
    .ring_out_hop      (ring_hop[4]),
    .ring_out_write    (ring_write[4]),
    .ring_out_error    (ring_error[4]),
    .ring_out_addr     (ring_addr[4]),
    .ring_out_data     (ring_data[4]),
    .phy_cmd_valid     (phy3_cmd_valid),
    .phy_cmd_write     (phy3_cmd_write),
    .phy_cmd_die       (phy3_cmd_die),
    .phy_cmd_bank      (phy3_cmd_bank),
    .phy_cmd_row       (phy3_cmd_row),
    .phy_wr_data       (phy3_wr_data),
    .phy_rd_valid      (phy3_rd_valid),
    .phy_rd_data       (phy3_rd_data),
    .phy_sb_valid      (phy3_sb_valid),
    .phy_sb_broadcast  (phy3_sb_broadcast),
    .phy_sb_lane       (phy3_sb_lane),
    .phy_sb_code       (phy3_sb_code)
  );

endmodule
