-- Message model of one channel: partition, cache bank and controller

const
  REQUESTS: 3;
  QUEUE_DEPTH: 2;
  OP_DEPTH: 2;
  TRACKER_DEPTH: 3;
  ENTRIES: 2;
  WAITERS: 2;
  WORDS: 2;
  STALE: 1;

  -- Rule variants, true as specified. The Makefile clears one at a time and
  -- expects the checker to find the fault that the rule removes.
  TAG_PAIR_AT_ALLOCATION: true;
  HOLD_LOOKUP_BEHIND_MERGE: true;
  ISSUE_IN_REQUEST_ORDER: true;
  CHECK_FROM_RESULT: true;
  HOLD_BY_LINE: true;
  HAZARD_OLDER_ONLY: true;
  LATE_JOIN_STALLS: true;

type
  -- beats 0 and 1 of L0, beat 0 of L1, L2 and L3
  beat_t: 0..4;
  -- L0 and L1 share ECC line E0 (word 0, halves 0 and 1), L2 is in E1, L3 in E2
  line_t: 0..3;
  ecc_t: 0..2;
  index_t: 0..1;
  way_t: 0..1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..QUEUE_DEPTH-1;
  -- two data bytes of a beat (bit 0 is byte 0), or the check bytes that encode them
  value_t: 0..3;
  checks_t: array [beat_t] of value_t;
  word_t: 0..WORDS-1;
  sent_t: 0..WORDS;
  count_t: 0..REQUESTS;
  kind_t: enum { READ, FULL, PARTIAL };
  op_kind_t: enum { LOOKUP, MERGE };
  track_kind_t: enum { DATA, RMW, FILL };
  mem_kind_t: enum { WRITEBACK, FETCH };
  decision_t: enum { HIT, WAIT, MISS };

  queue_rec: record
    beat: beat_t;
    kind: kind_t;
    data: value_t;
    slot: slot_t;
    expect: value_t;
    order: count_t;
  end;

  op_rec: record
    kind: op_kind_t;
    line: line_t;
    beat: beat_t;
    slot: slot_t;
    rmw: boolean;
    mask: array [index_t] of boolean;
    check: array [index_t] of value_t;
  end;

  slot_rec: record
    busy: boolean;
    users: 0..QUEUE_DEPTH;
    ready: boolean;
    check: array [index_t] of value_t;
  end;

  rmw_rec: record
    busy: boolean;
    beat: beat_t;
    data: value_t;
    expect: value_t;
    lookup_sent: boolean;
    issued: boolean;
    decoded: boolean;
    merged: value_t;
    write_issued: boolean;
    merge_sent: boolean;
  end;

  track_rec: record
    kind: track_kind_t;
    beat: beat_t;
    data: value_t;
    check: value_t;
    expect: value_t;
    order: count_t;
    entry: entry_t;
    word: word_t;
    fill: checks_t;
  end;

  way_rec: record
    tag: ecc_t;
    valid: boolean;
    dirty: boolean;
    filling: boolean;
    check: checks_t;
  end;

  waiter_rec: record
    slot: slot_t;
    line: line_t;
    expect: array [index_t] of value_t;
  end;

  entry_rec: record
    busy: boolean;
    line: ecc_t;
    way: way_t;
    waiters: 0..WAITERS;
    waiter: array [0..WAITERS-1] of waiter_rec;
    overlay: boolean;
    overlay_line: line_t;
    overlay_mask: array [index_t] of boolean;
    overlay_check: array [index_t] of value_t;
    fetched: boolean;
    written: sent_t;
  end;

  mem_rec: record
    kind: mem_kind_t;
    line: ecc_t;
    entry: entry_t;
    check: checks_t;
    sent: sent_t;
  end;

var
  -- fabric and reference
  accepted: count_t;
  reads: count_t;
  responses: count_t;
  ref: array [beat_t] of value_t;

  -- partition
  queue: array [0..QUEUE_DEPTH-1] of queue_rec;
  queued: 0..QUEUE_DEPTH;
  ops: array [0..OP_DEPTH-1] of op_rec;
  op_count: 0..OP_DEPTH;
  open: op_rec;
  open_valid: boolean;
  slots: array [slot_t] of slot_rec;
  last_read: boolean;
  last_line: line_t;
  last_slot: slot_t;
  rmw: rmw_rec;
  tracker: array [0..TRACKER_DEPTH-1] of track_rec;
  tracked: 0..TRACKER_DEPTH;

  -- bank
  ways: array [way_t] of way_rec;
  lru: way_t;
  mshr: array [entry_t] of entry_rec;
  order: array [0..ENTRIES-1] of entry_t;
  ordered: 0..ENTRIES;
  mem: array [0..ENTRIES] of mem_rec;
  mem_count: 0..ENTRIES+1;
  held: op_rec;
  held_valid: boolean;
  merged_ref: array [beat_t] of value_t;

  -- controller
  dram: array [beat_t] of value_t;
  carve: array [beat_t] of value_t;

-- Address map

function LineOf(b: beat_t): line_t;
begin
  if b <= 1 then return 0; end;
  return b - 1;
end;

function EccOf(l: line_t): ecc_t;
begin
  if l <= 1 then return 0; end;
  return l - 1;
end;

function FirstBeat(l: line_t): beat_t;
begin
  if l = 0 then return 0; end;
  return l + 1;
end;

function LastIndex(l: line_t): index_t;
begin
  if l = 0 then return 1; end;
  return 0;
end;

function InEcc(b: beat_t; e: ecc_t): boolean;
begin
  return EccOf(LineOf(b)) = e;
end;

-- Result slots

function Shareable(s: slot_t): boolean;
begin
  return last_read & last_slot = s;
end;

function SlotFree(): boolean;
begin
  return exists s: slot_t do !slots[s].busy end;
end;

function NewSlot(): slot_t;
begin
  for s: slot_t do
    if !slots[s].busy then return s; end;
  end;
  error "no free result slot";
end;

procedure FreeSlots();
begin
  for s: slot_t do
    if slots[s].busy & slots[s].users = 0 & slots[s].ready & !Shareable(s) then
      undefine slots[s];
      slots[s].busy := false;
    end;
  end;
end;

procedure Respond(s: slot_t; l: line_t; check: checks_t);
begin
  assert slots[s].busy & !slots[s].ready "cb_res for a lookup that is not waiting";
  for i: index_t do
    if i <= LastIndex(l) then
      slots[s].check[i] := check[FirstBeat(l) + i];
    end;
  end;
  slots[s].ready := true;
  FreeSlots();
end;

-- Op former

procedure Push(op: op_rec);
begin
  assert op_count < OP_DEPTH "op FIFO overflow";
  ops[op_count] := op;
  op_count := op_count + 1;
end;

procedure CloseOpen();
begin
  if open_valid then
    Push(open);
    undefine open;
    open_valid := false;
  end;
end;

procedure PushLookup(l: line_t; b: beat_t; s: slot_t; partial: boolean);
var op: op_rec;
begin
  undefine op;
  op.kind := LOOKUP;
  op.line := l;
  op.beat := b;
  op.slot := s;
  op.rmw := partial;
  Push(op);
end;

function Shares(b: beat_t): boolean;
begin
  return last_read & last_line = LineOf(b);
end;

function Combines(b: beat_t): boolean;
begin
  return open_valid & open.line = LineOf(b) & b = FirstBeat(open.line) + 1
         & open.mask[0] & !open.mask[1];
end;

function PushesNeeded(b: beat_t; k: kind_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if open_valid & !(k = FULL & Combines(b)) then n := n + 1; end;
  if k = PARTIAL | (k = READ & !Shares(b)) then n := n + 1; end;
  return n;
end;

function Allowed(b: beat_t; k: kind_t; x: 0..1): boolean;
begin
  if k = READ & x = 1 then return false; end;
  if k = PARTIAL & b > 1 then return false; end;
  return true;
end;

function CanAccept(b: beat_t; k: kind_t): boolean;
begin
  if queued = QUEUE_DEPTH then return false; end;
  if PushesNeeded(b, k) > OP_DEPTH - op_count then return false; end;
  if k = PARTIAL & (rmw.busy | !SlotFree()) then return false; end;
  if k = READ & !Shares(b) & !SlotFree() then return false; end;
  return true;
end;

procedure Accept(b: beat_t; k: kind_t; x: 0..1);
var l: line_t;
var s: slot_t;
begin
  l := LineOf(b);
  undefine queue[queued];
  queue[queued].beat := b;
  queue[queued].kind := k;
  switch k
  case READ:
    queue[queued].expect := ref[b];
    queue[queued].order := reads;
    reads := reads + 1;
    if Shares(b) then
      s := last_slot;
    else
      CloseOpen();
      s := NewSlot();
      slots[s].busy := true;
      slots[s].ready := false;
      slots[s].users := 0;
      PushLookup(l, b, s, false);
    end;
    slots[s].users := slots[s].users + 1;
    queue[queued].slot := s;
    last_read := true;
    last_line := l;
    last_slot := s;
  case FULL:
    queue[queued].data := 3 * x;
    ref[b] := 3 * x;
    if Combines(b) then
      open.mask[1] := true;
      open.check[1] := 3 * x;
    else
      CloseOpen();
      undefine open;
      open.kind := MERGE;
      open.line := l;
      open.beat := b;
      open.rmw := false;
      for i: index_t do
        open.mask[i] := (FirstBeat(l) + i = b);
        if FirstBeat(l) + i = b then open.check[i] := 3 * x; end;
      end;
      open_valid := true;
    end;
    last_read := false;
    undefine last_line;
    undefine last_slot;
  case PARTIAL:
    CloseOpen();
    s := NewSlot();
    slots[s].busy := true;
    slots[s].ready := false;
    slots[s].users := 1;
    PushLookup(l, b, s, true);
    queue[queued].slot := s;
    queue[queued].data := x;
    undefine rmw;
    rmw.busy := true;
    rmw.beat := b;
    rmw.data := x;
    rmw.expect := ref[b];
    rmw.lookup_sent := false;
    rmw.issued := false;
    rmw.decoded := false;
    rmw.write_issued := false;
    rmw.merge_sent := false;
    ref[b] := (ref[b] / 2) * 2 + x;
    last_read := false;
    undefine last_line;
    undefine last_slot;
  end;
  queued := queued + 1;
  accepted := accepted + 1;
  FreeSlots();
end;

-- Bank

function Resident(e: ecc_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].tag = e end;
end;

function ResidentWay(e: ecc_t): way_t;
begin
  for w: way_t do
    if ways[w].valid & ways[w].tag = e then return w; end;
  end;
  error "line is not resident";
end;

function Fetching(e: ecc_t): boolean;
begin
  if TAG_PAIR_AT_ALLOCATION then
    return exists w: way_t do ways[w].filling & ways[w].tag = e end;
  end;
  return exists m: entry_t do mshr[m].busy & mshr[m].line = e end;
end;

function EntryOf(e: ecc_t): entry_t;
begin
  for m: entry_t do
    if mshr[m].busy & mshr[m].line = e then return m; end;
  end;
  error "no miss-buffer entry for the line";
end;

function Decide(op: op_rec): decision_t;
var e: ecc_t;
begin
  e := EccOf(op.line);
  if TAG_PAIR_AT_ALLOCATION then
    if Resident(e) then return HIT; end;
    if Fetching(e) then return WAIT; end;
  else
    if Fetching(e) then return WAIT; end;
    if Resident(e) then return HIT; end;
  end;
  return MISS;
end;

function HasVictim(): boolean;
begin
  if !TAG_PAIR_AT_ALLOCATION then return true; end;
  return exists w: way_t do !ways[w].filling end;
end;

function Victim(): way_t;
begin
  if !TAG_PAIR_AT_ALLOCATION then
    for w: way_t do
      if !ways[w].valid then return w; end;
    end;
    return lru;
  end;
  for w: way_t do
    if !ways[w].valid & !ways[w].filling then return w; end;
  end;
  if !ways[lru].filling then return lru; end;
  if !ways[1 - lru].filling then return 1 - lru; end;
  error "no victim way";
end;

function WritebackQueued(): boolean;
begin
  return exists i: 0..ENTRIES do i < mem_count & mem[i].kind = WRITEBACK end;
end;

function Blocked(op: op_rec): boolean;
var m: entry_t;
var v: way_t;
begin
  if forall n: entry_t do mshr[n].busy end then return true; end;
  switch Decide(op)
  case HIT:
    return false;
  case WAIT:
    m := EntryOf(EccOf(op.line));
    if LATE_JOIN_STALLS & mshr[m].written > 0 then return true; end;
    if op.kind = LOOKUP then
      return mshr[m].waiters = WAITERS;
    end;
    if mshr[m].overlay & mshr[m].overlay_line != op.line then return true; end;
    return exists i: 0..WAITERS-1 do
      i < mshr[m].waiters & mshr[m].waiter[i].line = op.line
    end;
  case MISS:
    if !HasVictim() then return true; end;
    v := Victim();
    return ways[v].valid & ways[v].dirty & WritebackQueued();
  end;
end;

procedure MergeInto(var check: checks_t; op: op_rec);
begin
  for i: index_t do
    if i <= LastIndex(op.line) & op.mask[i] then
      check[FirstBeat(op.line) + i] := op.check[i];
      merged_ref[FirstBeat(op.line) + i] := op.check[i];
    end;
  end;
end;

procedure AnswerLookup(s: slot_t; l: line_t; check: checks_t);
begin
  for i: index_t do
    if i <= LastIndex(l) then
      assert check[FirstBeat(l) + i] = merged_ref[FirstBeat(l) + i]
        "lookup not answered with exactly the merges sent before it";
    end;
  end;
  Respond(s, l, check);
end;

procedure Join(m: entry_t; op: op_rec);
begin
  alias t: mshr[m].waiter[mshr[m].waiters] do
    t.slot := op.slot;
    t.line := op.line;
    for i: index_t do
      if i <= LastIndex(op.line) then
        t.expect[i] := merged_ref[FirstBeat(op.line) + i];
      end;
    end;
  end;
  mshr[m].waiters := mshr[m].waiters + 1;
end;

procedure Absorb(m: entry_t; op: op_rec);
begin
  if !mshr[m].overlay then
    mshr[m].overlay := true;
    mshr[m].overlay_line := op.line;
    for i: index_t do
      mshr[m].overlay_mask[i] := false;
    end;
  end;
  for i: index_t do
    if i <= LastIndex(op.line) & op.mask[i] then
      mshr[m].overlay_mask[i] := true;
      mshr[m].overlay_check[i] := op.check[i];
      merged_ref[FirstBeat(op.line) + i] := op.check[i];
    end;
  end;
end;

procedure Allocate(op: op_rec);
var m: entry_t;
var v: way_t;
var e: ecc_t;
begin
  e := EccOf(op.line);
  v := Victim();
  for n: entry_t do
    if !mshr[n].busy then m := n; end;
  end;

  -- dirty victim
  if ways[v].valid & ways[v].dirty then
    undefine mem[mem_count];
    mem[mem_count].kind := WRITEBACK;
    mem[mem_count].line := ways[v].tag;
    mem[mem_count].check := ways[v].check;
    mem[mem_count].sent := 0;
    mem_count := mem_count + 1;
  end;

  -- tag pair written now, victim way marked filling
  if TAG_PAIR_AT_ALLOCATION then
    ways[v].tag := e;
    ways[v].filling := true;
  else
    lru := 1 - v;
  end;
  ways[v].valid := false;
  ways[v].dirty := false;
  undefine ways[v].check;

  undefine mshr[m];
  mshr[m].busy := true;
  mshr[m].line := e;
  mshr[m].way := v;
  mshr[m].waiters := 0;
  mshr[m].overlay := false;
  mshr[m].fetched := false;
  mshr[m].written := 0;
  order[ordered] := m;
  ordered := ordered + 1;

  undefine mem[mem_count];
  mem[mem_count].kind := FETCH;
  mem[mem_count].line := e;
  mem[mem_count].entry := m;
  mem[mem_count].sent := 0;
  mem_count := mem_count + 1;

  if op.kind = LOOKUP then
    Join(m, op);
  else
    Absorb(m, op);
  end;
end;

procedure Perform(op: op_rec);
var w: way_t;
begin
  switch Decide(op)
  case HIT:
    w := ResidentWay(EccOf(op.line));
    if op.kind = LOOKUP then
      AnswerLookup(op.slot, op.line, ways[w].check);
    else
      MergeInto(ways[w].check, op);
      ways[w].dirty := true;
    end;
    lru := 1 - w;
  case WAIT:
    if op.kind = LOOKUP then
      Join(EntryOf(EccOf(op.line)), op);
    else
      Absorb(EntryOf(EccOf(op.line)), op);
    end;
  case MISS:
    Allocate(op);
  end;
end;

procedure Send(op: op_rec);
begin
  if Blocked(op) then
    held := op;
    held_valid := true;
  else
    Perform(op);
  end;
end;

procedure Complete(m: entry_t);
var w: way_t;
begin
  w := mshr[m].way;
  assert mshr[m].waiters = 0 "lookup left waiting on a completed entry";
  ways[w].tag := mshr[m].line;
  ways[w].valid := true;
  ways[w].filling := false;
  ways[w].dirty := mshr[m].overlay;
  lru := 1 - w;
  for i: 0..ENTRIES-2 do
    if i + 1 < ordered then order[i] := order[i + 1]; end;
  end;
  undefine order[ordered - 1];
  ordered := ordered - 1;
  undefine mshr[m];
  mshr[m].busy := false;
end;

procedure FillBeat(t: track_rec);
var m: entry_t;
var w: way_t;
begin
  assert ordered > 0 "fill beat with no fetch outstanding";
  m := order[0];
  assert mshr[m].busy & m = t.entry & mshr[m].written = t.word
    "fill beat for another entry or word";
  w := mshr[m].way;

  -- word 0 holds every modeled data line
  if t.word = 0 then
    for b: beat_t do
      if InEcc(b, mshr[m].line) then
        ways[w].check[b] := t.fill[b];
      end;
    end;
    if mshr[m].overlay then
      for i: index_t do
        if i <= LastIndex(mshr[m].overlay_line) & mshr[m].overlay_mask[i] then
          ways[w].check[FirstBeat(mshr[m].overlay_line) + i] := mshr[m].overlay_check[i];
        end;
      end;
    end;
    for j: 0..WAITERS-1 do
      if j < mshr[m].waiters then
        alias waiter: mshr[m].waiter[j] do
          for i: index_t do
            if i <= LastIndex(waiter.line) then
              assert ways[w].check[FirstBeat(waiter.line) + i] = waiter.expect[i]
                "lookup not answered with exactly the merges sent before it";
            end;
          end;
          Respond(waiter.slot, waiter.line, ways[w].check);
        end;
      end;
    end;
    undefine mshr[m].waiter;
    mshr[m].waiters := 0;
  end;

  mshr[m].written := mshr[m].written + 1;
  if mshr[m].written = WORDS then
    Complete(m);
  end;
end;

-- RMW unit

function RmwMergeReady(): boolean;
begin
  return rmw.busy & rmw.decoded & !rmw.merge_sent;
end;

function RmwWriteReady(): boolean;
begin
  return rmw.busy & rmw.decoded & !rmw.write_issued;
end;

procedure RmwRetire();
begin
  if rmw.write_issued & rmw.merge_sent then
    undefine rmw;
    rmw.busy := false;
  end;
end;

function Touches(op: op_rec; b: beat_t): boolean;
begin
  if LineOf(b) != op.line then return false; end;
  if op.kind = LOOKUP then return op.beat = b; end;
  return op.mask[b - FirstBeat(op.line)];
end;

function Held(op: op_rec): boolean;
begin
  if !HOLD_LOOKUP_BEHIND_MERGE | !rmw.busy | rmw.merge_sent then return false; end;
  if HAZARD_OLDER_ONLY & !rmw.lookup_sent then return false; end;
  if HOLD_BY_LINE then return LineOf(rmw.beat) = op.line; end;
  return Touches(op, rmw.beat);
end;

-- Issue

function MemReady(): boolean;
begin
  return mem_count > 0 & (mem[0].kind = WRITEBACK | tracked < TRACKER_DEPTH);
end;

function Hazard(b: beat_t): boolean;
begin
  if !rmw.busy | rmw.beat != b then return false; end;
  if HAZARD_OLDER_ONLY & !rmw.issued then return false; end;
  return !rmw.write_issued | !rmw.merge_sent;
end;

function FillIssued(e: ecc_t): boolean;
begin
  return exists m: entry_t do mshr[m].busy & mshr[m].line = e & mshr[m].fetched end;
end;

function EntryReady(q: queue_rec): boolean;
begin
  if Hazard(q.beat) then return false; end;
  switch q.kind
  case READ:
    if tracked = TRACKER_DEPTH then return false; end;
    return slots[q.slot].ready
           | (!CHECK_FROM_RESULT & FillIssued(EccOf(LineOf(q.beat))));
  case FULL:
    return true;
  case PARTIAL:
    return tracked < TRACKER_DEPTH & slots[q.slot].ready;
  end;
end;

function Issuable(i: 0..QUEUE_DEPTH-1): boolean;
begin
  if i >= queued then return false; end;
  if i = 0 then return EntryReady(queue[0]); end;
  -- variant: a write passes an older read that waits for its lookup result
  return !ISSUE_IN_REQUEST_ORDER & i = 1 & queue[0].kind = READ
         & !slots[queue[0].slot].ready & queue[1].kind = FULL & EntryReady(queue[1]);
end;

procedure Track(t: track_rec);
begin
  assert tracked < TRACKER_DEPTH "tracker overflow";
  tracker[tracked] := t;
  tracked := tracked + 1;
end;

procedure Issue(i: 0..QUEUE_DEPTH-1);
var t: track_rec;
var b: beat_t;
var s: slot_t;
begin
  b := queue[i].beat;
  undefine t;
  switch queue[i].kind
  case READ:
    s := queue[i].slot;
    t.kind := DATA;
    t.beat := b;
    t.data := dram[b];
    if slots[s].ready then
      t.check := slots[s].check[b - FirstBeat(LineOf(b))];
    else
      t.check := carve[b];
    end;
    t.expect := queue[i].expect;
    t.order := queue[i].order;
    Track(t);
    slots[s].users := slots[s].users - 1;
  case FULL:
    dram[b] := queue[i].data;
  case PARTIAL:
    s := queue[i].slot;
    t.kind := RMW;
    t.beat := b;
    t.data := dram[b];
    t.check := slots[s].check[b - FirstBeat(LineOf(b))];
    Track(t);
    slots[s].users := slots[s].users - 1;
    rmw.issued := true;
  end;
  for j: 0..QUEUE_DEPTH-2 do
    if j >= i then queue[j] := queue[j + 1]; end;
  end;
  undefine queue[queued - 1];
  queued := queued - 1;
  FreeSlots();
end;

-- Completion

function Quiescent(): boolean;
begin
  return accepted = REQUESTS & queued = 0 & op_count = 0 & !open_valid & !rmw.busy
         & tracked = 0 & !held_valid & mem_count = 0
         & forall m: entry_t do !mshr[m].busy end;
end;

function HomeCheck(b: beat_t): value_t;
var e: ecc_t;
begin
  e := EccOf(LineOf(b));
  if Resident(e) then return ways[ResidentWay(e)].check[b]; end;
  return carve[b];
end;

-- Start states: every content of the set, with the way order fixed by symmetry

ruleset c0: 0..6; c1: 0..6 do
  startstate "set contents"
  var content: array [way_t] of 0..6;
  begin
    accepted := 0;
    reads := 0;
    responses := 0;
    for b: beat_t do
      ref[b] := 0;
      dram[b] := 0;
      carve[b] := 0;
      merged_ref[b] := 0;
    end;

    undefine queue;
    queued := 0;
    undefine ops;
    op_count := 0;
    undefine open;
    open_valid := false;
    undefine slots;
    for s: slot_t do
      slots[s].busy := false;
    end;
    last_read := false;
    undefine last_line;
    undefine last_slot;
    undefine rmw;
    rmw.busy := false;
    undefine tracker;
    tracked := 0;

    undefine ways;
    for w: way_t do
      ways[w].valid := false;
      ways[w].dirty := false;
      ways[w].filling := false;
    end;
    lru := 0;
    undefine mshr;
    for m: entry_t do
      mshr[m].busy := false;
    end;
    undefine order;
    ordered := 0;
    undefine mem;
    mem_count := 0;
    undefine held;
    held_valid := false;

    -- code 0 empty, 1..3 clean E0..E2, 4..6 dirty E0..E2
    content[0] := c0;
    content[1] := c1;
    if c0 > 0 & c1 > 0 & (c0 + 2) % 3 = (c1 + 2) % 3 then content[1] := 0; end;
    for w: way_t do
      if content[w] > 0 then
        ways[w].valid := true;
        ways[w].tag := (content[w] + 2) % 3;
        ways[w].dirty := content[w] > 3;
        for b: beat_t do
          if InEcc(b, ways[w].tag) then
            ways[w].check[b] := 0;
            if ways[w].dirty then carve[b] := STALE; end;
          end;
        end;
      end;
    end;
  end;
end;

-- Fabric

ruleset b: beat_t; k: kind_t; x: 0..1 do
  rule "fabric request"
    accepted < REQUESTS & Allowed(b, k, x) & CanAccept(b, k)
  ==>
  begin
    Accept(b, k, x);
  end;
end;

rule "close open merge"
  open_valid & op_count < OP_DEPTH
==>
begin
  CloseOpen();
end;

-- Partition to bank

rule "send RMW merge"
  RmwMergeReady() & !held_valid
==>
var op: op_rec;
begin
  undefine op;
  op.kind := MERGE;
  op.line := LineOf(rmw.beat);
  op.beat := rmw.beat;
  op.rmw := true;
  for i: index_t do
    op.mask[i] := (FirstBeat(op.line) + i = rmw.beat);
    if op.mask[i] then op.check[i] := rmw.merged; end;
  end;
  rmw.merge_sent := true;
  Send(op);
  RmwRetire();
end;

rule "send op"
  op_count > 0 & !held_valid & !RmwMergeReady() & !Held(ops[0])
==>
var op: op_rec;
begin
  op := ops[0];
  for i: 0..OP_DEPTH-2 do
    ops[i] := ops[i + 1];
  end;
  undefine ops[op_count - 1];
  op_count := op_count - 1;
  if op.rmw then rmw.lookup_sent := true; end;
  Send(op);
end;

rule "bank retries held op"
  held_valid & !Blocked(held)
==>
var op: op_rec;
begin
  op := held;
  undefine held;
  held_valid := false;
  Perform(op);
end;

-- Issue to the controller, in priority order
-- The controller performs an access when it is issued and returns reads later
-- in issue order. That is stricter than its order per address, but accesses to
-- different addresses cannot change what a read returns here.

rule "issue cb_mem beat"
  MemReady()
==>
var t: track_rec;
begin
  alias q: mem[0] do
    if q.kind = WRITEBACK then
      if q.sent = 0 then
        for b: beat_t do
          if InEcc(b, q.line) then carve[b] := q.check[b]; end;
        end;
      end;
    else
      undefine t;
      t.kind := FILL;
      t.entry := q.entry;
      t.word := q.sent;
      if q.sent = 0 then
        for b: beat_t do
          if InEcc(b, q.line) then t.fill[b] := carve[b]; end;
        end;
      end;
      Track(t);
      mshr[q.entry].fetched := true;
    end;
    q.sent := q.sent + 1;
  end;
  if mem[0].sent = WORDS then
    for i: 0..ENTRIES-1 do
      mem[i] := mem[i + 1];
    end;
    undefine mem[mem_count - 1];
    mem_count := mem_count - 1;
  end;
end;

rule "issue RMW merged write"
  !MemReady() & RmwWriteReady()
==>
begin
  dram[rmw.beat] := rmw.merged;
  rmw.write_issued := true;
  RmwRetire();
end;

ruleset i: 0..QUEUE_DEPTH-1 do
  rule "issue queue entry"
    !MemReady() & !RmwWriteReady() & Issuable(i)
  ==>
  begin
    Issue(i);
  end;
end;

-- Controller responses, in issue order

rule "controller response"
  tracked > 0
==>
var t: track_rec;
begin
  t := tracker[0];
  for i: 0..TRACKER_DEPTH-2 do
    tracker[i] := tracker[i + 1];
  end;
  undefine tracker[tracked - 1];
  tracked := tracked - 1;

  switch t.kind
  case DATA:
    assert t.order = responses "read responses out of read order";
    assert t.data = t.expect "read returned other data than the latest older write";
    assert t.check = t.data "read decoded with the check bytes of another value";
    responses := responses + 1;
  case RMW:
    assert rmw.busy & rmw.issued & !rmw.decoded "old beat with no RMW waiting";
    assert t.data = rmw.expect "old beat is not the latest older write";
    assert t.check = t.data "old beat decoded with the check bytes of another value";
    rmw.merged := (t.data / 2) * 2 + rmw.data;
    rmw.decoded := true;
  case FILL:
    FillBeat(t);
  end;
end;

rule "all requests complete"
  Quiescent()
==>
begin
end;

-- Ownership

invariant "one home per ECC line"
  forall e: ecc_t do
    (forall v: way_t do forall w: way_t do
       v = w | !((ways[v].valid | ways[v].filling) & (ways[w].valid | ways[w].filling)
                 & ways[v].tag = e & ways[w].tag = e)
     end end)
    & (forall m: entry_t do forall n: entry_t do
         m = n | !(mshr[m].busy & mshr[n].busy & mshr[m].line = e & mshr[n].line = e)
       end end)
    & !(Resident(e) & exists m: entry_t do mshr[m].busy & mshr[m].line = e end)
  end;

invariant "one miss-buffer entry per way"
  forall m: entry_t do forall n: entry_t do
    m = n | !(mshr[m].busy & mshr[n].busy & mshr[m].way = mshr[n].way)
  end end
  & forall m: entry_t do
      !mshr[m].busy | !TAG_PAIR_AT_ALLOCATION
      | (ways[mshr[m].way].filling & ways[mshr[m].way].tag = mshr[m].line)
    end
  & forall w: way_t do
      !ways[w].filling | exists m: entry_t do mshr[m].busy & mshr[m].way = w end
    end;

-- Data

invariant "resident check bytes are current"
  forall w: way_t do
    !ways[w].valid
    | forall b: beat_t do
        !InEcc(b, ways[w].tag)
        | (!isundefined(ways[w].check[b]) & ways[w].check[b] = merged_ref[b])
      end
  end;

invariant "clean resident line matches the carve-out"
  forall w: way_t do
    !ways[w].valid | ways[w].dirty
    | forall b: beat_t do !InEcc(b, ways[w].tag) | ways[w].check[b] = carve[b] end
  end;

invariant "uncached line is current in the carve-out"
  forall b: beat_t do
    Resident(EccOf(LineOf(b))) | Fetching(EccOf(LineOf(b)))
    | (exists i: 0..ENTRIES do
         i < mem_count & mem[i].kind = WRITEBACK & InEcc(b, mem[i].line)
       end)
    | carve[b] = merged_ref[b]
  end;

invariant "at rest every beat's check bytes encode its data"
  !Quiescent()
  | forall b: beat_t do
      dram[b] = ref[b] & merged_ref[b] = ref[b] & HomeCheck(b) = ref[b]
    end;

-- Deadlock

liveness "every request completes"
  Quiescent();
