// PHY command formatter

module ssc_formatter
  import ssc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // pick register
  input  logic                       pick_valid,
  input  logic                       pick_write,
  input  logic                       pick_error,
  input  logic                       pick_train,
  input  logic [BANK_ID_BITS-1:0]    pick_bank,
  input  logic [ROW_BITS-1:0]        pick_row,
  input  logic [LINE_INDEX_BITS-1:0] pick_line,

  // write-data queue
  output logic                       line_read,
  output logic [LINE_INDEX_BITS-1:0] line_read_index,
  input  logic [LINE_BITS-1:0]       line_read_data,

  // training engine
  output logic                       train_data_take,
  input  logic [LINE_BITS-1:0]       train_wr_data,
  input  logic                       train_sb_valid,
  input  logic                       train_sb_broadcast,
  input  logic [LANE_BITS-1:0]       train_sb_lane,
  input  logic [CODE_BITS-1:0]       train_sb_code,
  output logic                       formatter_empty,

  // PHY command and write data
  output logic                       phy_cmd_valid,
  output logic                       phy_cmd_write,
  output logic [DIE_COUNT-1:0]       phy_cmd_die,
  output logic [BANK_BITS-1:0]       phy_cmd_bank,
  output logic [ROW_BITS-1:0]        phy_cmd_row,
  output logic [LINE_BITS-1:0]       phy_wr_data,

  // PHY sideband
  output logic                       phy_sb_valid,
  output logic                       phy_sb_broadcast,
  output logic [LANE_BITS-1:0]       phy_sb_lane,
  output logic [CODE_BITS-1:0]       phy_sb_code
);

  logic                 pick_command;
  logic                 stage_valid;
  logic                 stage_write;
  logic                 stage_train;
  logic [DIE_COUNT-1:0] stage_die;
  logic [BANK_BITS-1:0] stage_bank;
  logic [ROW_BITS-1:0]  stage_row;
  logic [DIE_COUNT-1:0] pick_die;
  logic                 data_enable;
  logic                 data_clk;

  // read the write line
  assign pick_command    = pick_valid && !pick_error;
  assign line_read       = pick_command && pick_write && !pick_train;
  assign line_read_index = pick_line;

  // decode the die select
  assign pick_die = DIE_COUNT'(1) << pick_bank[BANK_ID_BITS-1:BANK_BITS];

  // load the command stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_write <= 1'b0;
      stage_train <= 1'b0;
      stage_die   <= '0;
      stage_bank  <= '0;
      stage_row   <= '0;
    end else begin
      stage_valid <= pick_command;
      if (pick_command) begin
        stage_write <= pick_write;
        stage_train <= pick_train;
        stage_die   <= pick_die;
        stage_bank  <= pick_bank[BANK_BITS-1:0];
        stage_row   <= pick_row;
      end
    end
  end

  // take the training pattern
  assign train_data_take = stage_valid && stage_train && stage_write;

  // load the PHY transmit registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_cmd_valid <= 1'b0;
      phy_cmd_write <= 1'b0;
      phy_cmd_die   <= '0;
      phy_cmd_bank  <= '0;
      phy_cmd_row   <= '0;
    end else begin
      phy_cmd_valid <= stage_valid;
      if (stage_valid) begin
        phy_cmd_write <= stage_write;
        phy_cmd_die   <= stage_die;
        phy_cmd_bank  <= stage_bank;
        phy_cmd_row   <= stage_row;
      end
    end
  end

  // gate the write data
  assign data_enable = stage_valid && stage_write;

  ssc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    phy_wr_data <= stage_train ? train_wr_data : line_read_data;
  end

  // register the sideband
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_sb_valid     <= 1'b0;
      phy_sb_broadcast <= 1'b0;
      phy_sb_lane      <= '0;
      phy_sb_code      <= '0;
    end else begin
      phy_sb_valid     <= train_sb_valid;
      phy_sb_broadcast <= train_sb_broadcast;
      phy_sb_lane      <= train_sb_lane;
      phy_sb_code      <= train_sb_code;
    end
  end

  // report an empty pipeline
  assign formatter_empty = !pick_valid && !stage_valid && !phy_cmd_valid;

endmodule
