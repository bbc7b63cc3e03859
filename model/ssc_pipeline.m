-- Channel scheduler pipeline

const
  QUEUE_DEPTH: 3;
  BANK_COUNT: 2;
  TAG_CREDITS: 2;
  RSP_CREDITS: 1;
  BANK_BUSY_LOAD: 3;
  TRAIN_BANK: 0;
  WATCHED_BANK: 0;
  DRAIN_CYCLES: 40;

type
  EntryIndex: scalarset(QUEUE_DEPTH);
  Rank: 0 .. QUEUE_DEPTH - 1;
  EntryCount: 0 .. QUEUE_DEPTH;
  BankId: 0 .. BANK_COUNT - 1;
  Timer: 0 .. BANK_BUSY_LOAD;
  SincePick: 1 .. 4;
  CreditCount: 0 .. TAG_CREDITS;
  FifoIndex: 0 .. TAG_CREDITS - 1;
  RspCreditCount: 0 .. RSP_CREDITS;
  OpenCount: 0 .. QUEUE_DEPTH + TAG_CREDITS;

  AllocKind: enum { ALLOC_NONE, ALLOC_READ, ALLOC_WRITE, ALLOC_WRITE_RESERVED };
  TrainState: enum { TRAIN_IDLE, TRAIN_QUIET, TRAIN_WRITE, TRAIN_WRITE_IDLE, TRAIN_READ, TRAIN_RESULT };

  -- queue entry, with the value a write carries or a read expects
  Entry: record
    valid: boolean;
    write: boolean;
    error_flag: boolean;
    bank: BankId;
    value: boolean;
    rank: Rank;
  end;

  -- pick register and formatter stages
  Command: record
    valid: boolean;
    write: boolean;
    error_flag: boolean;
    train: boolean;
    bank: BankId;
    value: boolean;
  end;

  TagEntry: record
    write: boolean;
    error_flag: boolean;
    train: boolean;
  end;

  EntryArray: array [EntryIndex] of Entry;
  EntryMatrix: array [EntryIndex] of array [EntryIndex] of boolean;
  TimerArray: array [BankId] of Timer;
  SinceArray: array [BankId] of SincePick;
  TagArray: array [FifoIndex] of TagEntry;
  ReturnCount: 0 .. TAG_CREDITS;
  LineCount: 0 .. QUEUE_DEPTH + 2;

var
  -- scheduler
  entry: EntryArray;
  older: EntryMatrix;
  bank_timer: TimerArray;
  tag_credits: CreditCount;
  pick: Command;

  -- formatter
  stage: Command;
  phy_cmd: Command;

  -- stack, read return and response
  memory: boolean;
  train_memory: boolean;
  return_count: ReturnCount;
  return_arrived: ReturnCount;
  tag_fifo: TagArray;
  tag_count: ReturnCount;
  rsp_credits: RspCreditCount;

  -- training engine
  train_state: TrainState;
  train_pattern: boolean;

  -- reference state
  last_write: boolean;
  requests_open: OpenCount;
  since_pick: SinceArray;
  lines_in_use: LineCount;

function has_older_same_bank(i: EntryIndex): boolean;
begin
  for j: EntryIndex do
    if j != i & entry[j].valid & entry[j].bank = entry[i].bank & entry[j].rank < entry[i].rank then
      return true;
    end;
  end;
  return false;
end;

function valid_count(): EntryCount;
var
  count: EntryCount;
begin
  count := 0;
  for i: EntryIndex do
    if entry[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function fabric_answers_owed(): OpenCount;
var
  count: OpenCount;
begin
  count := valid_count();
  if pick.valid & !pick.train then
    count := count + 1;
  end;
  for k: FifoIndex do
    if k < tag_count & !tag_fifo[k].train then
      count := count + 1;
    end;
  end;
  return count;
end;

function scheduler_idle(): boolean;
begin
  for b: BankId do
    if bank_timer[b] != 0 then
      return false;
    end;
  end;
  return tag_credits = TAG_CREDITS & !pick.valid;
end;

function formatter_empty(): boolean;
begin
  return !pick.valid & !stage.valid & !phy_cmd.valid;
end;

function drained(): boolean;
begin
  return valid_count() = 0 & formatter_empty() & tag_count = 0 & return_count = 0
       & train_state = TRAIN_IDLE & tag_credits = TAG_CREDITS;
end;

procedure clear_command(var command: Command);
begin
  undefine command;
  command.valid := false;
end;

startstate
begin
  for i: EntryIndex do
    undefine entry[i];
    entry[i].valid := false;
    for j: EntryIndex do
      older[i][j] := false;
    end;
  end;
  for b: BankId do
    bank_timer[b] := 0;
    since_pick[b] := 4;
  end;
  tag_credits := TAG_CREDITS;
  clear_command(pick);
  clear_command(stage);
  clear_command(phy_cmd);
  memory := false;
  last_write := false;
  train_memory := false;
  return_count := 0;
  return_arrived := 0;
  undefine tag_fifo;
  tag_count := 0;
  rsp_credits := RSP_CREDITS;
  train_state := TRAIN_IDLE;
  train_pattern := true;
  requests_open := 0;
  lines_in_use := 0;
end;

procedure clock(kind: AllocKind; alloc_bank: BankId; new_entry: EntryIndex; read_block: boolean;
                line_arrives: boolean; credit_arrives: boolean; train_start: boolean);
var
  train_hold: boolean;
  eligible: array [EntryIndex] of boolean;
  reference_eligible: array [EntryIndex] of boolean;
  picked: array [EntryIndex] of boolean;
  pick_count: 0 .. QUEUE_DEPTH;
  picked_entry: EntryIndex;
  picked_bank: BankId;
  train_cmd_valid: boolean;
  train_cmd_write: boolean;
  train_pick: boolean;
  any_pick: boolean;
  next_pick: Command;
  next_stage: Command;
  answer: boolean;
  head: TagEntry;
  credit_return: boolean;
  write_line_popped: boolean;
  write_line_pushed: boolean;
  alloc_write: boolean;
  alloc_error: boolean;
  picked_rank: Rank;
begin
  -- decode training engine state
  train_hold := train_state != TRAIN_IDLE;
  train_cmd_valid := train_state = TRAIN_WRITE | train_state = TRAIN_READ;
  train_cmd_write := train_state = TRAIN_WRITE;

  -- find eligible entries
  for i: EntryIndex do
    eligible[i] := entry[i].valid & !train_hold & bank_timer[entry[i].bank] = 0 & tag_credits > 0;
    reference_eligible[i] := entry[i].valid & !train_hold & !has_older_same_bank(i)
                           & since_pick[entry[i].bank] >= 4 & tag_credits > 0;
  end;

  -- pick the oldest eligible entry
  pick_count := 0;
  for i: EntryIndex do
    picked[i] := eligible[i];
    for j: EntryIndex do
      if j != i & eligible[j] & older[j][i] then
        picked[i] := false;
      end;
    end;
    if picked[i] then
      pick_count := pick_count + 1;
      picked_entry := i;
    end;
  end;
  assert pick_count <= 1 "age matrix selects more than one entry";
  for i: EntryIndex do
    if reference_eligible[i] then
      assert pick_count = 1 "an entry is eligible but nothing is picked";
      assert reference_eligible[picked_entry] "picked entry is not eligible";
      assert entry[picked_entry].rank <= entry[i].rank "pick is not the oldest eligible entry";
    end;
  end;
  assert pick_count = 0 | reference_eligible[picked_entry] "picked entry is not eligible";

  -- pick the training command
  train_pick := train_hold & train_cmd_valid & bank_timer[TRAIN_BANK] = 0 & tag_credits > 0;
  assert !(train_pick & pick_count > 0) "training and fabric picks collide";
  any_pick := train_pick | pick_count > 0;

  -- check bank spacing
  if pick_count > 0 then
    picked_bank := entry[picked_entry].bank;
    assert !has_older_same_bank(picked_entry) "same-bank request issued out of arrival order";
  elsif train_pick then
    picked_bank := TRAIN_BANK;
  end;
  if any_pick then
    assert since_pick[picked_bank] >= 4 "bank picked twice within four cycles";
    cover "picks on consecutive cycles" pick.valid;
  end;

  -- build the next pick register
  clear_command(next_pick);
  if pick_count > 0 then
    next_pick.valid := true;
    next_pick.write := entry[picked_entry].write;
    next_pick.error_flag := entry[picked_entry].error_flag | (!entry[picked_entry].write & read_block);
    next_pick.train := false;
    next_pick.bank := entry[picked_entry].bank;
    if !next_pick.error_flag & next_pick.bank = WATCHED_BANK then
      next_pick.value := entry[picked_entry].value;
    end;
  elsif train_pick then
    next_pick.valid := true;
    next_pick.write := train_cmd_write;
    next_pick.error_flag := false;
    next_pick.train := true;
    next_pick.bank := TRAIN_BANK;
    next_pick.value := train_pattern;
  end;

  -- drop error picks in the formatter
  clear_command(next_stage);
  if pick.valid & !pick.error_flag then
    next_stage := pick;
  end;

  -- apply the PHY command
  if phy_cmd.valid then
    if phy_cmd.write then
      if phy_cmd.train then
        train_memory := phy_cmd.value;
      elsif phy_cmd.bank = WATCHED_BANK then
        memory := phy_cmd.value;
      end;
    else
      assert return_count < TAG_CREDITS "read-return FIFO overflow";
      if phy_cmd.train then
        assert train_memory = phy_cmd.value "training read finds the wrong pattern";
      elsif phy_cmd.bank = WATCHED_BANK then
        assert memory = phy_cmd.value "read finds data other than the last earlier write";
      end;
      return_count := return_count + 1;
    end;
  end;

  -- decide at the tag FIFO head
  answer := false;
  if tag_count > 0 then
    head := tag_fifo[0];
    if head.error_flag | head.write then
      answer := head.train | rsp_credits > 0;
    else
      answer := return_arrived > 0 & (head.train | rsp_credits > 0);
    end;
  end;
  credit_return := answer;

  if answer then
    if !head.train then
      assert requests_open > 0 "response for a request that has none open";
      requests_open := requests_open - 1;
      rsp_credits := rsp_credits - 1;
    end;
    if !head.error_flag & !head.write then
      return_count := return_count - 1;
      return_arrived := return_arrived - 1;
      if head.train then
        assert train_state = TRAIN_RESULT "training read data while no read is expected";
      end;
    end;
    for k: FifoIndex do
      if k < TAG_CREDITS - 1 then
        tag_fifo[k] := tag_fifo[k + 1];
      end;
    end;
    undefine tag_fifo[TAG_CREDITS - 1];
    tag_count := tag_count - 1;
  end;

  -- push the pick into the tag FIFO
  if pick.valid then
    assert tag_count < TAG_CREDITS "tag FIFO overflow";
    tag_fifo[tag_count].write := pick.write;
    tag_fifo[tag_count].error_flag := pick.error_flag;
    tag_fifo[tag_count].train := pick.train;
    tag_count := tag_count + 1;
  end;

  -- move the read-return FIFO and spine credits
  if line_arrives then
    return_arrived := return_arrived + 1;
  end;
  if credit_arrives then
    rsp_credits := rsp_credits + 1;
  end;

  -- count tag credits
  if any_pick then
    assert tag_credits > 0 "tag credit underflow";
    tag_credits := tag_credits - 1;
  end;
  if credit_return then
    assert tag_credits < TAG_CREDITS "tag credit overflow";
    tag_credits := tag_credits + 1;
  end;

  -- count bank timers
  for b: BankId do
    if any_pick & b = picked_bank then
      bank_timer[b] := BANK_BUSY_LOAD;
      since_pick[b] := 1;
    else
      if bank_timer[b] > 0 then
        bank_timer[b] := bank_timer[b] - 1;
      end;
      if since_pick[b] < 4 then
        since_pick[b] := since_pick[b] + 1;
      end;
    end;
  end;

  -- track write-data lines
  write_line_pushed := pick.valid & pick.write & !pick.error_flag & !pick.train;
  alloc_write := kind = ALLOC_WRITE;
  alloc_error := kind = ALLOC_WRITE_RESERVED;
  write_line_popped := alloc_write;
  if write_line_pushed then
    lines_in_use := lines_in_use - 1;
  end;
  if write_line_popped then
    lines_in_use := lines_in_use + 1;
  end;
  assert lines_in_use <= QUEUE_DEPTH + 1 "write-data lines exceed the queue depth plus one";

  -- count open requests
  if kind != ALLOC_NONE then
    requests_open := requests_open + 1;
  end;

  -- write the new entry's age bits
  if kind != ALLOC_NONE then
    for j: EntryIndex do
      older[j][new_entry] := j != new_entry & entry[j].valid;
      older[new_entry][j] := false;
    end;
  end;

  -- free the picked entry
  if pick_count > 0 then
    picked_rank := entry[picked_entry].rank;
    undefine entry[picked_entry];
    entry[picked_entry].valid := false;
    for i: EntryIndex do
      if entry[i].valid & entry[i].rank > picked_rank then
        entry[i].rank := entry[i].rank - 1;
      end;
    end;
  end;

  -- write the new entry
  if kind != ALLOC_NONE then
    entry[new_entry].valid := true;
    entry[new_entry].write := kind = ALLOC_WRITE | kind = ALLOC_WRITE_RESERVED;
    entry[new_entry].error_flag := alloc_error;
    entry[new_entry].bank := alloc_bank;
    entry[new_entry].rank := valid_count() - 1;
    if alloc_error | alloc_bank != WATCHED_BANK then
      undefine entry[new_entry].value;
    elsif alloc_write then
      last_write := !last_write;
      entry[new_entry].value := last_write;
    else
      entry[new_entry].value := last_write;
    end;
  end;

  -- advance the training engine
  switch train_state
  case TRAIN_IDLE:
    if train_start then
      train_state := TRAIN_QUIET;
    end;
  case TRAIN_QUIET:
    if scheduler_idle() & formatter_empty() then
      assert tag_count = 0 & return_count = 0 "training starts with commands in flight";
      train_pattern := !train_pattern;
      train_state := TRAIN_WRITE;
    end;
  case TRAIN_WRITE:
    if train_pick then
      train_state := TRAIN_WRITE_IDLE;
    end;
  case TRAIN_WRITE_IDLE:
    if scheduler_idle() then
      train_state := TRAIN_READ;
    end;
  case TRAIN_READ:
    if train_pick then
      train_state := TRAIN_RESULT;
    end;
  case TRAIN_RESULT:
    if answer & head.train & !head.write then
      cover "training run completes" true;
      train_state := TRAIN_IDLE;
    end;
  end;

  -- load pipeline registers
  phy_cmd := stage;
  stage := next_stage;
  pick := next_pick;

  -- Clear the age bits of free entries to keep states down. Every reader masks them with the
  -- valid bit, and allocation rewrites the row and column of its entry.
  for i: EntryIndex do
    for j: EntryIndex do
      if !entry[i].valid | !entry[j].valid then
        older[i][j] := false;
      end;
    end;
  end;
end;

-- One rule is one clock cycle. The ruleset picks the cycle's inputs: an allocation from the
-- ingress and the free entry it takes, the read block level, a line arriving in the read-return
-- FIFO, a spine response credit and a training start. Any free entry may be taken, which covers
-- the lowest-free rule and lets the checker treat entries as symmetric.
ruleset kind: AllocKind; alloc_bank: BankId; new_entry: EntryIndex; read_block: boolean;
        line_arrives: boolean; credit_arrives: boolean; train_start: boolean do
rule "cycle"
  (kind = ALLOC_NONE | !entry[new_entry].valid)
  & (kind != ALLOC_NONE | alloc_bank = 0)
  & (!line_arrives | return_arrived < return_count)
  & (!credit_arrives | rsp_credits < RSP_CREDITS)
  & (!train_start | train_state = TRAIN_IDLE)
==>
var
  saved_entry: EntryArray;
  saved_older: EntryMatrix;
  saved_bank_timer: TimerArray;
  saved_tag_credits: CreditCount;
  saved_pick: Command;
  saved_stage: Command;
  saved_phy_cmd: Command;
  saved_memory: boolean;
  saved_train_memory: boolean;
  saved_return_count: ReturnCount;
  saved_return_arrived: ReturnCount;
  saved_tag_fifo: TagArray;
  saved_tag_count: ReturnCount;
  saved_rsp_credits: RspCreditCount;
  saved_train_state: TrainState;
  saved_train_pattern: boolean;
  saved_last_write: boolean;
  saved_requests_open: OpenCount;
  saved_since_pick: SinceArray;
  saved_lines_in_use: LineCount;
  cycles: 0 .. DRAIN_CYCLES;
  cooperative: boolean;
begin
  -- Check the drain only after a cycle with the cooperative inputs used below. That cycle is the
  -- first step of the drain from the state before it, so every reachable state is still covered.
  cooperative := kind = ALLOC_NONE & !read_block & line_arrives = (return_arrived < return_count)
               & credit_arrives = (rsp_credits < RSP_CREDITS) & !train_start;

  clock(kind, alloc_bank, new_entry, read_block, line_arrives, credit_arrives, train_start);

  if cooperative then
    -- save the next state
    saved_entry := entry;
    saved_older := older;
    saved_bank_timer := bank_timer;
    saved_tag_credits := tag_credits;
    saved_pick := pick;
    saved_stage := stage;
    saved_phy_cmd := phy_cmd;
    saved_memory := memory;
    saved_train_memory := train_memory;
    saved_return_count := return_count;
    saved_return_arrived := return_arrived;
    saved_tag_fifo := tag_fifo;
    saved_tag_count := tag_count;
    saved_rsp_credits := rsp_credits;
    saved_train_state := train_state;
    saved_train_pattern := train_pattern;
    saved_last_write := last_write;
    saved_requests_open := requests_open;
    saved_since_pick := since_pick;
    saved_lines_in_use := lines_in_use;

    -- Run on with no new requests while lines and credits return at once. A channel that does not
    -- drain within DRAIN_CYCLES is deadlocked or slower than its bound.
    cycles := 0;
    while !drained() & cycles < DRAIN_CYCLES do
      clock(ALLOC_NONE, 0, new_entry, false, return_arrived < return_count,
            rsp_credits < RSP_CREDITS, false);
      cycles := cycles + 1;
    end;
    assert drained() "channel does not drain without new requests";

    -- restore the next state
    entry := saved_entry;
    older := saved_older;
    bank_timer := saved_bank_timer;
    tag_credits := saved_tag_credits;
    pick := saved_pick;
    stage := saved_stage;
    phy_cmd := saved_phy_cmd;
    memory := saved_memory;
    train_memory := saved_train_memory;
    return_count := saved_return_count;
    return_arrived := saved_return_arrived;
    tag_fifo := saved_tag_fifo;
    tag_count := saved_tag_count;
    rsp_credits := saved_rsp_credits;
    train_state := saved_train_state;
    train_pattern := saved_train_pattern;
    last_write := saved_last_write;
    requests_open := saved_requests_open;
    since_pick := saved_since_pick;
    lines_in_use := saved_lines_in_use;
  end;
end;
end;

invariant "age matrix agrees with arrival order"
  forall i: EntryIndex do
    forall j: EntryIndex do
      (i != j & entry[i].valid & entry[j].valid) -> (older[i][j] = (entry[i].rank < entry[j].rank))
    end
  end;

invariant "credits cover the pick register and the tag FIFO"
  tag_credits + tag_count + (pick.valid ? 1 : 0) = TAG_CREDITS;

invariant "every open request is queued or owed one answer"
  requests_open = fabric_answers_owed();
