-- Cycle model of one cache bank pipeline (E0 to E4) and its tables

const
  OPS: 4;
  IDS: 2;
  ENTRIES: 2;
  WAITERS: 2;
  WORDS: 2;
  STALE: 1;

  -- Rule variants, true as specified. The Makefile clears one at a time and
  -- expects the checker to find the fault that the rule removes.
  LATE_JOIN_STALLS: true;
  SAME_CYCLE_FILL: true;
  RESPONSE_QUEUE: true;

type
  -- L0 and L1 are halves 0 and 1 of word 0 of E0, L2 and L3 half 0 of word 0 of E1 and E2
  line_t: 0..3;
  ecc_t: 0..2;
  half_t: 0..1;
  -- two bytes stand for the eight check bytes of a data line
  byte_t: 0..1;
  lane_t: 0..1;
  column_t: 0..3;
  word_data_t: array [column_t] of byte_t;
  way_t: 0..1;
  entry_t: 0..ENTRIES-1;
  id_t: 0..IDS-1;
  word_t: 0..WORDS-1;
  sent_t: 0..WORDS;
  count_t: 0..OPS;
  -- 0..3 lookups of L0..L3, 4..15 merges, 16 no operation
  code_t: 0..16;
  op_kind_t: enum { LOOKUP, MERGE };
  stage_t: enum { TAG, DECIDE, HIT_READ, ALLOC };
  back_stage_t: enum { RESPOND, MERGE_WRITE };
  decision_t: enum { HIT, WAIT, MISS, STALL };
  grant_t: enum { NO_ACCESS, FILL_WRITE, MERGE_WRITE_ACCESS, WRITEBACK_READ, HIT_READ_ACCESS };
  mem_kind_t: enum { WRITEBACK, FETCH };

  op_rec: record
    kind: op_kind_t;
    line: line_t;
    id: id_t;
    mask: array [lane_t] of boolean;
    value: array [lane_t] of byte_t;
  end;

  front_rec: record
    valid: boolean;
    stage: stage_t;
    op: op_rec;
    tags: array [way_t] of ecc_t;
    way: way_t;
    entry: entry_t;
    tag_written: boolean;
    writeback: boolean;
    read: sent_t;
  end;

  back_rec: record
    valid: boolean;
    stage: back_stage_t;
    op: op_rec;
    way: way_t;
    word: word_data_t;
  end;

  way_rec: record
    valid: boolean;
    dirty: boolean;
    filling: boolean;
    word: word_data_t;
  end;

  waiter_rec: record
    id: id_t;
    half: half_t;
  end;

  entry_rec: record
    busy: boolean;
    line: ecc_t;
    way: way_t;
    waiters: 0..WAITERS;
    waiter: array [0..WAITERS-1] of waiter_rec;
    overlay: boolean;
    overlay_half: half_t;
    overlay_mask: array [lane_t] of boolean;
    overlay_value: array [lane_t] of byte_t;
    written: sent_t;
  end;

  mem_rec: record
    kind: mem_kind_t;
    line: ecc_t;
    entry: entry_t;
    sent: sent_t;
  end;

  buffer_rec: record
    valid: boolean;
    line: ecc_t;
    word: word_data_t;
  end;

  fill_rec: record
    entry: entry_t;
    word: word_t;
    data: word_data_t;
  end;

  response_rec: record
    id: id_t;
    check: array [lane_t] of byte_t;
  end;

var
  -- partition side
  sent: count_t;
  outstanding: array [id_t] of boolean;
  expect: array [id_t] of array [lane_t] of byte_t;
  merged_ref: array [ecc_t] of word_data_t;

  -- bank pipeline
  front: front_rec;
  back: back_rec;
  responses: array [0..IDS-1] of response_rec;
  response_count: 0..IDS;

  -- bank tables
  tags: array [way_t] of ecc_t;
  ways: array [way_t] of way_rec;
  lru: way_t;
  mshr: array [entry_t] of entry_rec;
  fill_order: array [0..ENTRIES-1] of entry_t;
  fill_count: 0..ENTRIES;
  mem: array [0..ENTRIES] of mem_rec;
  mem_count: 0..ENTRIES+1;
  writeback: buffer_rec;

  -- controller
  pending: array [0..ENTRIES*WORDS-1] of fill_rec;
  pending_count: 0..ENTRIES*WORDS;
  carve: array [ecc_t] of word_data_t;

-- Operations

function EccOf(l: line_t): ecc_t;
begin
  if l <= 1 then return 0; end;
  return l - 1;
end;

function HalfOf(l: line_t): half_t;
begin
  if l = 1 then return 1; end;
  return 0;
end;

function OpOf(c: code_t): op_rec;
var op: op_rec;
begin
  undefine op;
  if c <= 3 then
    op.kind := LOOKUP;
    op.line := c;
    return op;
  end;
  op.kind := MERGE;
  if c <= 9 then
    -- L0: lane 0, lane 1 or both, each with either value
    op.line := 0;
    op.mask[0] := c <= 5 | c >= 8;
    op.mask[1] := c >= 6;
    for k: lane_t do
      if op.mask[k] then op.value[k] := (c - 4) % 2; end;
    end;
  else
    op.line := (c - 10) / 2 + 1;
    for k: lane_t do
      op.mask[k] := true;
      op.value[k] := (c - 10) % 2;
    end;
  end;
  return op;
end;

function IdFree(): boolean;
begin
  return exists i: id_t do !outstanding[i] end;
end;

function NewId(): id_t;
begin
  for i: id_t do
    if !outstanding[i] then return i; end;
  end;
  error "no free id";
end;

-- Bank state at the start of the cycle

function AllBusy(): boolean;
begin
  return forall m: entry_t do mshr[m].busy end;
end;

function WritebackQueued(): boolean;
begin
  return writeback.valid;
end;

function FillTarget(): entry_t;
begin
  assert fill_count > 0 "fill beat with no fetch outstanding";
  return fill_order[0];
end;

function EntryOfWay(w: way_t): entry_t;
begin
  for m: entry_t do
    if mshr[m].busy & mshr[m].way = w then return m; end;
  end;
  error "filling way without a miss-buffer entry";
end;

function Grant(fill: boolean): grant_t;
begin
  if fill then return FILL_WRITE; end;
  if back.valid & back.stage = MERGE_WRITE then return MERGE_WRITE_ACCESS; end;
  if front.valid & front.stage = ALLOC & front.writeback & front.read < WORDS then
    return WRITEBACK_READ;
  end;
  if front.valid & front.stage = HIT_READ & (!back.valid | back.stage = RESPOND) then
    return HIT_READ_ACCESS;
  end;
  return NO_ACCESS;
end;

function AllocEnds(g: grant_t): boolean;
begin
  if !front.writeback then return true; end;
  return front.read = WORDS - 1 & g = WRITEBACK_READ;
end;

-- cb_op_ready
function Ready(fill: boolean): boolean;
var g: grant_t;
begin
  if AllBusy() then return false; end;
  if !front.valid then return true; end;
  g := Grant(fill);
  if front.stage = HIT_READ then return g = HIT_READ_ACCESS; end;
  if front.stage = ALLOC then return AllocEnds(g); end;
  return false;
end;

function Victim(): way_t;
begin
  for w: way_t do
    if !ways[w].valid & !ways[w].filling then return w; end;
  end;
  if !ways[lru].filling then return lru; end;
  return 1 - lru;
end;

-- Decision registered at E2, from the tag output and the flops before the edge
function Decide(fill: boolean): decision_t;
var e: ecc_t;
var m: entry_t;
var w: way_t;
begin
  e := EccOf(front.op.line);
  for v: way_t do
    if ways[v].valid & front.tags[v] = e then return HIT; end;
  end;
  for v: way_t do
    if ways[v].filling & front.tags[v] = e then
      m := EntryOfWay(v);
      -- A fill beat already written, or written at this edge, has taken its
      -- overlay and answered its waiters, so the op waits for the whole fill.
      if LATE_JOIN_STALLS & mshr[m].written > 0 then return STALL; end;
      if SAME_CYCLE_FILL & fill & FillTarget() = m then return STALL; end;
      if front.op.kind = LOOKUP then
        if mshr[m].waiters = WAITERS then return STALL; end;
        return WAIT;
      end;
      if mshr[m].overlay & mshr[m].overlay_half != HalfOf(front.op.line) then
        return STALL;
      end;
      if exists i: 0..WAITERS-1 do
           i < mshr[m].waiters & mshr[m].waiter[i].half = HalfOf(front.op.line)
         end then
        return STALL;
      end;
      return WAIT;
    end;
  end;
  if AllBusy() then return STALL; end;
  if forall v: way_t do ways[v].filling end then return STALL; end;
  w := Victim();
  if ways[w].valid & ways[w].dirty & WritebackQueued() then return STALL; end;
  return MISS;
end;

-- Responses

procedure Respond(i: id_t; h: half_t; word: word_data_t);
begin
  assert outstanding[i] "cb_res for an id with no lookup outstanding";
  for k: lane_t do
    assert word[2 * h + k] = expect[i][k]
      "lookup not answered with exactly the merges sent before it";
  end;
  assert response_count < IDS "cb_res queue overflow";
  responses[response_count].id := i;
  for k: lane_t do
    responses[response_count].check[k] := word[2 * h + k];
  end;
  response_count := response_count + 1;
end;

-- Fill beat written into the data macro

procedure Complete(m: entry_t);
var w: way_t;
begin
  w := mshr[m].way;
  assert mshr[m].waiters = 0 "lookup left waiting on a completed entry";
  ways[w].valid := true;
  ways[w].filling := false;
  ways[w].dirty := mshr[m].overlay;
  lru := 1 - w;
  for i: 0..ENTRIES-2 do
    if i + 1 < fill_count then fill_order[i] := fill_order[i + 1]; end;
  end;
  undefine fill_order[fill_count - 1];
  fill_count := fill_count - 1;
  undefine mshr[m];
  mshr[m].busy := false;
end;

procedure FillWrite(beat: fill_rec);
var m: entry_t;
var w: way_t;
begin
  m := FillTarget();
  assert mshr[m].busy & beat.entry = m & beat.word = mshr[m].written
    "fill beat for another entry or word";
  w := mshr[m].way;
  assert ways[w].filling "fill beat into a way that is not filling";

  -- only word 0 carries modeled check bytes
  if beat.word = 0 then
    ways[w].word := beat.data;
    if mshr[m].overlay then
      for k: lane_t do
        if mshr[m].overlay_mask[k] then
          ways[w].word[2 * mshr[m].overlay_half + k] := mshr[m].overlay_value[k];
        end;
      end;
    end;
    for j: 0..WAITERS-1 do
      if j < mshr[m].waiters then
        Respond(mshr[m].waiter[j].id, mshr[m].waiter[j].half, ways[w].word);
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

-- Decision applied at E2

procedure Join(m: entry_t; op: op_rec);
begin
  assert mshr[m].busy "lookup joined an entry that completed at the same edge";
  mshr[m].waiter[mshr[m].waiters].id := op.id;
  mshr[m].waiter[mshr[m].waiters].half := HalfOf(op.line);
  mshr[m].waiters := mshr[m].waiters + 1;
end;

procedure Absorb(m: entry_t; op: op_rec);
begin
  assert mshr[m].busy "merge absorbed by an entry that completed at the same edge";
  if !mshr[m].overlay then
    mshr[m].overlay := true;
    mshr[m].overlay_half := HalfOf(op.line);
    for k: lane_t do
      mshr[m].overlay_mask[k] := false;
    end;
  end;
  for k: lane_t do
    if op.mask[k] then
      mshr[m].overlay_mask[k] := true;
      mshr[m].overlay_value[k] := op.value[k];
    end;
  end;
end;

procedure Apply(d: decision_t; victim: way_t; m: entry_t; hit_way: way_t);
begin
  switch d
  case STALL:
  case HIT:
    if front.op.kind = MERGE then ways[hit_way].dirty := true; end;
    lru := 1 - hit_way;
    front.way := hit_way;
    front.stage := HIT_READ;
  case WAIT:
    if front.op.kind = LOOKUP then
      Join(m, front.op);
    else
      Absorb(m, front.op);
    end;
    undefine front;
    front.valid := false;
  case MISS:
    undefine mshr[m];
    mshr[m].busy := true;
    mshr[m].line := EccOf(front.op.line);
    mshr[m].way := victim;
    mshr[m].waiters := 0;
    mshr[m].overlay := false;
    mshr[m].written := 0;
    if front.op.kind = LOOKUP then
      Join(m, front.op);
    else
      Absorb(m, front.op);
    end;
    front.writeback := ways[victim].valid & ways[victim].dirty;
    ways[victim].valid := false;
    ways[victim].dirty := false;
    ways[victim].filling := true;
    if !front.writeback then undefine ways[victim].word; end;
    front.way := victim;
    front.entry := m;
    front.tag_written := false;
    front.read := 0;
    front.stage := ALLOC;
  end;
end;

-- Allocation: tag pair written at E3, victim words read into the writeback buffer

procedure AllocStep(g: grant_t);
var m: entry_t;
begin
  if !front.tag_written then
    tags[front.way] := mshr[front.entry].line;
    front.tag_written := true;
  end;

  -- only word 0 carries modeled check bytes
  if g = WRITEBACK_READ then
    if front.read = 0 then
      assert !writeback.valid "writeback buffer overwritten";
      writeback.valid := true;
      writeback.line := front.tags[front.way];
      writeback.word := ways[front.way].word;
    end;
    front.read := front.read + 1;
  end;

  -- writeback then fetch, in allocation order
  if !front.writeback | front.read = WORDS then
    if front.writeback then
      undefine ways[front.way].word;
      undefine mem[mem_count];
      mem[mem_count].kind := WRITEBACK;
      mem[mem_count].line := writeback.line;
      mem[mem_count].sent := 0;
      mem_count := mem_count + 1;
    end;
    m := front.entry;
    undefine mem[mem_count];
    mem[mem_count].kind := FETCH;
    mem[mem_count].line := mshr[m].line;
    mem[mem_count].entry := m;
    mem[mem_count].sent := 0;
    mem_count := mem_count + 1;
    fill_order[fill_count] := m;
    fill_count := fill_count + 1;
    undefine front;
    front.valid := false;
  end;
end;

-- cb_mem beat taken by the partition and issued to the controller

procedure MemIssue();
begin
  alias q: mem[0] do
    if q.kind = WRITEBACK then
      assert writeback.valid & writeback.line = q.line "writeback with an empty buffer";
      if q.sent = 0 then carve[q.line] := writeback.word; end;
      if q.sent = WORDS - 1 then
        undefine writeback;
        writeback.valid := false;
      end;
    else
      assert !exists i: 0..ENTRIES do
               i < mem_count & mem[i].kind = WRITEBACK & mem[i].line = q.line
             end "fill read issued ahead of a writeback of the same line";
      undefine pending[pending_count];
      pending[pending_count].entry := q.entry;
      pending[pending_count].word := q.sent;
      if q.sent = 0 then pending[pending_count].data := carve[q.line]; end;
      pending_count := pending_count + 1;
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

-- Completion

function Quiescent(): boolean;
begin
  return sent = OPS & !front.valid & !back.valid & response_count = 0
         & mem_count = 0 & pending_count = 0
         & forall m: entry_t do !mshr[m].busy end
         & forall i: id_t do !outstanding[i] end;
end;

function HomeCurrent(e: ecc_t): boolean;
begin
  for w: way_t do
    if ways[w].valid & tags[w] = e then return ways[w].word = merged_ref[e]; end;
  end;
  return carve[e] = merged_ref[e];
end;

-- Start states: every content of the set, with the way order fixed by symmetry

ruleset c0: 0..6; c1: 0..6 do
  startstate "set contents"
  var content: array [way_t] of 0..6;
  begin
    sent := 0;
    for i: id_t do
      outstanding[i] := false;
    end;
    undefine expect;
    for e: ecc_t do
      for c: column_t do
        merged_ref[e][c] := 0;
        carve[e][c] := 0;
      end;
    end;
    undefine front;
    front.valid := false;
    undefine back;
    back.valid := false;
    undefine responses;
    response_count := 0;
    undefine tags;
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
    undefine fill_order;
    fill_count := 0;
    undefine mem;
    mem_count := 0;
    undefine writeback;
    writeback.valid := false;
    undefine pending;
    pending_count := 0;

    -- code 0 empty, 1..3 clean E0..E2, 4..6 dirty E0..E2
    content[0] := c0;
    content[1] := c1;
    if c0 > 0 & c1 > 0 & (c0 + 2) % 3 = (c1 + 2) % 3 then content[1] := 0; end;
    for w: way_t do
      if content[w] > 0 then
        tags[w] := (content[w] + 2) % 3;
        ways[w].valid := true;
        ways[w].dirty := content[w] > 3;
        for c: column_t do
          ways[w].word[c] := 0;
          if ways[w].dirty then carve[tags[w]][c] := STALE; end;
        end;
      end;
    end;
  end;
end;

-- One clock cycle. The partition offers an operation or none, the controller
-- returns the next fill beat or not, and the partition takes a cb_mem beat or not.

ruleset code: code_t; fill: boolean; take: boolean do
  rule "cycle"
    (code = 16 | (sent < OPS & (code > 3 | IdFree()) & Ready(fill)))
    & (!fill | pending_count > 0)
    & (!take | mem_count > 0)
  ==>
  var g: grant_t;
  var d: decision_t;
  var victim: way_t;
  var entry: entry_t;
  var hit_way: way_t;
  var beat: fill_rec;
  var op: op_rec;
  var before: 0..IDS;
  var produced: 0..WAITERS+2;
  begin
    -- combinational, before the edge
    g := Grant(fill);
    undefine d;
    undefine victim;
    undefine entry;
    undefine hit_way;
    if front.valid & front.stage = DECIDE then
      d := Decide(fill);
      for v: way_t do
        if ways[v].valid & front.tags[v] = EccOf(front.op.line) then hit_way := v; end;
        if ways[v].filling & front.tags[v] = EccOf(front.op.line) then
          entry := EntryOfWay(v);
        end;
      end;
      if d = MISS then
        victim := Victim();
        for n: entry_t do
          if !mshr[n].busy then entry := n; end;
        end;
      end;
    end;

    -- cb_res output register
    if response_count > 0 then
      outstanding[responses[0].id] := false;
      undefine expect[responses[0].id];
      for i: 0..IDS-2 do
        if i + 1 < response_count then responses[i] := responses[i + 1]; end;
      end;
      undefine responses[response_count - 1];
      response_count := response_count - 1;
    end;
    produced := 0;

    -- fill beat, first on the data macro
    if fill then
      beat := pending[0];
      for i: 0..ENTRIES*WORDS-2 do
        if i + 1 < pending_count then pending[i] := pending[i + 1]; end;
      end;
      undefine pending[pending_count - 1];
      pending_count := pending_count - 1;
      before := response_count;
      FillWrite(beat);
      produced := response_count - before;
    end;

    -- E4: lookup response, merge write
    if back.valid then
      if back.stage = RESPOND then
        Respond(back.op.id, HalfOf(back.op.line), back.word);
        produced := produced + 1;
        undefine back;
        back.valid := false;
      elsif g = MERGE_WRITE_ACCESS then
        ways[back.way].word := back.word;
        undefine back;
        back.valid := false;
      end;
    end;
    if !RESPONSE_QUEUE then
      assert produced <= 1 "two lookup responses in one cycle on cb_res";
    end;

    -- front of the pipeline
    if front.valid then
      switch front.stage
      case TAG:
        front.tags := tags;
        front.stage := DECIDE;
      case DECIDE:
        Apply(d, victim, entry, hit_way);
      case HIT_READ:
        if g = HIT_READ_ACCESS then
          back.valid := true;
          back.op := front.op;
          back.way := front.way;
          back.word := ways[front.way].word;
          if front.op.kind = LOOKUP then
            back.stage := RESPOND;
          else
            back.stage := MERGE_WRITE;
            for k: lane_t do
              if front.op.mask[k] then
                back.word[2 * HalfOf(front.op.line) + k] := front.op.value[k];
              end;
            end;
          end;
          undefine front;
          front.valid := false;
        end;
      case ALLOC:
        AllocStep(g);
      end;
    end;

    -- cb_mem to the controller
    if take then
      MemIssue();
    end;

    -- E0: cb_op accepted
    if code != 16 then
      op := OpOf(code);
      if op.kind = LOOKUP then
        op.id := NewId();
        outstanding[op.id] := true;
        for k: lane_t do
          expect[op.id][k] := merged_ref[EccOf(op.line)][2 * HalfOf(op.line) + k];
        end;
      else
        for k: lane_t do
          if op.mask[k] then
            merged_ref[EccOf(op.line)][2 * HalfOf(op.line) + k] := op.value[k];
          end;
        end;
      end;
      assert !front.valid "cb_op accepted while the op register is full";
      undefine front;
      front.valid := true;
      front.stage := TAG;
      front.op := op;
      sent := sent + 1;
    end;
  end;
end;

-- Ownership

invariant "one home per ECC line"
  forall e: ecc_t do
    (forall v: way_t do forall w: way_t do
       v = w | !((ways[v].valid | ways[v].filling) & (ways[w].valid | ways[w].filling)
                 & !isundefined(tags[v]) & !isundefined(tags[w]) & tags[v] = e & tags[w] = e)
     end end)
    & (forall m: entry_t do forall n: entry_t do
         m = n | !(mshr[m].busy & mshr[n].busy & mshr[m].line = e & mshr[n].line = e)
       end end)
  end;

invariant "one miss-buffer entry per filling way"
  (forall m: entry_t do forall n: entry_t do
     m = n | !(mshr[m].busy & mshr[n].busy & mshr[m].way = mshr[n].way)
   end end)
  & (forall m: entry_t do !mshr[m].busy | ways[mshr[m].way].filling end)
  & (forall w: way_t do
       !ways[w].filling | exists m: entry_t do mshr[m].busy & mshr[m].way = w end
     end)
  & (forall w: way_t do !(ways[w].valid & ways[w].filling) end);

-- Data

invariant "clean resident line matches the carve-out"
  forall w: way_t do
    !ways[w].valid | ways[w].dirty | ways[w].word = carve[tags[w]]
  end;

invariant "at rest every line holds the merges sent to it"
  !Quiescent() | forall e: ecc_t do HomeCurrent(e) end;

-- Deadlock

liveness "every operation completes"
  Quiescent();
