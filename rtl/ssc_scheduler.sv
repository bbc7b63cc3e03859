// Request queue and scheduler

module ssc_scheduler
  import ssc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // allocation from the ingress
  input  logic                        alloc_valid,
  input  logic                        alloc_write,
  input  logic                        alloc_error,
  input  logic [BANK_ID_BITS-1:0]     alloc_bank,
  input  logic [ROW_BITS-1:0]         alloc_row,
  input  logic [CHANNEL_TAG_BITS-1:0] alloc_tag,
  input  logic [LINE_INDEX_BITS-1:0]  alloc_line,

  // channel state
  input  logic                        fabric_read_block,
  input  logic                        rx_stopped,

  // training commands
  input  logic                        train_hold,
  input  logic                        train_cmd_valid,
  input  logic                        train_cmd_write,
  input  logic [BANK_ID_BITS-1:0]     train_cmd_bank,
  output logic                        train_cmd_taken,

  // tag credits
  input  logic                        tag_credit_return,

  // pick register
  output logic                        pick_valid,
  output logic                        pick_write,
  output logic                        pick_error,
  output logic                        pick_train,
  output logic [BANK_ID_BITS-1:0]     pick_bank,
  output logic [ROW_BITS-1:0]         pick_row,
  output logic [CHANNEL_TAG_BITS-1:0] pick_tag,
  output logic [LINE_INDEX_BITS-1:0]  pick_line,
  output logic                        entry_freed,
  output logic                        scheduler_idle
);

  localparam int ENTRIES = QUEUE_DEPTH;

  // entry state
  logic [ENTRIES-1:0]                       valid;
  logic [ENTRIES-1:0]                       bank_ready;
  logic [ENTRIES-1:0]                       entry_write;
  logic [ENTRIES-1:0]                       entry_error;
  logic [ENTRIES-1:0][BANK_ID_BITS-1:0]     entry_bank;
  logic [ENTRIES-1:0][ROW_BITS-1:0]         entry_row;
  logic [ENTRIES-1:0][CHANNEL_TAG_BITS-1:0] entry_tag;
  logic [ENTRIES-1:0][LINE_INDEX_BITS-1:0]  entry_line;

  // Only the upper triangle is stored. For i < j, earlier[i][j] is set when entry i is older than
  // entry j, and same_bank[i][j] when both target one bank.
  logic [ENTRIES-1:0][ENTRIES-1:0]          earlier;
  logic [ENTRIES-1:0][ENTRIES-1:0]          same_bank;

  // bank timers and tag credits
  logic [BANK_COUNT-1:0][BANK_TIMER_BITS-1:0] bank_timer;
  logic [TAG_CREDIT_BITS-1:0]                 tag_credits;
  logic                                       credit_free;

  assign credit_free = tag_credits != '0;

  // full age and dependency views
  function automatic logic older(input int first, input int second);
    if (first < second) begin
      return earlier[first][second];
    end
    return !earlier[second][first];
  endfunction

  function automatic logic bank_shared(input int first, input int second);
    if (first < second) begin
      return same_bank[first][second];
    end
    return same_bank[second][first];
  endfunction

  // same-bank rule
  logic [ENTRIES-1:0] blocked;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      blocked[entry] = 1'b0;
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry) begin
          blocked[entry] = blocked[entry] | (valid[other] & older(other, entry) & bank_shared(entry, other));
        end
      end
    end
  end

  // eligibility
  logic [ENTRIES-1:0] eligible;

  assign eligible = valid & bank_ready & ~blocked & {ENTRIES{credit_free && !train_hold}};

  // pick the eligible entry that no other eligible entry is older than
  logic [ENTRIES-1:0] pick_onehot;
  logic               fabric_pick;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pick_onehot[entry] = eligible[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if (other != entry) begin
          pick_onehot[entry] = pick_onehot[entry] & !(eligible[other] & older(other, entry));
        end
      end
    end
  end

  assign fabric_pick = |pick_onehot;

  // training command
  logic train_bank_ready;

  assign train_bank_ready = bank_timer[train_cmd_bank] == '0;
  assign train_cmd_taken  = train_hold && train_cmd_valid && train_bank_ready && credit_free;

  // picked fields
  logic                        next_write;
  logic                        next_error;
  logic [BANK_ID_BITS-1:0]     next_bank;
  logic [ROW_BITS-1:0]         next_row;
  logic [CHANNEL_TAG_BITS-1:0] next_tag;
  logic [LINE_INDEX_BITS-1:0]  next_line;
  logic                        any_pick;

  always_comb begin
    next_write = 1'b0;
    next_error = 1'b0;
    next_bank  = '0;
    next_row   = '0;
    next_tag   = '0;
    next_line  = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      next_write = next_write | (pick_onehot[entry] & entry_write[entry]);
      next_error = next_error | (pick_onehot[entry] & entry_error[entry]);
      next_bank  = next_bank | ({BANK_ID_BITS{pick_onehot[entry]}} & entry_bank[entry]);
      next_row   = next_row | ({ROW_BITS{pick_onehot[entry]}} & entry_row[entry]);
      next_tag   = next_tag | ({CHANNEL_TAG_BITS{pick_onehot[entry]}} & entry_tag[entry]);
      next_line  = next_line | ({LINE_INDEX_BITS{pick_onehot[entry]}} & entry_line[entry]);
    end
    if (train_cmd_taken) begin
      next_write = train_cmd_write;
      next_error = !train_cmd_write && rx_stopped;
      next_bank  = train_cmd_bank;
      next_row   = TRAIN_ROW;
    end else begin
      next_error = next_error | (!next_write && fabric_read_block);
    end
  end

  assign any_pick = fabric_pick || train_cmd_taken;

  // pick register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid  <= 1'b0;
      entry_freed <= 1'b0;
    end else begin
      pick_valid  <= any_pick;
      entry_freed <= fabric_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (any_pick) begin
      pick_write <= next_write;
      pick_error <= next_error;
      pick_train <= train_cmd_taken;
      pick_bank  <= next_bank;
      pick_row   <= next_row;
      pick_tag   <= next_tag;
      pick_line  <= next_line;
    end
  end

  // bank timers
  logic [BANK_COUNT-1:0] bank_loaded;
  logic [BANK_COUNT-1:0] bank_nearly_free;

  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      bank_loaded[bank]      = any_pick && (next_bank == BANK_ID_BITS'(bank));
      bank_nearly_free[bank] = bank_timer[bank] <= BANK_TIMER_BITS'(1);
    end
  end

  // Look up each entry's timer from registers alone, so that only a compare with the picked bank
  // lies on the one-cycle loop from the pick back to the readiness bits.
  logic [ENTRIES-1:0] entry_nearly_free;
  logic [ENTRIES-1:0] entry_ready_next;
  logic               alloc_ready_next;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_nearly_free[entry] = bank_nearly_free[entry_bank[entry]];
      entry_ready_next[entry]  = entry_nearly_free[entry] && !(any_pick && next_bank == entry_bank[entry]);
    end
  end

  assign alloc_ready_next = bank_nearly_free[alloc_bank] && !(any_pick && next_bank == alloc_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_timer <= '0;
    end else begin
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        if (bank_loaded[bank]) begin
          bank_timer[bank] <= BANK_BUSY_LOAD;
        end else if (bank_timer[bank] != '0) begin
          bank_timer[bank] <= bank_timer[bank] - 1'b1;
        end
      end
    end
  end

  // allocate the lowest free entry
  logic [ENTRIES-1:0] alloc_onehot;

  always_comb begin
    alloc_onehot = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        alloc_onehot = '0;
        alloc_onehot[entry] = alloc_valid;
      end
    end
  end

  // valid bits and per-entry bank readiness
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= '0;
      bank_ready <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (alloc_onehot[entry]) begin
          valid[entry]      <= 1'b1;
          bank_ready[entry] <= alloc_ready_next;
        end else begin
          valid[entry]      <= valid[entry] & !pick_onehot[entry];
          bank_ready[entry] <= entry_ready_next[entry];
        end
      end
    end
  end

  // entry fields, each entry behind its own clock gate
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    ssc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (alloc_onehot[entry]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    logic                        stored_write;
    logic                        stored_error;
    logic [BANK_ID_BITS-1:0]     stored_bank;
    logic [ROW_BITS-1:0]         stored_row;
    logic [CHANNEL_TAG_BITS-1:0] stored_tag;
    logic [LINE_INDEX_BITS-1:0]  stored_line;

    always_ff @(posedge entry_clk) begin
      stored_write <= alloc_write;
      stored_error <= alloc_error;
      stored_bank  <= alloc_bank;
      stored_row   <= alloc_row;
      stored_tag   <= alloc_tag;
      stored_line  <= alloc_line;
    end

    assign entry_write[entry] = stored_write;
    assign entry_error[entry] = stored_error;
    assign entry_bank[entry]  = stored_bank;
    assign entry_row[entry]   = stored_row;
    assign entry_tag[entry]   = stored_tag;
    assign entry_line[entry]  = stored_line;
  end

  // Age and bank relations. A new entry is younger than every entry, so its row of the triangle
  // is cleared and its column is set. Entries that are not valid are masked where the relations
  // are read, so their stale bits need no clearing.
  always_ff @(posedge clk) begin
    for (int first = 0; first < ENTRIES; first++) begin
      for (int second = first + 1; second < ENTRIES; second++) begin
        if (alloc_onehot[first]) begin
          earlier[first][second]   <= 1'b0;
          same_bank[first][second] <= entry_bank[second] == alloc_bank;
        end else if (alloc_onehot[second]) begin
          earlier[first][second]   <= 1'b1;
          same_bank[first][second] <= entry_bank[first] == alloc_bank;
        end
      end
    end
  end

  // tag credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_credits <= TAG_CREDIT_BITS'(TAG_CREDITS);
    end else begin
      tag_credits <= tag_credits - TAG_CREDIT_BITS'(any_pick) + TAG_CREDIT_BITS'(tag_credit_return);
    end
  end

  assign scheduler_idle = (bank_timer == '0) && (tag_credits == TAG_CREDIT_BITS'(TAG_CREDITS)) && !pick_valid;

  // check queue and credit limits
  always @(posedge clk) begin
    if (rst_n && alloc_valid) begin
      assert (!(&valid));
    end
    if (rst_n && tag_credit_return) begin
      assert (tag_credits != TAG_CREDIT_BITS'(TAG_CREDITS));
    end
    if (rst_n) begin
      assert ($onehot0(pick_onehot));
    end
  end

endmodule
