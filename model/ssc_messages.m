-- Spreadwing-SSC message model

const
  PORT_COUNT: 2;
  PORT_TAGS: 2;
  REQUEST_BUFFER_DEPTH: 1;
  PORT_BUFFER_DEPTH: 1;
  CHANNEL_COUNT: 2;
  QUEUE_DEPTH: 2;
  TAG_CREDITS: 2;
  RSP_BUFFER_DEPTH: 1;

  -- Line 0 and the reserved training row (line 2) collide on channel 0, and
  -- line 1 is on channel 1. A line holds its own number, and a write to line
  -- 0 stores either 0 or NEW_DATA, so a read that takes another read's line
  -- shows at the fabric.
  LINE_COUNT: 3;
  DATA_LINE: 0;
  TRAIN_LINE: 2;
  NEW_DATA: LINE_COUNT;

  -- Training and receive resets are modelled on channel 0 alone. Channel 1
  -- counts as trained at the end of each core drain.
  FULL_CHANNEL: 0;

  -- Two requests in flight are enough to collide, but not to run out of
  -- credits. The credit run of make model therefore takes a copy with three
  -- requests and no receive resets, which keeps it under five minutes.
  FABRIC_OUTSTANDING: 2;
  RECEIVE_RESETS: true;

  -- Timing facts that the message level cannot see. Each one guards a rule
  -- below, and setting it false lets the model find what it protects.
  STOP_BEFORE_JUMP: true;
  RESET_PULSE_SEEN: true;

type
  PortId: scalarset(PORT_COUNT);
  TagId: scalarset(PORT_TAGS);
  ChannelId: 0..CHANNEL_COUNT-1;
  LineId: 0..LINE_COUNT-1;
  Data: 0..LINE_COUNT;
  Slot: 0..TAG_CREDITS-1;

  TrainState: enum { TRAIN_IDLE, TRAIN_QUIET, TRAIN_COLLECT };

  Request: record
    write: boolean;
    line: LineId;
    tag: TagId;
    data: Data;
  end;

  Outstanding: record
    busy: boolean;
    write: boolean;
    line: LineId;
    served: boolean;
    ahead: array [TagId] of boolean;
    expected: Data;
  end;

  Response: record
    port: PortId;
    tag: TagId;
    write: boolean;
    is_error: boolean;
    data: Data;
  end;

  QueueEntry: record
    port: PortId;
    tag: TagId;
    write: boolean;
    line: LineId;
    data: Data;
    is_error: boolean;
  end;

  TagEntry: record
    train: boolean;
    port: PortId;
    tag: TagId;
    write: boolean;
    is_error: boolean;
  end;

  PortState: record
    requests: array [0..REQUEST_BUFFER_DEPTH-1] of Request;
    request_count: 0..REQUEST_BUFFER_DEPTH;
    responses: array [0..PORT_BUFFER_DEPTH-1] of Response;
    response_count: 0..PORT_BUFFER_DEPTH;
    response_credits: 0..PORT_BUFFER_DEPTH;
    outstanding: array [TagId] of Outstanding;
  end;

  SpineState: record
    request_credits: 0..QUEUE_DEPTH;
    buffer: array [0..RSP_BUFFER_DEPTH-1] of Response;
    buffer_count: 0..RSP_BUFFER_DEPTH;
  end;

  ChannelState: record
    core_ready: boolean;
    queue: array [0..QUEUE_DEPTH-1] of QueueEntry;
    queue_count: 0..QUEUE_DEPTH;
    tag_credits: 0..TAG_CREDITS;
    tags: array [Slot] of TagEntry;
    tag_count: 0..TAG_CREDITS;
    response_credits: 0..RSP_BUFFER_DEPTH;

    -- read data on its way back from the PHY, in command order
    returning: array [Slot] of Data;
    returning_count: 0..TAG_CREDITS;

    -- read-return FIFO as the core side sees it
    lines: array [Slot] of Data;
    line_count: 0..TAG_CREDITS;
    jump_pending: boolean;
    misaligned: boolean;

    rx_side_reset: boolean;
    rx_core_seen: boolean;
    stopped: boolean;
    trained: boolean;
    train_state: TrainState;
  end;

var
  ports: array [PortId] of PortState;
  spine: array [ChannelId] of SpineState;
  channels: array [ChannelId] of ChannelState;
  stack: array [LineId] of Data;
  arrived: array [LineId] of Data;
  final_drain: boolean;

-- Address map

function channel_of(line: LineId): ChannelId;
begin
  return line = 1 ? 1 : 0;
end;

function reserved(line: LineId): boolean;
begin
  return line = TRAIN_LINE;
end;

-- Channel state

function real_reads(c: ChannelId): 0..TAG_CREDITS;
var count: 0..TAG_CREDITS;
begin
  count := 0;
  for s: Slot do
    if s < channels[c].tag_count then
      if !channels[c].tags[s].write & !channels[c].tags[s].is_error then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function receive_settled(c: ChannelId): boolean;
begin
  alias ch: channels[c] do
    return !ch.rx_side_reset & !ch.rx_core_seen & !ch.jump_pending;
  end;
end;

function line_available(c: ChannelId): boolean;
begin
  assert !channels[c].misaligned "read-return FIFO read while its pointers are misaligned";
  return channels[c].line_count > 0;
end;

procedure realign(c: ChannelId);
begin
  alias ch: channels[c] do
    undefine ch.lines;
    ch.line_count := 0;
    ch.misaligned := false;
  end;
end;

-- Queues

procedure pop_queue(c: ChannelId; index: 0..QUEUE_DEPTH-1);
begin
  alias ch: channels[c] do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i >= index & i + 1 < ch.queue_count then
        ch.queue[i] := ch.queue[i + 1];
      end;
    end;
    ch.queue_count := ch.queue_count - 1;
    undefine ch.queue[ch.queue_count];
  end;
end;

procedure push_tag(c: ChannelId; entry: TagEntry);
begin
  alias ch: channels[c] do
    assert ch.tag_count < TAG_CREDITS "tag FIFO overflow";
    assert ch.tag_credits > 0 "pick without a tag credit";
    ch.tag_credits := ch.tag_credits - 1;
    ch.tags[ch.tag_count] := entry;
    ch.tag_count := ch.tag_count + 1;
  end;
end;

procedure pop_tag(c: ChannelId);
begin
  alias ch: channels[c] do
    for s: Slot do
      if s + 1 < ch.tag_count then
        ch.tags[s] := ch.tags[s + 1];
      end;
    end;
    ch.tag_count := ch.tag_count - 1;
    undefine ch.tags[ch.tag_count];
    assert ch.tag_credits < TAG_CREDITS "tag credit returned twice";
    ch.tag_credits := ch.tag_credits + 1;
  end;
end;

-- The PHY keeps command order, so a read returns the stack as every
-- earlier write left it. Without receive resets the return trip has no
-- effect on order, and the data goes straight into the FIFO.
procedure issue_read(c: ChannelId; line: LineId);
begin
  alias ch: channels[c] do
    if c = FULL_CHANNEL then
      assert ch.returning_count < TAG_CREDITS "more reads at the PHY than tag credits";
      ch.returning[ch.returning_count] := stack[line];
      ch.returning_count := ch.returning_count + 1;
    else
      assert ch.line_count < TAG_CREDITS "read-return FIFO overwrites an unread line";
      ch.lines[ch.line_count] := stack[line];
      ch.line_count := ch.line_count + 1;
    end;
  end;
end;

procedure send_response(c: ChannelId; response: Response);
begin
  alias ch: channels[c] do
    assert ch.response_credits > 0 "fabric answer without a response credit";
    ch.response_credits := ch.response_credits - 1;
  end;
  alias buffer: spine[c] do
    assert buffer.buffer_count < RSP_BUFFER_DEPTH "spine response buffer overflow";
    buffer.buffer[buffer.buffer_count] := response;
    buffer.buffer_count := buffer.buffer_count + 1;
  end;
end;

-- Resets

procedure clear_port(p: PortId);
begin
  alias port: ports[p] do
    undefine port.requests;
    port.request_count := 0;
    undefine port.responses;
    port.response_count := 0;
    port.response_credits := PORT_BUFFER_DEPTH;
    for t: TagId do
      undefine port.outstanding[t];
      port.outstanding[t].busy := false;
    end;
  end;
end;

procedure reset_core_channel(c: ChannelId; kept: 0..TAG_CREDITS);
begin
  alias ch: channels[c] do
    ch.core_ready := false;
    undefine ch.queue;
    ch.queue_count := 0;
    ch.tag_credits := TAG_CREDITS;
    undefine ch.tags;
    ch.tag_count := 0;
    ch.response_credits := RSP_BUFFER_DEPTH;
    ch.stopped := ch.rx_core_seen;
    ch.trained := false;
    ch.train_state := TRAIN_IDLE;

    -- Reads already launched still return, and the drain must throw their
    -- lines away. The read pointer restarts at zero, away from the write
    -- pointer.
    for s: Slot do
      if s >= kept then
        undefine ch.returning[s];
      end;
    end;
    ch.returning_count := kept;
    ch.misaligned := true;
    ch.jump_pending := false;
  end;

  spine[c].request_credits := 0;
  undefine spine[c].buffer;
  spine[c].buffer_count := 0;
end;

startstate "power on"
begin
  for p: PortId do
    clear_port(p);
  end;

  for c: ChannelId do
    undefine channels[c];
    channels[c].returning_count := 0;
    channels[c].line_count := 0;
    channels[c].rx_side_reset := false;
    channels[c].rx_core_seen := false;
    reset_core_channel(c, 0);
  end;

  for l: LineId do
    stack[l] := l;
  end;
  arrived := stack;

  final_drain := false;
end;

-- Fabric requests

function outstanding(): 0..PORT_COUNT*PORT_TAGS;
var count: 0..PORT_COUNT*PORT_TAGS;
begin
  count := 0;
  for p: PortId do
    for t: TagId do
      if ports[p].outstanding[t].busy then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

ruleset p: PortId; tag: TagId; line: LineId; write: boolean; data: Data do
  rule "fabric request"
    !final_drain
    & (write ? data = line | (line = DATA_LINE & data = NEW_DATA) : data = 0)
    & ports[p].request_count < REQUEST_BUFFER_DEPTH
    & !ports[p].outstanding[tag].busy
    & outstanding() < FABRIC_OUTSTANDING
  ==>
  begin
    alias port: ports[p] do

      -- note older unserved requests to the line
      port.outstanding[tag].busy := true;
      port.outstanding[tag].write := write;
      port.outstanding[tag].line := line;
      port.outstanding[tag].served := false;
      for t: TagId do
        port.outstanding[tag].ahead[t] := t != tag
          & port.outstanding[t].busy
          & port.outstanding[t].line = line
          & !port.outstanding[t].served;
      end;

      port.requests[port.request_count].write := write;
      port.requests[port.request_count].line := line;
      port.requests[port.request_count].tag := tag;
      if write then
        port.requests[port.request_count].data := data;
      end;
      port.request_count := port.request_count + 1;
    end;
  end;
end;

-- Request crossbar

ruleset p: PortId do
  rule "request crossbar grant"
    ports[p].request_count > 0
    & spine[channel_of(ports[p].requests[0].line)].request_credits > 0
  ==>
  var request: Request;
  var c: ChannelId;
  begin
    alias port: ports[p] do
      request := port.requests[0];
      for i := 0 to REQUEST_BUFFER_DEPTH - 1 do
        if i + 1 < port.request_count then
          port.requests[i] := port.requests[i + 1];
        end;
      end;
      port.request_count := port.request_count - 1;
      undefine port.requests[port.request_count];
    end;

    c := channel_of(request.line);
    spine[c].request_credits := spine[c].request_credits - 1;

    alias ch: channels[c] do
      assert ch.core_ready "request reached a channel in reset";
      assert ch.queue_count < QUEUE_DEPTH "request reached a full queue";
      ch.queue[ch.queue_count].port := p;
      ch.queue[ch.queue_count].tag := request.tag;
      ch.queue[ch.queue_count].write := request.write;
      ch.queue[ch.queue_count].line := request.line;
      if request.write then
        ch.queue[ch.queue_count].data := request.data;
      end;
      ch.queue[ch.queue_count].is_error := reserved(request.line);
      ch.queue_count := ch.queue_count + 1;
    end;

    -- A read must return the last write that reached the channel before it.
    if !reserved(request.line) then
      if request.write then
        arrived[request.line] := request.data;
      else
        ports[p].outstanding[request.tag].expected := arrived[request.line];
      end;
    end;
  end;
end;

-- Scheduler

-- Entries to one line leave in arrival order, and the rest may pass.
ruleset c: ChannelId; index: 0..QUEUE_DEPTH-1 do
  rule "fabric pick"
    channels[c].core_ready
    & channels[c].train_state = TRAIN_IDLE
    & index < channels[c].queue_count
    & channels[c].tag_credits > 0
    & forall older: 0..QUEUE_DEPTH-1 do
        older >= index | channels[c].queue[older].line != channels[c].queue[index].line
      end
  ==>
  var entry: QueueEntry;
  var tag_entry: TagEntry;
  begin
    alias ch: channels[c] do
      entry := ch.queue[index];
      pop_queue(c, index);
      assert spine[c].request_credits < QUEUE_DEPTH "request credits above the queue depth";
      spine[c].request_credits := spine[c].request_credits + 1;

      -- check same-line order of the port
      alias request: ports[entry.port].outstanding[entry.tag] do
        assert request.busy & !request.served "pick of a request that is not outstanding";
        for t: TagId do
          assert !request.ahead[t] "same-line requests of one port served out of order";
        end;
        request.served := true;
      end;
      for t: TagId do
        if ports[entry.port].outstanding[t].busy then
          ports[entry.port].outstanding[t].ahead[entry.tag] := false;
        end;
      end;

      undefine tag_entry;
      tag_entry.train := false;
      tag_entry.port := entry.port;
      tag_entry.tag := entry.tag;
      tag_entry.write := entry.write;
      tag_entry.is_error := entry.is_error | (!entry.write & (!ch.trained | ch.stopped));
      push_tag(c, tag_entry);

      -- send a command to the PHY
      if !tag_entry.is_error then
        if entry.write then
          stack[entry.line] := entry.data;
        else
          issue_read(c, entry.line);
        end;
      end;
    end;
  end;
end;

-- A training run holds fabric picks and reads the pattern once the tag FIFO
-- is empty.
ruleset c: ChannelId do
  rule "training pick"
    channels[c].core_ready
    & channels[c].train_state = TRAIN_QUIET
    & channels[c].tag_count = 0
  ==>
  var tag_entry: TagEntry;
  begin
    alias ch: channels[c] do
      undefine tag_entry;
      tag_entry.train := true;
      tag_entry.write := false;
      tag_entry.is_error := ch.stopped;
      push_tag(c, tag_entry);
      if !ch.stopped then
        issue_read(c, TRAIN_LINE);
      end;
      ch.train_state := TRAIN_COLLECT;
    end;
  end;
end;

-- Receive side

ruleset c: ChannelId do
  rule "PHY returns read data"
    channels[c].returning_count > 0
  ==>
  var value: Data;
  begin
    alias ch: channels[c] do
      value := ch.returning[0];
      for s: Slot do
        if s + 1 < ch.returning_count then
          ch.returning[s] := ch.returning[s + 1];
        end;
      end;
      ch.returning_count := ch.returning_count - 1;
      undefine ch.returning[ch.returning_count];

      -- Data is lost while the receive side is in reset, because
      -- phy_rd_valid is ignored, and lands where the core will never look
      -- once the write pointer has restarted.
      if !ch.rx_side_reset & !ch.jump_pending & !ch.misaligned then
        assert ch.line_count < TAG_CREDITS "read-return FIFO overwrites an unread line";
        ch.lines[ch.line_count] := value;
        ch.line_count := ch.line_count + 1;
      end;
    end;
  end;

  -- The write pointer's jump to zero changes several Gray bits at once, so
  -- the synchronized pointer is garbage from the moment it arrives until the
  -- next realignment.
  rule "pointer synchronizer sees the jump"
    channels[c].jump_pending
    & (channels[c].stopped | !STOP_BEFORE_JUMP)
  ==>
  begin
    channels[c].jump_pending := false;
    channels[c].misaligned := true;
  end;
end;

-- Response

function decidable(c: ChannelId): boolean;
begin
  alias ch: channels[c] do
    if !ch.core_ready | ch.tag_count = 0 then
      return false;
    end;
    alias head: ch.tags[0] do
      if !head.train & ch.response_credits = 0 then
        return false;
      end;
      return head.write | head.is_error | ch.stopped | line_available(c);
    end;
  end;
end;

ruleset c: ChannelId do
  rule "response decision"
    decidable(c)
  ==>
  var head: TagEntry;
  var value: Data;
  var response: Response;
  begin
    alias ch: channels[c] do
      head := ch.tags[0];
      pop_tag(c);
      undefine value;

      -- take the line of a read that went to the PHY
      if !head.write & !head.is_error & !ch.stopped then
        value := ch.lines[0];
        for s: Slot do
          if s + 1 < ch.line_count then
            ch.lines[s] := ch.lines[s + 1];
          end;
        end;
        ch.line_count := ch.line_count - 1;
        undefine ch.lines[ch.line_count];
      end;

      if head.train then
        assert ch.train_state = TRAIN_COLLECT "training read result not expected";
        if isundefined(value) then
          ch.trained := false;
        else
          assert value = stack[TRAIN_LINE] "training read returned a line that is not the pattern";
          ch.trained := true;
        end;
        ch.train_state := TRAIN_IDLE;
      else
        undefine response;
        response.port := head.port;
        response.tag := head.tag;
        response.write := head.write;
        response.is_error := head.is_error | (!head.write & ch.stopped);
        if !isundefined(value) then
          response.data := value;
        end;
        send_response(c, response);
      end;
    end;
  end;
end;

-- Response crossbar and fabric ports

ruleset c: ChannelId do
  rule "response crossbar grant"
    spine[c].buffer_count > 0
    & ports[spine[c].buffer[0].port].response_credits > 0
  ==>
  var response: Response;
  begin
    alias buffer: spine[c] do
      response := buffer.buffer[0];
      for i := 0 to RSP_BUFFER_DEPTH - 1 do
        if i + 1 < buffer.buffer_count then
          buffer.buffer[i] := buffer.buffer[i + 1];
        end;
      end;
      buffer.buffer_count := buffer.buffer_count - 1;
      undefine buffer.buffer[buffer.buffer_count];
    end;

    assert channels[c].response_credits < RSP_BUFFER_DEPTH "response credits above the buffer depth";
    channels[c].response_credits := channels[c].response_credits + 1;

    alias port: ports[response.port] do
      port.response_credits := port.response_credits - 1;
      assert port.response_count < PORT_BUFFER_DEPTH "port response buffer overflow";
      port.responses[port.response_count] := response;
      port.response_count := port.response_count + 1;
    end;
  end;
end;

ruleset p: PortId do
  rule "fabric takes a response"
    ports[p].response_count > 0
  ==>
  var response: Response;
  begin
    alias port: ports[p] do
      response := port.responses[0];
      for i := 0 to PORT_BUFFER_DEPTH - 1 do
        if i + 1 < port.response_count then
          port.responses[i] := port.responses[i + 1];
        end;
      end;
      port.response_count := port.response_count - 1;
      undefine port.responses[port.response_count];
      assert port.response_credits < PORT_BUFFER_DEPTH "port credits above the buffer depth";
      port.response_credits := port.response_credits + 1;

      -- check the response against its request
      alias request: port.outstanding[response.tag] do
        assert request.busy "response for a tag that is not outstanding";
        assert request.served "response before the request was picked";
        assert request.write = response.write "response direction differs from the request";
        if reserved(request.line) then
          assert response.is_error "reserved row answered without an error";
        elsif request.write then
          assert !response.is_error "write answered with an error";
        end;
        if !request.write & !response.is_error then
          assert !isundefined(response.data) & !isundefined(request.expected) "read answered without data";
          assert response.data = request.expected "read data is not the last write that reached the channel before it";
        end;
        undefine request;
        request.busy := false;
      end;
    end;
  end;
end;

-- Core reset

ruleset kept0: 0..TAG_CREDITS; kept1: 0..TAG_CREDITS do
  rule "core reset"
    !final_drain
    & kept0 <= channels[0].returning_count
    & kept1 <= channels[1].returning_count
  ==>
  begin
    for p: PortId do
      clear_port(p);
    end;
    reset_core_channel(0, kept0);
    reset_core_channel(1, kept1);
    arrived := stack;
  end;
end;

-- The drain waits until the channel owes no line for a read launched before
-- the reset, so no old read is on its way back when it ends.
ruleset c: ChannelId do
  rule "core drain ends"
    !channels[c].core_ready
    & channels[c].returning_count = 0
    & (channels[c].stopped | receive_settled(c))
  ==>
  begin
    alias ch: channels[c] do
      if !ch.stopped then
        realign(c);
      end;
      ch.core_ready := true;
      ch.trained := c != FULL_CHANNEL;
      spine[c].request_credits := QUEUE_DEPTH;
    end;
  end;
end;

-- Receive reset

ruleset c: ChannelId do
  rule "receive side enters reset"
    RECEIVE_RESETS
    & c = FULL_CHANNEL
    & !channels[c].rx_side_reset
    & (!final_drain | channels[c].rx_core_seen)
  ==>
  begin
    channels[c].rx_side_reset := true;
    channels[c].jump_pending := !channels[c].misaligned;
  end;

  rule "core side sees the receive reset"
    RECEIVE_RESETS
    & c = FULL_CHANNEL
    & !channels[c].rx_core_seen
    & (!final_drain | channels[c].rx_side_reset)
  ==>
  begin
    channels[c].rx_core_seen := true;
    channels[c].stopped := true;
  end;

  -- Both sides have seen the reset before it ends, and they see the end
  -- together for the purpose of this model.
  rule "receive reset released"
    (channels[c].rx_side_reset & channels[c].rx_core_seen)
    | (!RESET_PULSE_SEEN & (channels[c].rx_side_reset | channels[c].rx_core_seen))
  ==>
  begin
    channels[c].rx_side_reset := false;
    channels[c].rx_core_seen := false;
  end;

  rule "receive drain ends"
    channels[c].stopped
    & !channels[c].rx_core_seen
    & receive_settled(c)
    & channels[c].returning_count = 0
    & real_reads(c) = 0
  ==>
  begin
    realign(c);
    channels[c].stopped := false;
  end;
end;

-- Training

ruleset c: ChannelId do
  rule "training starts"
    c = FULL_CHANNEL
    & !final_drain
    & channels[c].core_ready
    & !channels[c].trained
    & channels[c].train_state = TRAIN_IDLE
  ==>
  begin
    channels[c].train_state := TRAIN_QUIET;
  end;
end;

-- Final drain

-- Once the fabric stops sending, nothing resets and no training starts.
-- Every state of the drain must then lead to a quiet block, so a state in
-- which no rule can fire is a deadlock.
rule "final drain starts"
  !final_drain
==>
begin
  final_drain := true;
end;

function quiet(): boolean;
begin
  return (forall p: PortId do
            ports[p].request_count = 0 & ports[p].response_count = 0
            & forall t: TagId do !ports[p].outstanding[t].busy end
          end)
       & (forall c: ChannelId do
            channels[c].core_ready & !channels[c].stopped & !channels[c].rx_side_reset
            & channels[c].train_state = TRAIN_IDLE & channels[c].queue_count = 0
            & channels[c].tag_count = 0 & spine[c].buffer_count = 0
          end);
end;

rule "block quiet"
  final_drain & quiet()
==>
begin
end;

-- Credits

invariant "request credits conserved"
  forall c: ChannelId do
    spine[c].request_credits + channels[c].queue_count
      = (channels[c].core_ready ? QUEUE_DEPTH : 0)
  end;

invariant "tag credits conserved"
  forall c: ChannelId do
    channels[c].tag_credits + channels[c].tag_count = TAG_CREDITS
  end;

invariant "response credits conserved"
  forall c: ChannelId do
    channels[c].response_credits + spine[c].buffer_count = RSP_BUFFER_DEPTH
  end;

invariant "port credits conserved"
  forall p: PortId do
    ports[p].response_credits + ports[p].response_count = PORT_BUFFER_DEPTH
  end;

-- Read-return FIFO

invariant "read-return lines match the reads in the tag FIFO"
  forall c: ChannelId do
    !channels[c].core_ready | channels[c].stopped | channels[c].misaligned
    | channels[c].rx_side_reset | channels[c].jump_pending
    | channels[c].returning_count + channels[c].line_count = real_reads(c)
  end;

invariant "reads are served only from aligned pointers"
  forall c: ChannelId do
    !channels[c].core_ready | channels[c].stopped | !channels[c].misaligned
  end;
