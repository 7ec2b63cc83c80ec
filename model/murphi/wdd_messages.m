-- Longyan-WDD write path at message level, two ports and two pseudo-channels

const
  -- 1 hash change, 2 credit-limit change, 3 core reset, 4 channel reset,
  -- 5 register reset, 6 channel reset during a hash change, 7 power-up
  SCENARIO: 1;
  -- false gives release 1.1, whose core loads the selects even while the
  -- register side still has a reset to finish
  FIX: true;

  PORTS: 2;
  CHANNELS: 2;
  LINES: (SCENARIO <= 2 ? 2 : 1);
  TOTAL_LINES: (SCENARIO <= 2 ? 4 : (SCENARIO = 4 | SCENARIO = 6 ? 1 : 2));
  WINDOW: 2;
  BQUEUE: 2;
  DEPTH: 1;
  CTRL_QUEUE: 2;
  RESET_KIND: (SCENARIO = 3 ? 1 : (SCENARIO = 4 | SCENARIO = 6 ? 2 : (SCENARIO = 5 ? 3 : 0)));
  MAX_RESETS: (RESET_KIND = 0 ? 0 : 1);
  HASH_WRITES: (SCENARIO = 2 | SCENARIO = 4 | SCENARIO = 7 ? 0 : 1);
  LOWER_LIMIT: (SCENARIO = 2 | SCENARIO = 5);
  SPURIOUS_CREDITS: (SCENARIO = 2 ? 1 : 0);
  LIMIT_CHANNEL: 0;
  NEW_LIMIT: 1;

type
  port_t: scalarset(PORTS);
  chan_t: 0..CHANNELS-1;
  seq_t: 0..LINES-1;
  issued_t: 0..LINES;
  wcount_t: 0..WINDOW;
  wslot_t: 0..WINDOW-1;
  bcount_t: 0..BQUEUE;
  bslot_t: 0..BQUEUE-1;
  entry_t: 0..DEPTH-1;
  ptr_t: 0..2*DEPTH-1;
  line_t: 2..3;
  bit_t: 0..1;
  beats_t: 0..2;
  limit_t: 0..CTRL_QUEUE;
  side_t: enum { STOP, CLEARED, HANDSHAKE, RUN };
  sequence_t: enum { IDLE, DRAIN, RELOAD, LOAD };
  reset_t: enum { NO_RESET, CORE_RESET, CHAN_RESET, REG_RESET, POWER_UP };

  -- The buffer keeps L[1] only and egress rebuilds L[0] from the channel and
  -- its own masks. Both line addresses have L[1] = 1, so the rebuilt address
  -- is right exactly when egress holds the masks that hashed the line.
  beat_r: record
    port: port_t;
    line: line_t;
    beat: bit_t;
    seq: seq_t;
    bslot: bslot_t;
  end;

  slot_r: record
    valid: boolean;
    data: beat_r;
  end;

  window_r: record
    line: line_t;
    pc: chan_t;
    seq: seq_t;
    bslot: bslot_t;
    granted: beats_t;
  end;

  bresp_r: record
    seq: seq_t;
    written: beats_t;
  end;

  -- what the checks remember of each accepted line
  history_r: record
    pc: chan_t;
    gone: array[bit_t] of boolean;
    lost: boolean;
    answered: boolean;
    dropped: boolean;
  end;

var
  -- register file
  reg_rst: boolean;
  hash_select: bit_t;
  hash_clear_due: boolean;
  credit_limit: array[chan_t] of limit_t;
  limit_hold: array[chan_t] of limit_t;
  limit_req: array[chan_t] of boolean;
  reg_sees_limit_ack: array[chan_t] of boolean;

  -- core domain
  core_rst: boolean;
  core_mask: bit_t;
  target_mask: bit_t;
  hold_mask: bit_t;
  change_pending: boolean;
  sequence: sequence_t;
  mask_req: array[chan_t] of boolean;
  mask_done: array[chan_t] of boolean;
  core_sees_mask_ack: array[chan_t] of boolean;
  core_sees_chan_rst: boolean;
  window: array[port_t] of array[wslot_t] of window_r;
  wcount: array[port_t] of wcount_t;
  bqueue: array[port_t] of array[bslot_t] of bresp_r;
  bcount: array[port_t] of bcount_t;
  xbar: array[chan_t] of slot_r;
  wptr: array[chan_t] of ptr_t;
  w_state: array[chan_t] of side_t;
  core_sees_r_running: array[chan_t] of boolean;
  core_sees_r_cleared: array[chan_t] of boolean;

  -- buffer storage
  buffer: array[chan_t] of array[entry_t] of slot_r;

  -- channel domain
  chan_rst: boolean;
  rptr: array[chan_t] of ptr_t;
  r_state: array[chan_t] of side_t;
  chan_sees_w_running: array[chan_t] of boolean;
  chan_sees_w_cleared: array[chan_t] of boolean;
  chan_sees_core_rst: boolean;
  egress_mask: array[chan_t] of bit_t;
  mask_ack: array[chan_t] of boolean;
  chan_sees_mask_req: array[chan_t] of boolean;
  limit: array[chan_t] of limit_t;
  limit_ack: array[chan_t] of boolean;
  chan_sees_limit_req: array[chan_t] of boolean;
  outstanding: array[chan_t] of limit_t;
  pipe: array[chan_t] of slot_r;
  credit_error: array[chan_t] of boolean;

  -- memory controller, reset with the channel
  ctrl_queue: array[chan_t] of limit_t;

  -- checker state
  issued: array[port_t] of issued_t;
  lines_left: 0..TOTAL_LINES;
  history: array[port_t] of array[seq_t] of history_r;
  written_limit: array[chan_t] of limit_t;
  resets_left: 0..MAX_RESETS;
  reset_kind: reset_t;
  spurious_left: 0..SPURIOUS_CREDITS;
  hash_writes_left: 0..HASH_WRITES;
  old_mask: bit_t;
  new_mask: bit_t;
  reset_in_change: boolean;
  limit_writes_left: array[chan_t] of 0..1;

-- hash and rebuild

function hash(line: line_t; mask: bit_t): chan_t;
begin
  return (line % 2 + (line / 2) * mask) % 2;
end;

function rebuild(pc: chan_t; upper: bit_t; mask: bit_t): line_t;
begin
  return upper * 2 + (pc + upper * mask) % 2;
end;

-- allocator view

function oldest(p: port_t; c: chan_t): wcount_t;
begin
  for i: wslot_t do
    if i < wcount[p] then
      if window[p][i].pc = c then
        return i;
      end;
    end;
  end;
  return WINDOW;
end;

function in_flight(c: chan_t): ptr_t;
begin
  return (wptr[c] + 2 * DEPTH + (xbar[c].valid ? 1 : 0) - rptr[c]) % (2 * DEPTH);
end;

function all_running(): boolean;
begin
  return forall c: chan_t do w_state[c] = RUN end;
end;

-- register view

function select_read(): bit_t;
begin
  return (hash_clear_due ? 0 : hash_select);
end;

function hash_pending(): boolean;
begin
  return core_rst | change_pending | sequence != IDLE;
end;

-- bookkeeping

procedure lose(b: beat_r);
begin
  history[b.port][b.seq].gone[b.beat] := true;
  history[b.port][b.seq].lost := true;
end;

procedure remove_window(p: port_t; i: wslot_t);
begin
  for k: wslot_t do
    if k >= i & k + 1 < wcount[p] then
      window[p][k] := window[p][k + 1];
    end;
  end;
  undefine window[p][wcount[p] - 1];
  wcount[p] := wcount[p] - 1;
end;

procedure pop_bqueue(p: port_t);
begin
  for k: bslot_t do
    if k + 1 < bcount[p] then
      bqueue[p][k] := bqueue[p][k + 1];
    end;
  end;
  undefine bqueue[p][bcount[p] - 1];
  bcount[p] := bcount[p] - 1;

  -- queue moved down by one
  for i: wslot_t do
    if i < wcount[p] then
      assert window[p][i].bslot > 0 "B response sent for a line still in its window";
      window[p][i].bslot := window[p][i].bslot - 1;
    end;
  end;
  for c: chan_t do
    if xbar[c].valid then
      if xbar[c].data.port = p then
        assert xbar[c].data.bslot > 0 "B response sent for a line still in the crossbar";
        xbar[c].data.bslot := xbar[c].data.bslot - 1;
      end;
    end;
  end;
end;

-- reset effects

procedure clear_core();
begin
  -- windows and B queues
  for p: port_t do
    for i: wslot_t do
      if i < wcount[p] then
        for b: bit_t do
          if b >= window[p][i].granted then
            history[p][window[p][i].seq].gone[b] := true;
            history[p][window[p][i].seq].lost := true;
          end;
        end;
      end;
    end;
    for j: bslot_t do
      if j < bcount[p] then
        history[p][bqueue[p][j].seq].dropped := true;
      end;
    end;
    wcount[p] := 0;
    bcount[p] := 0;
  end;
  undefine window;
  undefine bqueue;

  for c: chan_t do
    if xbar[c].valid then
      lose(xbar[c].data);
    end;
    xbar[c].valid := false;
    undefine xbar[c].data;

    -- the write pointer is held until the channel side has stopped reading it
    w_state[c] := STOP;
    mask_req[c] := false;
    mask_done[c] := false;
  end;
  core_mask := 0;
  target_mask := 0;
  hold_mask := 0;
  change_pending := false;
  sequence := IDLE;
end;

procedure clear_chan();
begin
  for c: chan_t do
    if pipe[c].valid then
      lose(pipe[c].data);
    end;
    pipe[c].valid := false;
    undefine pipe[c].data;

    -- the read pointer is held until the core side has stopped reading it
    r_state[c] := STOP;
    egress_mask[c] := 0;
    mask_ack[c] := false;
    limit[c] := 0;
    limit_ack[c] := false;
    outstanding[c] := 0;
    credit_error[c] := false;
    ctrl_queue[c] := 0;
  end;
end;

-- The selects and the limit hold have no reset. Reads of them show 0, and
-- the selects are cleared later, once no change is pending.
procedure clear_reg();
begin
  hash_clear_due := true;
  for c: chan_t do
    credit_limit[c] := 0;
  end;
end;

-- Registers without reset start with any value. Scenarios 1 to 6 start
-- from a running block whose last select write took effect, and scenario 7
-- from all three resets asserted together.
ruleset select: bit_t; hold: limit_t do
  startstate "selects and limit holds as found"
  begin
    undefine history;
    lines_left := TOTAL_LINES;
    for p: port_t do
      issued[p] := 0;
      wcount[p] := 0;
      bcount[p] := 0;
    end;
    for c: chan_t do
      xbar[c].valid := false;
      pipe[c].valid := false;
      limit_req[c] := false;
      reg_sees_limit_ack[c] := false;
      chan_sees_limit_req[c] := false;
      chan_sees_mask_req[c] := false;
      core_sees_mask_ack[c] := false;
    end;
    clear_reg();
    clear_core();
    clear_chan();

    for c: chan_t do
      undefine buffer[c];
      for e: entry_t do
        buffer[c][e].valid := false;
      end;
      wptr[c] := 0;
      rptr[c] := 0;
    end;
    hash_select := select;
    old_mask := 0;
    new_mask := 0;
    reset_in_change := false;
    resets_left := MAX_RESETS;
    spurious_left := (RESET_KIND = 0 ? SPURIOUS_CREDITS : 0);
    hash_writes_left := HASH_WRITES;

    if SCENARIO = 7 then
      -- power-up, every synchronizer settled
      reg_rst := true;
      core_rst := true;
      chan_rst := true;
      core_sees_chan_rst := true;
      chan_sees_core_rst := true;
      for c: chan_t do
        core_sees_r_running[c] := false;
        core_sees_r_cleared[c] := false;
        chan_sees_w_running[c] := false;
        chan_sees_w_cleared[c] := false;
        limit_hold[c] := hold;
        written_limit[c] := 0;
        limit_writes_left[c] := 1;
      end;
      reset_kind := POWER_UP;
    else
      -- running block
      reg_rst := false;
      core_rst := false;
      chan_rst := false;
      core_sees_chan_rst := false;
      chan_sees_core_rst := false;
      hash_clear_due := false;
      core_mask := select;
      target_mask := select;
      hold_mask := select;
      for c: chan_t do
        w_state[c] := RUN;
        r_state[c] := RUN;
        core_sees_r_running[c] := true;
        core_sees_r_cleared[c] := false;
        chan_sees_w_running[c] := true;
        chan_sees_w_cleared[c] := false;
        egress_mask[c] := select;
        credit_limit[c] := CTRL_QUEUE;
        limit_hold[c] := CTRL_QUEUE;
        limit[c] := CTRL_QUEUE;
        written_limit[c] := CTRL_QUEUE;
        limit_writes_left[c] := (LOWER_LIMIT & c = LIMIT_CHANNEL ? 1 : 0);
      end;
      reset_kind := NO_RESET;
    end;
  end;
end;

-- software on the register port

-- Software writes the hash select once, lowers one channel's limit once,
-- and writes every limit again once the block runs after a channel reset or
-- power-up. A select write waits while a change, a reload or a core reset is
-- pending. The write flips the select, except in scenario 5, where writing
-- the value already in use shows whether a register reset moves the masks.
ruleset v: bit_t do
  rule "write HASH_SELECT"
    !reg_rst & !hash_pending() & hash_writes_left > 0 & (SCENARIO = 5 | v != hash_select)
  ==>
  begin
    hash_writes_left := hash_writes_left - 1;
    old_mask := core_mask;
    new_mask := v;
    hash_select := v;
    hash_clear_due := false;
    change_pending := true;
    sequence := DRAIN;
  end;
end;

-- deferred select clear, flag held while reg_rst is asserted
rule "hash selects cleared"
  hash_clear_due & !hash_pending() & (!reg_rst | hash_select != 0)
==>
begin
  hash_select := 0;
  hash_clear_due := reg_rst;
end;

ruleset c: chan_t do
  rule "write CREDIT_LIMIT"
    !reg_rst & !limit_req[c] & !reg_sees_limit_ack[c] & limit_writes_left[c] > 0
    & ((reset_kind = CHAN_RESET | reset_kind = POWER_UP) -> (!chan_rst & all_running()))
  ==>
  var v: limit_t;
  begin
    limit_writes_left[c] := 0;
    v := (LOWER_LIMIT & c = LIMIT_CHANNEL & reset_kind != CHAN_RESET ? NEW_LIMIT : CTRL_QUEUE);
    credit_limit[c] := v;
    limit_hold[c] := v;
    written_limit[c] := v;
    limit_req[c] := true;
  end;

  rule "limit request down"
    limit_req[c] & reg_sees_limit_ack[c]
  ==>
  begin
    limit_req[c] := false;
  end;
end;

-- ingress

ruleset p: port_t; l: line_t do
  rule "AW and both W beats accepted"
    !core_rst & sequence = IDLE & all_running() & !core_sees_chan_rst
    & issued[p] < LINES & lines_left > 0 & wcount[p] < WINDOW & bcount[p] < BQUEUE
  ==>
  var pc: chan_t;
  var s: seq_t;
  begin
    lines_left := lines_left - 1;
    pc := hash(l, core_mask);
    s := issued[p];
    issued[p] := issued[p] + 1;
    history[p][s].pc := pc;
    for b: bit_t do
      history[p][s].gone[b] := false;
    end;
    history[p][s].lost := false;
    history[p][s].answered := false;
    history[p][s].dropped := false;

    bqueue[p][bcount[p]].seq := s;
    bqueue[p][bcount[p]].written := 0;
    window[p][wcount[p]].line := l;
    window[p][wcount[p]].pc := pc;
    window[p][wcount[p]].seq := s;
    window[p][wcount[p]].bslot := bcount[p];
    window[p][wcount[p]].granted := 0;
    wcount[p] := wcount[p] + 1;
    bcount[p] := bcount[p] + 1;
  end;
end;

ruleset p: port_t do
  rule "B response taken"
    !core_rst & bcount[p] > 0 & bqueue[p][0].written = 2
  ==>
  var s: seq_t;
  begin
    s := bqueue[p][0].seq;
    assert !history[p][s].answered "second B response for a line";
    assert forall k: seq_t do
             k < s -> (history[p][k].answered | history[p][k].dropped)
           end "B response out of AW order";
    history[p][s].answered := true;
    pop_bqueue(p);
  end;
end;

-- allocator, crossbar and buffer write

ruleset p: port_t; c: chan_t do
  rule "beat granted"
    !core_rst & !core_sees_chan_rst & w_state[c] = RUN
    & (sequence = IDLE | sequence = DRAIN)
    & !xbar[c].valid & in_flight(c) < DEPTH & oldest(p, c) < WINDOW
  ==>
  var i: wslot_t;
  begin
    i := oldest(p, c);
    xbar[c].valid := true;
    xbar[c].data.port := p;
    xbar[c].data.line := window[p][i].line;
    xbar[c].data.beat := window[p][i].granted;
    xbar[c].data.seq := window[p][i].seq;
    xbar[c].data.bslot := window[p][i].bslot;
    window[p][i].granted := window[p][i].granted + 1;
    if window[p][i].granted = 2 then
      remove_window(p, i);
    end;
  end;
end;

ruleset c: chan_t do
  rule "beat written to buffer"
    !core_rst & xbar[c].valid & w_state[c] != CLEARED
  ==>
  var e: entry_t;
  var p: port_t;
  var j: bslot_t;
  begin
    e := wptr[c] % DEPTH;
    assert !buffer[c][e].valid "buffer entry overwritten before it was read";
    buffer[c][e] := xbar[c];
    undefine buffer[c][e].data.bslot;
    wptr[c] := (wptr[c] + 1) % (2 * DEPTH);
    p := xbar[c].data.port;
    j := xbar[c].data.bslot;
    assert j < bcount[p] "written beat has no B queue entry";
    assert bqueue[p][j].seq = xbar[c].data.seq "written beat marked on another line";
    bqueue[p][j].written := bqueue[p][j].written + 1;
    xbar[c].valid := false;
    undefine xbar[c].data;
  end;
end;

-- buffer clear handshake
-- Either datapath reset stops both sides. A side clears its own pointer once
-- it sees the other side stopped. The core then raises its cleared flag, the
-- channel side answers with its own once it has cleared too, the core drops
-- its flag, the channel side resumes, and the core resumes last.

ruleset c: chan_t do
  rule "core side clears write pointer"
    !core_rst & w_state[c] = STOP & !xbar[c].valid & !core_sees_r_running[c]
  ==>
  begin
    assert r_state[c] != RUN "write pointer jumps while the channel side reads it";
    for e: entry_t do
      if buffer[c][e].valid then
        lose(buffer[c][e].data);
      end;
      buffer[c][e].valid := false;
      undefine buffer[c][e].data;
    end;
    wptr[c] := 0;
    w_state[c] := CLEARED;
  end;

  rule "core side sees the channel side cleared"
    !core_rst & w_state[c] = CLEARED & core_sees_r_cleared[c] & !core_sees_chan_rst
  ==>
  begin
    w_state[c] := HANDSHAKE;
  end;

  rule "core side resumes"
    !core_rst & w_state[c] = HANDSHAKE & !core_sees_r_cleared[c] & !core_sees_chan_rst
  ==>
  begin
    w_state[c] := RUN;
  end;

  rule "channel side clears read pointer"
    !chan_rst & r_state[c] = STOP & !pipe[c].valid & !chan_sees_w_running[c]
  ==>
  begin
    assert w_state[c] != RUN "read pointer jumps while the core side reads it";
    for e: entry_t do
      if buffer[c][e].valid then
        lose(buffer[c][e].data);
      end;
      buffer[c][e].valid := false;
      undefine buffer[c][e].data;
    end;
    rptr[c] := 0;
    r_state[c] := CLEARED;
  end;

  rule "channel side sees the core side cleared"
    !chan_rst & r_state[c] = CLEARED & chan_sees_w_cleared[c] & !chan_sees_core_rst
  ==>
  begin
    r_state[c] := HANDSHAKE;
  end;

  rule "channel side resumes"
    !chan_rst & r_state[c] = HANDSHAKE & !chan_sees_w_cleared[c] & !chan_sees_core_rst
  ==>
  begin
    r_state[c] := RUN;
  end;
end;

-- synchronizers, not reset
-- Pointers are taken as seen at once on the other side. Their Gray
-- synchronizers only delay the reader, and a jump is checked where it happens.
-- The running and cleared flags of one side change in the same edge and are
-- taken as seen together.

ruleset c: chan_t do
  rule "sync core side flags"
    chan_sees_w_running[c] != (w_state[c] = RUN)
    | chan_sees_w_cleared[c] != (w_state[c] = CLEARED)
  ==>
  begin
    chan_sees_w_running[c] := (w_state[c] = RUN);
    chan_sees_w_cleared[c] := (w_state[c] = CLEARED);
  end;

  rule "sync channel side flags"
    core_sees_r_running[c] != (r_state[c] = RUN)
    | core_sees_r_cleared[c] != (r_state[c] = HANDSHAKE)
  ==>
  begin
    core_sees_r_running[c] := (r_state[c] = RUN);
    core_sees_r_cleared[c] := (r_state[c] = HANDSHAKE);
  end;

  rule "sync mask request"
    chan_sees_mask_req[c] != mask_req[c]
  ==>
  begin
    chan_sees_mask_req[c] := mask_req[c];
  end;

  rule "sync mask acknowledge"
    core_sees_mask_ack[c] != mask_ack[c]
  ==>
  begin
    core_sees_mask_ack[c] := mask_ack[c];
  end;

  rule "sync limit request"
    chan_sees_limit_req[c] != limit_req[c]
  ==>
  begin
    chan_sees_limit_req[c] := limit_req[c];
  end;

  rule "sync limit acknowledge"
    reg_sees_limit_ack[c] != limit_ack[c]
  ==>
  begin
    reg_sees_limit_ack[c] := limit_ack[c];
  end;
end;

rule "sync core reset into channel domain"
  chan_sees_core_rst != core_rst
==>
begin
  chan_sees_core_rst := core_rst;
  if core_rst & !chan_rst then
    for c: chan_t do
      if r_state[c] = RUN | r_state[c] = HANDSHAKE then
        r_state[c] := STOP;
      end;
    end;
  end;
end;

rule "sync channel reset into core domain"
  core_sees_chan_rst != chan_rst
==>
begin
  core_sees_chan_rst := chan_rst;
  if chan_rst & !core_rst then
    for c: chan_t do
      if w_state[c] = RUN | w_state[c] = HANDSHAKE then
        w_state[c] := STOP;
      end;
      mask_req[c] := false;
      mask_done[c] := false;
    end;
    sequence := RELOAD;
  end;
end;

-- mask sequencer

rule "buffers drained for a mask change"
  !core_rst & !core_sees_chan_rst & sequence = DRAIN & all_running()
  & (forall p: port_t do wcount[p] = 0 end)
  & (forall c: chan_t do !xbar[c].valid & wptr[c] = rptr[c] end)
==>
begin
  sequence := LOAD;
  if FIX & hash_clear_due then
    target_mask := core_mask;
  else
    target_mask := hash_select;
  end;
  for c: chan_t do
    mask_done[c] := false;
  end;
end;

ruleset c: chan_t do
  rule "mask request up"
    !core_rst & !core_sees_chan_rst & (sequence = RELOAD | sequence = LOAD)
    & !mask_done[c] & !mask_req[c] & !core_sees_mask_ack[c]
  ==>
  begin
    hold_mask := (sequence = RELOAD ? core_mask : target_mask);
    mask_req[c] := true;
  end;

  rule "mask request down"
    !core_rst & mask_req[c] & core_sees_mask_ack[c]
  ==>
  begin
    mask_req[c] := false;
    mask_done[c] := true;
  end;
end;

rule "every egress loaded"
  !core_rst & !core_sees_chan_rst & (sequence = RELOAD | sequence = LOAD)
  & (forall c: chan_t do mask_done[c] end)
==>
begin
  if sequence = LOAD then
    assert forall p: port_t do wcount[p] = 0 end "core masks changed under lines in a window";
    core_mask := target_mask;
    change_pending := false;
    sequence := IDLE;
  else
    sequence := (change_pending ? DRAIN : IDLE);
  end;
  for c: chan_t do
    mask_done[c] := false;
  end;
end;

-- egress and controller

ruleset c: chan_t do
  rule "egress loads masks"
    !chan_rst & chan_sees_mask_req[c] & !mask_ack[c] & !pipe[c].valid
  ==>
  begin
    egress_mask[c] := hold_mask;
    mask_ack[c] := true;
  end;

  rule "egress drops mask acknowledge"
    !chan_rst & !chan_sees_mask_req[c] & mask_ack[c]
  ==>
  begin
    mask_ack[c] := false;
  end;

  rule "egress loads credit limit"
    !chan_rst & chan_sees_limit_req[c] & !limit_ack[c]
  ==>
  begin
    assert limit_hold[c] = written_limit[c] "credit limit in use taken from a reset register";
    limit[c] := limit_hold[c];
    limit_ack[c] := true;
  end;

  rule "egress drops limit acknowledge"
    !chan_rst & !chan_sees_limit_req[c] & limit_ack[c]
  ==>
  begin
    limit_ack[c] := false;
  end;

  rule "egress issues read"
    !chan_rst & !chan_sees_core_rst & r_state[c] = RUN & !pipe[c].valid
    & wptr[c] != rptr[c] & outstanding[c] < limit[c]
  ==>
  var e: entry_t;
  begin
    e := rptr[c] % DEPTH;
    assert buffer[c][e].valid "egress read an entry that was never written";
    pipe[c] := buffer[c][e];
    buffer[c][e].valid := false;
    undefine buffer[c][e].data;
    rptr[c] := (rptr[c] + 1) % (2 * DEPTH);
    outstanding[c] := outstanding[c] + 1;
  end;

  rule "egress sends beat"
    !chan_rst & pipe[c].valid
  ==>
  var p: port_t;
  var s: seq_t;
  var b: bit_t;
  begin
    p := pipe[c].data.port;
    s := pipe[c].data.seq;
    b := pipe[c].data.beat;
    assert history[p][s].pc = c "beat left on the wrong channel";
    assert rebuild(c, pipe[c].data.line / 2, egress_mask[c]) = pipe[c].data.line
      "beat address rebuilt with other masks than hashed it";
    assert !history[p][s].gone[b] "beat sent twice";
    assert b = 0 | history[p][s].gone[0] "beat 1 sent before beat 0";
    assert forall k: seq_t do
             (k < s & k < issued[p]) -> (history[p][k].pc != c
                                         | (history[p][k].gone[0] & history[p][k].gone[1]))
           end "line sent ahead of an older line from its port";
    history[p][s].gone[b] := true;

    assert ctrl_queue[c] < CTRL_QUEUE "controller write queue overflow";
    ctrl_queue[c] := ctrl_queue[c] + 1;
    pipe[c].valid := false;
    undefine pipe[c].data;
  end;

  rule "controller retires beat and returns credit"
    !chan_rst & ctrl_queue[c] > 0
  ==>
  begin
    ctrl_queue[c] := ctrl_queue[c] - 1;
    assert outstanding[c] > 0 "credit owed but nothing outstanding";
    outstanding[c] := outstanding[c] - 1;
  end;

  rule "credit with nothing outstanding"
    !chan_rst & spurious_left > 0 & outstanding[c] = 0
  ==>
  begin
    spurious_left := spurious_left - 1;
    credit_error[c] := true;
  end;
end;

-- resets, one kind per run
-- Release waits until every synchronizer has settled in both directions,
-- which the minimum pulse of 16 cycles and 20 ns guarantees.

function settled(): boolean;
begin
  return chan_sees_core_rst = core_rst & core_sees_chan_rst = chan_rst
    & forall c: chan_t do
        chan_sees_w_running[c] = (w_state[c] = RUN)
        & chan_sees_w_cleared[c] = (w_state[c] = CLEARED)
        & core_sees_r_running[c] = (r_state[c] = RUN)
        & core_sees_r_cleared[c] = (r_state[c] = HANDSHAKE)
        & chan_sees_mask_req[c] = mask_req[c] & core_sees_mask_ack[c] = mask_ack[c]
        & chan_sees_limit_req[c] = limit_req[c] & reg_sees_limit_ack[c] = limit_ack[c]
      end;
end;

rule "core reset asserted"
  RESET_KIND = 1 & !core_rst & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_kind := CORE_RESET;
  core_rst := true;
  clear_core();
end;

-- A channel reset still seen holds the sequence in its reload.
rule "core reset released"
  core_rst & settled()
==>
begin
  core_rst := false;
  change_pending := true;
  sequence := (core_sees_chan_rst ? RELOAD : DRAIN);
end;

rule "channel reset asserted"
  RESET_KIND = 2 & !chan_rst & resets_left > 0 & (SCENARIO = 6 -> change_pending)
==>
begin
  resets_left := resets_left - 1;
  reset_kind := CHAN_RESET;
  chan_rst := true;
  clear_chan();
  for c: chan_t do
    limit_writes_left[c] := 1;
  end;
end;

rule "channel reset released"
  chan_rst & settled()
==>
begin
  chan_rst := false;
end;

rule "register reset asserted"
  RESET_KIND = 3 & !reg_rst & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_kind := REG_RESET;
  reset_in_change := change_pending;
  reg_rst := true;
  clear_reg();
end;

rule "register reset released"
  reg_rst & settled()
==>
begin
  reg_rst := false;
end;

-- properties

function quiet(): boolean;
begin
  return !core_rst & !chan_rst & !reg_rst & sequence = IDLE
    & (forall p: port_t do wcount[p] = 0 & bcount[p] = 0 end)
    & (forall c: chan_t do
         !xbar[c].valid & !pipe[c].valid & wptr[c] = rptr[c] & ctrl_queue[c] = 0
         & w_state[c] = RUN & r_state[c] = RUN
       end);
end;

invariant "credit balance"
  forall c: chan_t do
    !chan_rst -> outstanding[c] = (pipe[c].valid ? 1 : 0) + ctrl_queue[c]
  end;

invariant "egress masks match the core when no load is pending"
  (sequence = IDLE & !core_rst & !chan_rst & !core_sees_chan_rst & !chan_sees_core_rst)
  -> forall c: chan_t do egress_mask[c] = core_mask end;

invariant "a hash-select write takes effect"
  (reset_kind != REG_RESET & reset_kind != POWER_UP & sequence = IDLE
   & !change_pending & !core_rst)
  -> core_mask = hash_select;

-- With a single mask bit a mix shows as an egress copy that differs from
-- the core copy, which the egress check above covers.
invariant "a change ends with the old or the new masks"
  (hash_writes_left < HASH_WRITES & sequence = IDLE & !change_pending & !core_rst)
  -> (core_mask = old_mask | core_mask = new_mask);

invariant "after power-up traffic is taken with masks and reads of 0"
  (reset_kind = POWER_UP & lines_left < TOTAL_LINES & hash_writes_left = HASH_WRITES)
  -> (core_mask = 0 & select_read() = 0 & forall c: chan_t do egress_mask[c] = 0 end);

invariant "a credit-limit write takes effect"
  forall c: chan_t do
    (reset_kind != CHAN_RESET & !limit_req[c] & !reg_sees_limit_ack[c]
     & !limit_ack[c] & !chan_sees_limit_req[c])
    -> limit[c] = written_limit[c]
  end;

invariant "lines are lost only to a datapath reset"
  forall p: port_t do forall s: seq_t do
    s < issued[p] ->
      ((history[p][s].lost -> (reset_kind = CORE_RESET | reset_kind = CHAN_RESET))
       & (history[p][s].dropped -> reset_kind = CORE_RESET))
  end end;

invariant "a quiet block has answered and sent every line"
  quiet() ->
    forall p: port_t do forall s: seq_t do
      s < issued[p] ->
        ((history[p][s].answered | history[p][s].dropped)
         & history[p][s].gone[0] & history[p][s].gone[1])
    end end;

-- Every action of software, the ports and the controller has a budget, so
-- every run ends. Checked with deadlock detection in its stuck mode, a run
-- that ends anywhere but in a quiet block is a deadlock.
rule "quiet block"
  quiet()
==>
begin
end;

-- coverage of the power-up orders and of an interrupted change

cover "power-up releases the register reset first"
  SCENARIO != 7 | (!reg_rst & core_rst & chan_rst);
cover "power-up releases the core reset first"
  SCENARIO != 7 | (reg_rst & !core_rst & chan_rst);
cover "power-up releases the channel reset first"
  SCENARIO != 7 | (reg_rst & core_rst & !chan_rst);
cover "power-up releases the register reset last"
  SCENARIO != 7 | (reg_rst & !core_rst & !chan_rst);
cover "power-up releases the core reset last"
  SCENARIO != 7 | (!reg_rst & core_rst & !chan_rst);
cover "power-up releases the channel reset last"
  SCENARIO != 7 | (!reg_rst & !core_rst & chan_rst);
cover "traffic taken while a select still holds its power-up 1"
  SCENARIO != 7 | (lines_left < TOTAL_LINES & hash_select = 1);

cover "a register reset during a change leaves the old masks in use"
  SCENARIO != 5 | !FIX | (quiet() & reset_in_change & old_mask != new_mask & core_mask = old_mask);
cover "a register reset during a change leaves the new masks in use"
  SCENARIO != 5 | (quiet() & reset_in_change & old_mask != new_mask & core_mask = new_mask);
