// Channel response unit

module ssc_response
  import ssc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // pick register
  input  logic                        pick_valid,
  input  logic                        pick_write,
  input  logic                        pick_error,
  input  logic                        pick_train,
  input  logic [CHANNEL_TAG_BITS-1:0] pick_tag,

  // read-return FIFO
  input  logic                        rx_reset_core,
  input  logic                        lines_owed,
  input  logic                        line_available,
  output logic                        line_pop,
  input  logic [LINE_BITS-1:0]        line_pop_data,
  output logic                        realign,

  // channel state
  output logic                        core_ready,
  output logic                        rx_stopped,
  output logic                        tag_credit_return,

  // training read-back
  output logic                        train_rd_valid,
  output logic                        train_rd_error,
  output logic [LINE_BITS-1:0]        train_rd_data,

  // responses to the spine
  output logic                        rsp_valid,
  output logic                        rsp_write,
  output logic                        rsp_error,
  output logic [CHANNEL_TAG_BITS-1:0] rsp_tag,
  output logic [LINE_BITS-1:0]        rsp_data,
  input  logic                        rsp_credit
);

  localparam int TAG_INDEX_BITS = $clog2(TAG_CREDITS);
  localparam int TAG_POINTER_BITS = TAG_INDEX_BITS + 1;
  localparam int RSP_CREDIT_BITS = $clog2(RSP_BUFFER_DEPTH + 1);
  localparam int DRAIN_BITS = $clog2(READ_DRAIN_CYCLES + 1);

  // tag FIFO
  logic [2:0]                  entry_kind [TAG_CREDITS];
  logic [CHANNEL_TAG_BITS-1:0] entry_tag [TAG_CREDITS];
  logic [TAG_POINTER_BITS-1:0] push_pointer;
  logic [TAG_POINTER_BITS-1:0] pop_pointer;
  logic [TAG_INDEX_BITS-1:0]   push_index;
  logic [TAG_INDEX_BITS-1:0]   pop_index;
  logic                        fifo_empty;
  logic                        fifo_full;
  logic                        head_write;
  logic                        head_error;
  logic                        head_train;

  assign push_index = push_pointer[TAG_INDEX_BITS-1:0];
  assign pop_index  = pop_pointer[TAG_INDEX_BITS-1:0];
  assign fifo_empty = (push_pointer == pop_pointer);
  assign fifo_full  = (push_index == pop_index) && !fifo_empty;

  // Store every pick in issue order. Each entry is clocked through its own gate, so the pick
  // fields are its only data input.
  for (genvar entry = 0; entry < TAG_CREDITS; entry++) begin : g_tag_entry
    logic                        entry_clk;
    logic [2:0]                  stored_kind;
    logic [CHANNEL_TAG_BITS-1:0] stored_tag;

    ssc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (pick_valid && push_index == TAG_INDEX_BITS'(entry)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_kind <= {pick_write, pick_error, pick_train};
      stored_tag  <= pick_tag;
    end

    assign entry_kind[entry] = stored_kind;
    assign entry_tag[entry]  = stored_tag;
  end

  assign {head_write, head_error, head_train} = entry_kind[pop_index];

  // decide the head answer
  logic                       read_stop;
  logic                       error_answer;
  logic                       data_answer;
  logic                       answer_ready;
  logic                       rsp_credit_q;
  logic [RSP_CREDIT_BITS-1:0] rsp_credits;
  logic                       rsp_credit_free;
  logic                       answer;
  logic                       fabric_answer;

  // Stop reads in the cycle that the receive reset arrives, one cycle ahead
  // of rx_stopped, for margin on the write pointer's jump to zero.
  assign read_stop = rx_stopped || rx_reset_core;

  assign error_answer = head_error || (!head_write && read_stop);
  assign data_answer  = !head_write && !error_answer;
  assign answer_ready = error_answer || head_write || line_available;

  // Count a credit pulse from the pin register in the cycle it arrives.
  // Waiting for the counter would stretch the six-cycle loop to seven.
  assign rsp_credit_free = (rsp_credits != '0) || rsp_credit_q;

  assign answer        = !fifo_empty && answer_ready && (head_train || rsp_credit_free);
  assign fabric_answer = answer && !head_train;
  assign line_pop      = answer && data_answer;

  // advance the FIFO pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pointer <= '0;
      pop_pointer  <= '0;
    end else begin
      if (pick_valid) begin
        push_pointer <= push_pointer + 1'b1;
      end
      if (answer) begin
        pop_pointer <= pop_pointer + 1'b1;
      end
    end
  end

  // count spine response credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit_q <= 1'b0;
      rsp_credits  <= RSP_CREDIT_BITS'(RSP_BUFFER_DEPTH);
    end else begin
      rsp_credit_q <= rsp_credit;
      if (rsp_credit_q && !fabric_answer) begin
        rsp_credits <= rsp_credits + 1'b1;
      end else if (!rsp_credit_q && fabric_answer) begin
        rsp_credits <= rsp_credits - 1'b1;
      end
    end
  end

  // return one tag credit per answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_credit_return <= 1'b0;
    end else begin
      tag_credit_return <= answer;
    end
  end

  // count reads sent to the PHY
  logic                        push_sent_read;
  logic                        pop_sent_read;
  logic                        pop_sent_read_q;
  logic [TAG_POINTER_BITS-1:0] sent_reads;

  assign push_sent_read = pick_valid && !pick_write && !pick_error;
  assign pop_sent_read  = answer && !head_write && !head_error;

  // Count a pop one cycle late to keep the counter off the decision path.
  // The count is then one too high for a cycle, which only delays a drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_sent_read_q <= 1'b0;
      sent_reads      <= '0;
    end else begin
      pop_sent_read_q <= pop_sent_read;
      if (push_sent_read && !pop_sent_read_q) begin
        sent_reads <= sent_reads + 1'b1;
      end else if (!push_sent_read && pop_sent_read_q) begin
        sent_reads <= sent_reads - 1'b1;
      end
    end
  end

  // Drain after core reset: at least READ_DRAIN_CYCLES, and until the PHY owes no line for a read
  // issued before the reset, however long its round trip.
  logic [DRAIN_BITS-1:0] core_drain_count;
  logic                  core_drain_passed;
  logic                  core_drain_done;

  assign core_drain_passed = (core_drain_count == DRAIN_BITS'(READ_DRAIN_CYCLES - 1));
  assign core_drain_done   = !core_ready && core_drain_passed && !lines_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready       <= 1'b0;
      core_drain_count <= '0;
    end else if (!core_ready) begin
      core_ready <= core_drain_done;
      if (!core_drain_passed) begin
        core_drain_count <= core_drain_count + 1'b1;
      end
    end
  end

  // stop and drain on receive reset
  logic [DRAIN_BITS-1:0] rx_drain_count;
  logic                  rx_drain_done;

  // Treat a read in the pick register as sent, because it reaches the FIFO
  // only at the next edge.
  assign rx_drain_done = rx_stopped
                      && !rx_reset_core
                      && (rx_drain_count == DRAIN_BITS'(READ_DRAIN_CYCLES))
                      && (sent_reads == '0)
                      && !push_sent_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_stopped     <= 1'b0;
      rx_drain_count <= '0;
    end else if (rx_reset_core) begin
      rx_stopped     <= 1'b1;
      rx_drain_count <= '0;
    end else if (rx_drain_done) begin
      rx_stopped     <= 1'b0;
    end else if (rx_stopped && (rx_drain_count != DRAIN_BITS'(READ_DRAIN_CYCLES))) begin
      rx_drain_count <= rx_drain_count + 1'b1;
    end
  end

  // realign the read pointer at the end of either drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign <= 1'b0;
    end else begin
      realign <= core_drain_done || rx_drain_done;
    end
  end

  // pipeline the answer behind the FIFO read
  logic                        first_valid;
  logic                        first_write;
  logic                        first_error;
  logic                        first_train;
  logic [TAG_INDEX_BITS-1:0]   first_index;
  logic                        second_valid;
  logic                        second_write;
  logic                        second_error;
  logic                        second_train;
  logic [CHANNEL_TAG_BITS-1:0] second_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      first_write  <= 1'b0;
      first_error  <= 1'b0;
      first_train  <= 1'b0;
      second_valid <= 1'b0;
      second_write <= 1'b0;
      second_error <= 1'b0;
      second_train <= 1'b0;
    end else begin
      first_valid  <= answer;
      second_valid <= first_valid;
      if (answer) begin
        first_write <= head_write;
        first_error <= error_answer;
        first_train <= head_train;
      end
      if (first_valid) begin
        second_write <= first_write;
        second_error <= first_error;
        second_train <= first_train;
      end
    end
  end

  // Read the tag a cycle after the pop to keep its mux off the decision path.
  // The freed entry cannot be rewritten before then, because its tag credit
  // returns through a register and a new pick takes another edge.
  always_ff @(posedge clk) begin
    if (answer) begin
      first_index <= pop_index;
    end
    if (first_valid) begin
      second_tag <= entry_tag[first_index];
    end
  end

  // hand training reads to the engine
  assign train_rd_valid = second_valid && second_train && !second_write;
  assign train_rd_error = second_error;
  assign train_rd_data  = line_pop_data;

  // load the output registers at the spine edge
  logic second_fabric;
  logic data_enable;
  logic data_clk;

  assign second_fabric = second_valid && !second_train;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_write <= 1'b0;
      rsp_error <= 1'b0;
      rsp_tag   <= '0;
    end else begin
      rsp_valid <= second_fabric;
      if (second_fabric) begin
        rsp_write <= second_write;
        rsp_error <= second_error;
        rsp_tag   <= second_tag;
      end
    end
  end

  // gate the read data
  assign data_enable = second_fabric && !second_write && !second_error;

  ssc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rsp_data <= line_pop_data;
  end

  // check FIFO and credit bounds
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(pick_valid && fifo_full))
        else $error("tag FIFO overflow");
      assert ((push_pointer - pop_pointer) <= TAG_POINTER_BITS'(TAG_CREDITS))
        else $error("tag FIFO pointers crossed");
      assert (!(pick_valid && first_valid && (push_index == first_index)))
        else $error("tag FIFO entry rewritten before its tag was read");
      assert (!(pop_sent_read_q && (sent_reads == '0)))
        else $error("sent read count underflow");
      assert (!(rsp_credit_q && !fabric_answer && (rsp_credits == RSP_CREDIT_BITS'(RSP_BUFFER_DEPTH))))
        else $error("spine response credit overflow");
      assert (!(line_pop && !line_available))
        else $error("read line popped while none is available");
      assert (!(line_pop && realign))
        else $error("read line popped during realignment");
    end
  end

endmodule
