-- Longyan-WDD core pipeline, one rule per core cycle, two ports and two channels

const
  PORTS: 2;
  CHANNELS: 2;
  LOOKASIDE_DEPTH: 2;
  BQUEUE: 3;
  DEPTH: 2;
  LINES: 2;
  -- The free count sees a grant an edge late, so can_grant keeps one entry
  -- back. Without it a third beat is granted into a two-beat buffer.
  KEEP_ONE_BACK: true;
  -- A channel that grants a beat 0 keeps its turn at that port for beat 1.
  LINE_TURN: true;
  DRAIN_LIMIT: 40;

type
  port_t: 0..PORTS-1;
  chan_t: 0..CHANNELS-1;
  entry_t: 0..LOOKASIDE_DEPTH-1;
  bcount_t: 0..BQUEUE;
  bslot_t: 0..BQUEUE-1;
  seq_t: 0..LINES-1;
  issued_t: 0..LINES;
  beats_t: 0..2;
  bit_t: 0..1;
  ptr_t: 0..2*DEPTH-1;
  free_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;

  -- AW input of one port in one cycle: 0 none, 1 + c a line for channel c
  aw_t: 0..CHANNELS;

  window_r: record
    busy: boolean;
    seq: seq_t;
    pc: chan_t;
    arrived: beats_t;
    granted: beats_t;
    -- seq of the line whose beat sits in each data slot
    slot_seq: array[bit_t] of seq_t;
  end;

  beat_r: record
    valid: boolean;
    port: port_t;
    entry: entry_t;
    seq: seq_t;
    beat: bit_t;
  end;

  bresp_r: record
    seq: seq_t;
    written: beats_t;
  end;

var
  -- ingress
  window: array[port_t] of array[entry_t] of window_r;
  bqueue: array[port_t] of array[bslot_t] of bresp_r;
  bcount: array[port_t] of bcount_t;

  -- allocator and buffer write side
  round_robin: array[chan_t] of port_t;
  grant_reg: array[chan_t] of beat_r;
  xbar_reg: array[chan_t] of beat_r;
  transit_reg: array[chan_t] of beat_r;
  free_count: array[chan_t] of free_t;
  can_grant: array[chan_t] of boolean;
  read_sync: array[chan_t] of ptr_t;
  read_seen: array[chan_t] of ptr_t;
  wptr: array[chan_t] of ptr_t;

  -- buffer and read side
  stored: array[chan_t] of array[slot_t] of beat_r;
  rptr: array[chan_t] of ptr_t;

  -- checker state
  issued: array[port_t] of issued_t;
  gone: array[port_t] of array[seq_t] of array[bit_t] of boolean;
  line_pc: array[port_t] of array[seq_t] of chan_t;
  answered: array[port_t] of issued_t;
  draining: boolean;
  drain_cycles: 0..DRAIN_LIMIT;

-- helpers

function used(c: chan_t): free_t;
begin
  return (wptr[c] + 2 * DEPTH - rptr[c]) % (2 * DEPTH);
end;

-- Entry holding the oldest line of port p with beats left for channel c
function oldest(p: port_t; c: chan_t): 0..LOOKASIDE_DEPTH;
var best: 0..LOOKASIDE_DEPTH;
begin
  best := LOOKASIDE_DEPTH;
  for e: entry_t do
    if window[p][e].busy & window[p][e].pc = c then
      if best = LOOKASIDE_DEPTH then
        best := e;
      elsif window[p][e].seq < window[p][best].seq then
        best := e;
      end;
    end;
  end;
  return best;
end;

-- A port asks for channel c when the next beat of its oldest line to c is in
function requests(p: port_t; c: chan_t): boolean;
var e: 0..LOOKASIDE_DEPTH;
begin
  e := oldest(p, c);
  if e = LOOKASIDE_DEPTH then
    return false;
  end;
  return window[p][e].arrived > window[p][e].granted;
end;

function request_seq(p: port_t; c: chan_t): seq_t;
begin
  return window[p][oldest(p, c)].seq;
end;

function bslot_of(p: port_t; s: seq_t): bcount_t;
begin
  for j: bslot_t do
    if j < bcount[p] then
      if bqueue[p][j].seq = s then
        return j;
      end;
    end;
  end;
  return BQUEUE;
end;

-- Inputs that would change nothing are left out, so that each cycle is
-- explored once per distinct outcome.
function aw_possible(p: port_t): boolean;
begin
  return issued[p] < LINES & bcount[p] < BQUEUE
    & exists e: entry_t do !window[p][e].busy end;
end;

function w_possible(p: port_t): boolean;
begin
  return exists e: entry_t do window[p][e].busy & window[p][e].arrived < 2 end;
end;

-- The hash is taken from the AW inputs, so beat 0 may come with its own AW
-- when no older line waits for a beat, and it requests in the next cycle.
function w_with_aw(p: port_t; a: aw_t): boolean;
begin
  return a != 0 & !w_possible(p);
end;

function empty(): boolean;
begin
  return (forall p: port_t do bcount[p] = 0 end)
    & (forall c: chan_t do
         !grant_reg[c].valid & !xbar_reg[c].valid & !transit_reg[c].valid
         & wptr[c] = rptr[c]
       end);
end;

startstate
begin
  undefine window;
  undefine bqueue;
  undefine stored;
  undefine gone;
  undefine line_pc;
  for p: port_t do
    for e: entry_t do
      window[p][e].busy := false;
    end;
    bcount[p] := 0;
    issued[p] := 0;
    answered[p] := 0;
  end;
  draining := false;
  drain_cycles := 0;
  for c: chan_t do
    round_robin[c] := 0;
    undefine grant_reg[c];
    undefine xbar_reg[c];
    undefine transit_reg[c];
    grant_reg[c].valid := false;
    xbar_reg[c].valid := false;
    transit_reg[c].valid := false;
    free_count[c] := DEPTH;
    can_grant[c] := true;
    read_sync[c] := 0;
    read_seen[c] := 0;
    wptr[c] := 0;
    rptr[c] := 0;
    for k: slot_t do
      stored[c][k].valid := false;
    end;
  end;
end;

-- One core cycle. The parameters are what the outside does in it: an AW and
-- a W beat on each port and a read on each channel. bready is always high.
-- Once draining, the ports send no more AW, every W beat that is due comes
-- in, and every channel reads whenever its buffer holds a beat.

ruleset aw0: aw_t; aw1: aw_t; w0: boolean; w1: boolean; rd0: boolean; rd1: boolean do
rule "core cycle"
  (aw0 != 0 -> aw_possible(0)) & (aw1 != 0 -> aw_possible(1))
  & (w0 -> (w_possible(0) | w_with_aw(0, aw0)))
  & (w1 -> (w_possible(1) | w_with_aw(1, aw1)))
  & (rd0 -> rptr[0] != wptr[0]) & (rd1 -> rptr[1] != wptr[1])
  & (draining -> (aw0 = 0 & aw1 = 0
                  & w0 = w_possible(0) & w1 = w_possible(1)
                  & rd0 = (rptr[0] != wptr[0]) & rd1 = (rptr[1] != wptr[1])))
  & !(draining & empty())
==>
var
  aw: array[port_t] of aw_t;
  w: array[port_t] of boolean;
  rd: array[chan_t] of boolean;
  grant: array[chan_t] of beat_r;
  matched: array[port_t] of boolean;
  offer: array[port_t] of 0..CHANNELS;
  best: 0..CHANNELS;
  winner: 0..PORTS;
  e: 0..LOOKASIDE_DEPTH;
  j: bcount_t;
  free_next: free_t;
  returned: free_t;
  seen_next: ptr_t;
  k: slot_t;
  p: port_t;
  s: seq_t;
  aw_entry: array[port_t] of 0..LOOKASIDE_DEPTH;
  w_entry: array[port_t] of 0..LOOKASIDE_DEPTH;
begin
  aw[0] := aw0; aw[1] := aw1;
  w[0] := w0; w[1] := w1;
  rd[0] := rd0; rd[1] := rd1;

  -- allocator, two passes of a separable matching
  for c: chan_t do
    undefine grant[c];
    grant[c].valid := false;
  end;
  for q: port_t do
    matched[q] := false;
  end;
  for pass: 1..2 do
    for q: port_t do
      offer[q] := CHANNELS;
      if !matched[q] then
        best := CHANNELS;
        for c: chan_t do
          if requests(q, c) & can_grant[c] & !grant[c].valid then
            if best = CHANNELS then
              best := c;
            elsif request_seq(q, c) < request_seq(q, best) then
              best := c;
            end;
          end;
        end;
        offer[q] := best;
      end;
    end;
    for c: chan_t do
      if !grant[c].valid then
        winner := PORTS;
        for step: 0..PORTS-1 do
          if winner = PORTS & offer[(round_robin[c] + step) % PORTS] = c then
            winner := (round_robin[c] + step) % PORTS;
          end;
        end;
        if winner != PORTS then
          e := oldest(winner, c);
          grant[c].valid := true;
          grant[c].port := winner;
          grant[c].entry := e;
          grant[c].seq := window[winner][e].seq;
          grant[c].beat := window[winner][e].granted;
          matched[winner] := true;
        end;
      end;
    end;
  end;

  -- handshakes of this cycle, decided on the state at its start
  for q: port_t do
    aw_entry[q] := LOOKASIDE_DEPTH;
    if aw[q] != 0 & issued[q] < LINES & bcount[q] < BQUEUE then
      for x: entry_t do
        if aw_entry[q] = LOOKASIDE_DEPTH & !window[q][x].busy then
          aw_entry[q] := x;
        end;
      end;
    end;
    w_entry[q] := LOOKASIDE_DEPTH;
    if w[q] then
      for x: entry_t do
        if window[q][x].busy then
          if window[q][x].arrived < 2 then
            if w_entry[q] = LOOKASIDE_DEPTH then
              w_entry[q] := x;
            elsif window[q][x].seq < window[q][w_entry[q]].seq then
              w_entry[q] := x;
            end;
          end;
        end;
      end;
      if w_entry[q] = LOOKASIDE_DEPTH then
        w_entry[q] := aw_entry[q];
      end;
    end;
  end;

  -- free-entry count and can_grant. The count sees a grant one edge after
  -- the grant register does, and a read two edges after the read pointer
  -- moves.
  for c: chan_t do
    seen_next := read_sync[c];
    read_sync[c] := rptr[c];
    returned := (seen_next + 2 * DEPTH - read_seen[c]) % (2 * DEPTH);
    assert !grant_reg[c].valid | free_count[c] + returned > 0
      "beat granted with no free buffer entry counted";
    free_next := free_count[c] + returned - (grant_reg[c].valid ? 1 : 0);
    free_count[c] := free_next;
    read_seen[c] := seen_next;
    if KEEP_ONE_BACK then
      can_grant[c] := free_next > 1 | (free_next = 1 & !can_grant[c]);
    else
      can_grant[c] := free_next > 0;
    end;
  end;

  -- edge 4: macro write
  for c: chan_t do
    if transit_reg[c].valid then
      assert used(c) < DEPTH "granted beat found no place in the buffer";
      k := wptr[c] % DEPTH;
      assert !stored[c][k].valid "buffer entry overwritten before it was read";
      stored[c][k] := transit_reg[c];
      undefine stored[c][k].entry;
      wptr[c] := (wptr[c] + 1) % (2 * DEPTH);

      p := transit_reg[c].port;
      s := transit_reg[c].seq;
      j := bslot_of(p, s);
      assert j < BQUEUE "written beat has no B queue entry";
      bqueue[p][j].written := bqueue[p][j].written + 1;

      assert !gone[p][s][transit_reg[c].beat] "beat written twice";
      assert transit_reg[c].beat = 0 | gone[p][s][0] "beat 1 written before beat 0";
      assert forall t: seq_t do
               (t < s) -> (line_pc[p][t] != c | (gone[p][t][0] & gone[p][t][1]))
             end "line written ahead of an older line from its port";
      gone[p][s][transit_reg[c].beat] := true;
    end;
  end;

  -- edge 3: transit register
  for c: chan_t do
    transit_reg[c] := xbar_reg[c];
  end;

  -- edge 2: port select reads the window entry
  for c: chan_t do
    if grant_reg[c].valid then
      p := grant_reg[c].port;
      e := grant_reg[c].entry;
      assert window[p][e].slot_seq[grant_reg[c].beat] = grant_reg[c].seq
        "window beat overwritten before the crossbar took it";
      if !window[p][e].busy & grant_reg[c].beat = 1 then
        undefine window[p][e].slot_seq;
      end;
    end;
    xbar_reg[c] := grant_reg[c];
  end;

  -- edge 1: grant register, window entry freed with beat 1
  for c: chan_t do
    if grant[c].valid then
      p := grant[c].port;
      e := grant[c].entry;
      assert window[p][e].busy "grant for a free window entry";
      window[p][e].granted := window[p][e].granted + 1;
      if window[p][e].granted = 2 then
        window[p][e].busy := false;
        undefine window[p][e].seq;
        undefine window[p][e].pc;
        undefine window[p][e].arrived;
        undefine window[p][e].granted;
      end;
      if LINE_TURN & grant[c].beat = 0 then
        round_robin[c] := p;
      else
        round_robin[c] := (p + 1) % PORTS;
      end;
    end;
    grant_reg[c] := grant[c];
  end;

  -- channel reads
  for c: chan_t do
    if rd[c] & rptr[c] != wptr[c] then
      k := rptr[c] % DEPTH;
      assert stored[c][k].valid "read of a buffer entry that was never written";
      undefine stored[c][k];
      stored[c][k].valid := false;
      rptr[c] := (rptr[c] + 1) % (2 * DEPTH);
    end;
  end;

  -- edge 0: AW into the lowest free entry, W beat into its line
  for q: port_t do
    if aw_entry[q] != LOOKASIDE_DEPTH then
      assert !window[q][aw_entry[q]].busy "AW into a window entry in use";
      e := aw_entry[q];
      window[q][e].busy := true;
      window[q][e].seq := issued[q];
      window[q][e].pc := aw[q] - 1;
      window[q][e].arrived := 0;
      window[q][e].granted := 0;
      bqueue[q][bcount[q]].seq := issued[q];
      bqueue[q][bcount[q]].written := 0;
      bcount[q] := bcount[q] + 1;
      line_pc[q][issued[q]] := aw[q] - 1;
      gone[q][issued[q]][0] := false;
      gone[q][issued[q]][1] := false;
      issued[q] := issued[q] + 1;
    end;
    if w_entry[q] != LOOKASIDE_DEPTH then
      e := w_entry[q];
      window[q][e].slot_seq[window[q][e].arrived] := window[q][e].seq;
      window[q][e].arrived := window[q][e].arrived + 1;
    end;
  end;

  -- B response in AW order
  for q: port_t do
    if bcount[q] > 0 then
      if bqueue[q][0].written = 2 then
        assert bqueue[q][0].seq = answered[q] "B response out of AW order";
        answered[q] := answered[q] + 1;
        for x: bslot_t do
          if x + 1 < bcount[q] then
            bqueue[q][x] := bqueue[q][x + 1];
          end;
        end;
        undefine bqueue[q][bcount[q] - 1];
        bcount[q] := bcount[q] - 1;
      end;
    end;
  end;

  if draining then
    assert drain_cycles < DRAIN_LIMIT "accepted lines still in flight after the channels drained";
    drain_cycles := drain_cycles + 1;
  end;
end;
end;

-- properties

invariant "free count matches the buffer"
  forall c: chan_t do
    free_count[c] + (wptr[c] + 2 * DEPTH - read_seen[c]) % (2 * DEPTH)
      + (transit_reg[c].valid ? 1 : 0) + (xbar_reg[c].valid ? 1 : 0) = DEPTH
  end;

-- From any state the block must empty within DRAIN_LIMIT cycles once the
-- channels drain, which rules out a deadlock or a livelock.
rule "channels start to drain"
  !draining & !empty()
==>
begin
  draining := true;
end;
