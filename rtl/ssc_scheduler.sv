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
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // entry state
  logic [ENTRIES-1:0]                       valid;
  logic [ENTRIES-1:0]                       candidate;
  logic [ENTRIES-1:0]                       entry_write;
  logic [ENTRIES-1:0]                       entry_error;
  logic [ENTRIES-1:0][BANK_ID_BITS-1:0]     entry_bank;
  logic [ENTRIES-1:0][ROW_BITS-1:0]         entry_row;
  logic [ENTRIES-1:0][CHANNEL_TAG_BITS-1:0] entry_tag;
  logic [ENTRIES-1:0][LINE_INDEX_BITS-1:0]  entry_line;

  // The age matrix is kept as its upper triangle. For first < second, the bit at
  // pair_index(first, second) is set when entry first is older than entry second.
  logic [PAIRS-1:0] earlier;

  function automatic int pair_index(input int first, input int second);
    return first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // bank timers and tag credits
  logic [BANK_COUNT-1:0][BANK_TIMER_BITS-1:0] bank_timer;
  logic [TAG_CREDIT_BITS-1:0]                 tag_credits;
  logic                                       credit_free;

  assign credit_free = tag_credits != '0;

  // find the oldest candidate
  logic [ENTRIES-1:0] overtaken;
  logic [ENTRIES-1:0] oldest;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      overtaken[entry] = 1'b0;
      for (int other = 0; other < entry; other++) begin
        overtaken[entry] = overtaken[entry] | (candidate[other] & earlier[pair_index(other, entry)]);
      end
      for (int other = entry + 1; other < ENTRIES; other++) begin
        overtaken[entry] = overtaken[entry] | (candidate[other] & !earlier[pair_index(entry, other)]);
      end
    end
  end

  assign oldest = candidate & ~overtaken;

  // Every entry of one bank shares the bank timer, the credit and the hold, so the oldest candidate
  // never has an older valid entry of its own bank. Age order alone keeps the same-bank rule,
  // and no dependency matrix is kept.
  logic               fabric_go;
  logic               fabric_pick;
  logic [ENTRIES-1:0] pick_onehot;

  assign fabric_go   = credit_free && !train_hold;
  assign fabric_pick = fabric_go && (|candidate);
  assign pick_onehot = oldest & {ENTRIES{fabric_go}};

  // pick the training command
  assign train_cmd_taken = train_hold && train_cmd_valid && credit_free && bank_timer[train_cmd_bank] == '0;

  logic any_pick;

  assign any_pick = fabric_pick || train_cmd_taken;

  // select the picked fields
  logic                        next_write;
  logic                        next_error;
  logic [BANK_ID_BITS-1:0]     next_bank;
  logic [ROW_BITS-1:0]         next_row;
  logic [CHANNEL_TAG_BITS-1:0] next_tag;
  logic [LINE_INDEX_BITS-1:0]  next_line;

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
    end else if (fabric_pick) begin
      next_error = next_error | (!next_write && fabric_read_block);
    end
  end

  // load the pick register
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
    pick_write <= next_write;
    pick_error <= next_error;
    pick_train <= train_cmd_taken;
    pick_bank  <= next_bank;
    pick_row   <= next_row;
    pick_tag   <= next_tag;
    pick_line  <= next_line;
  end

  // load and count down bank timers
  logic [BANK_COUNT-1:0] bank_loaded;
  logic [BANK_COUNT-1:0] bank_nearly_free;

  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      bank_loaded[bank]      = any_pick && next_bank == BANK_ID_BITS'(bank);
      bank_nearly_free[bank] = bank_timer[bank] <= BANK_TIMER_BITS'(1);
    end
  end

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

  // A candidate is a valid entry whose bank timer is zero. The bit is computed one cycle ahead from
  // registers, so that only a compare with the picked bank lies on the loop from one pick to the
  // next. The picked entry always matches its own bank, which clears its bit.
  logic [ENTRIES-1:0] candidate_next;
  logic               alloc_ready_next;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      candidate_next[entry] = valid[entry] && bank_nearly_free[entry_bank[entry]]
                              && !(any_pick && next_bank == entry_bank[entry]);
    end
  end

  assign alloc_ready_next = bank_nearly_free[alloc_bank] && !(any_pick && next_bank == alloc_bank);

  // allocate the lowest free entry
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] alloc_onehot;

  assign free         = ~valid;
  assign alloc_onehot = (free & (~free + 1'b1)) & {ENTRIES{alloc_valid}};

  // update valid and candidate bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      candidate <= '0;
    end else begin
      valid <= (valid & ~pick_onehot) | alloc_onehot;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        candidate[entry] <= alloc_onehot[entry] ? alloc_ready_next : candidate_next[entry];
      end
    end
  end

  // write entry fields behind one clock gate per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                        entry_clk;
    logic                        stored_write;
    logic                        stored_error;
    logic [BANK_ID_BITS-1:0]     stored_bank;
    logic [ROW_BITS-1:0]         stored_row;
    logic [CHANNEL_TAG_BITS-1:0] stored_tag;
    logic [LINE_INDEX_BITS-1:0]  stored_line;

    ssc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (alloc_onehot[entry]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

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

  // A new entry is younger than every other entry, so its row of the triangle is cleared and its
  // column is set. Bits of free entries go stale and need no clearing, because every read of the
  // triangle is masked by the other entry's candidate bit.
  always_ff @(posedge clk) begin
    for (int first = 0; first < ENTRIES; first++) begin
      for (int second = first + 1; second < ENTRIES; second++) begin
        if (alloc_onehot[first]) begin
          earlier[pair_index(first, second)] <= 1'b0;
        end else if (alloc_onehot[second]) begin
          earlier[pair_index(first, second)] <= 1'b1;
        end
      end
    end
  end

  // count tag credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_credits <= TAG_CREDIT_BITS'(TAG_CREDITS);
    end else begin
      tag_credits <= tag_credits - TAG_CREDIT_BITS'(any_pick) + TAG_CREDIT_BITS'(tag_credit_return);
    end
  end

  assign scheduler_idle = bank_timer == '0 && tag_credits == TAG_CREDIT_BITS'(TAG_CREDITS) && !pick_valid;

  // check queue, credits, readiness and order
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(alloc_valid && free == '0))
        else $error("allocation into a full queue");
      assert (!(tag_credit_return && !any_pick && tag_credits == TAG_CREDIT_BITS'(TAG_CREDITS)))
        else $error("tag credit returned with all credits free");
      assert (!(train_cmd_taken && fabric_pick))
        else $error("training and fabric picks in one cycle");
      assert ((pick_onehot & (pick_onehot - 1'b1)) == '0 && (|pick_onehot) == fabric_pick)
        else $error("age matrix does not give a single oldest entry");
      for (int entry = 0; entry < ENTRIES; entry++) begin
        assert (candidate[entry] == (valid[entry] && bank_timer[entry_bank[entry]] == '0))
          else $error("candidate bit of entry %0d differs from its bank timer", entry);
        for (int other = 0; other < ENTRIES; other++) begin
          if (other < entry) begin
            assert (!(pick_onehot[entry] && valid[other] && entry_bank[other] == entry_bank[entry]
                      && earlier[pair_index(other, entry)]))
              else $error("entry %0d picked ahead of older entry %0d of its bank", entry, other);
          end else if (other > entry) begin
            assert (!(pick_onehot[entry] && valid[other] && entry_bank[other] == entry_bank[entry]
                      && !earlier[pair_index(entry, other)]))
              else $error("entry %0d picked ahead of older entry %0d of its bank", entry, other);
          end
        end
      end
    end
  end

endmodule
