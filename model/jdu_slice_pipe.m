-- ============================================================================
-- jdu_slice_pipe.m  Cycle model of the slice flow-state pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------------
const
  FLOWS           : 3;
  LANES           : 2;
  QUEUE_DEPTH     : 1;
  JOB_FIFO        : 2;
  CPL_FIFO        : 1;
  ENGINE          : 1;
  SEQ_MOD         : 2;
  MAX_JOBS        : 3;
  TICKETS         : 4;
  SET1_FLOWS      : 1;

  -- With 1 the tag match of a way also comes from the tag that any write in
  -- S3 or H1 holds during S1, because with 0 a RETIRE at distance 3 leaves
  -- the match to an SRAM read that met its write.
  TAG_FROM_WRITES : 1;
  CHECK_DRAIN     : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  Flow   : 0..FLOWS-1;
  SetIx  : 0..1;
  Way    : 0..1;
  Lane   : 0..LANES-1;
  Seq    : 0..SEQ_MOD-1;
  Count  : 0..MAX_JOBS;
  Ticket : 0..TICKETS-1;
  Slot   : 0..JOB_FIFO-1;
  Kind   : enum { JOB, NEXT, RETIRE };
  Match  : enum { MISS, HIT, UNKNOWN };

  Entry : record
    valid : boolean;
    flow  : Flow;
    seq   : Seq;
    count : Count;
    lane  : Lane;
  end;

  -- flow, last and ticket for JOB, way, lane and release for NEXT and RETIRE
  Op : record
    busy    : boolean;
    kind    : Kind;
    set     : SetIx;
    flow    : Flow;
    last    : boolean;
    ticket  : Ticket;
    way     : Way;
    lane    : Lane;
    release : boolean;
    read    : array [Way] of Entry;
    known   : array [Way] of boolean;
  end;

  Write : record
    valid : boolean;
    set   : SetIx;
    way   : Way;
    job   : boolean;
    value : Entry;
  end;

  Word : record
    flow : Flow;
    way  : Way;
    last : boolean;
  end;

  Stage3 : record
    write   : Write;
    enqueue : boolean;
    lane    : Lane;
    word    : Word;
  end;

  JobIn : record
    flow   : Flow;
    last   : boolean;
    ticket : Ticket;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  sram        : array [SetIx] of array [Way] of Entry;
  table       : array [SetIx] of array [Way] of Entry;
  s1          : Op;
  s2          : Op;
  s3          : Stage3;
  h1          : Write;
  h2          : Write;
  jobs        : array [Slot] of JobIn;
  head        : Slot;
  held        : 0..JOB_FIFO;
  taken       : 0..JOB_FIFO;
  next_ticket : Ticket;
  cpls        : record len : 0..CPL_FIFO; item : array [0..CPL_FIFO-1] of Op; end;
  slots       : array [Lane] of 0..QUEUE_DEPTH;
  pointer     : Lane;
  queue       : array [Lane] of record len : 0..QUEUE_DEPTH; item : array [0..QUEUE_DEPTH-1] of Word; end;
  engine      : array [Lane] of record len : 0..ENGINE; item : array [0..ENGINE-1] of Word; end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
-- the last SET1_FLOWS flows are in set 1
function flow_set(f : Flow) : SetIx;
begin
  if f < FLOWS - SET1_FLOWS then
    return 0;
  end;
  return 1;
end;

-- flow 0 has two stages, the others one
function one_stage(f : Flow) : boolean;
begin
  return f != 0;
end;

function writes(w : Write; s : SetIx; way : Way) : boolean;
begin
  if !w.valid then
    return false;
  end;
  return w.set = s & w.way = way;
end;

function compare(e : Entry; f : Flow) : Match;
begin
  if e.valid & e.flow = f then
    return HIT;
  end;
  return MISS;
end;

-- S3, H1 and H2 hold the operations at distance 1, 2 and 3
procedure forward(x : Op; way : Way; var value : Entry; var match : Match);
begin
  if writes(s3.write, x.set, way) then
    value := s3.write.value;
  elsif writes(h1, x.set, way) then
    value := h1.value;
  elsif writes(h2, x.set, way) then
    value := h2.value;
  else
    assert x.known[way] "S2 used SRAM data read while the row was written";
    value := x.read[way];
  end;

  if x.kind != JOB then
    return;
  end;
  if writes(s3.write, x.set, way) & s3.write.job then
    match := compare(s3.write.value, x.flow);
  elsif writes(h1, x.set, way) & (h1.job | TAG_FROM_WRITES = 1) then
    match := compare(h1.value, x.flow);
  elsif writes(h2, x.set, way) & (h2.job | TAG_FROM_WRITES = 1) then
    match := compare(h2.value, x.flow);
  elsif x.known[way] then
    match := compare(x.read[way], x.flow);
  else
    match := UNKNOWN;
  end;
end;

function holds_slot(x : Op; l : Lane) : boolean;
begin
  return x.busy & x.kind != JOB & x.lane = l & (x.kind = NEXT | x.release);
end;

function slot_users(l : Lane) : 0..255;
var
  n : 0..255;
begin
  n := queue[l].len;
  if s3.enqueue & s3.lane = l then
    n := n + 1;
  end;
  for i := 0 to ENGINE - 1 do
    if i < engine[l].len then
      if !engine[l].item[i].last then
        n := n + 1;
      end;
    end;
  end;
  for i := 0 to CPL_FIFO - 1 do
    if i < cpls.len & holds_slot(cpls.item[i], l) then
      n := n + 1;
    end;
  end;
  if holds_slot(s1, l) then
    n := n + 1;
  end;
  if holds_slot(s2, l) then
    n := n + 1;
  end;
  return n;
end;

function word_at(w : Word; s : SetIx; way : Way) : 0..1;
begin
  if flow_set(w.flow) = s & w.way = way then
    return 1;
  end;
  return 0;
end;

function op_at(x : Op; s : SetIx; way : Way) : 0..1;
begin
  if x.busy & x.kind != JOB & x.set = s & x.way = way then
    return 1;
  end;
  return 0;
end;

function in_flight(s : SetIx; way : Way) : 0..255;
var
  n : 0..255;
begin
  n := op_at(s1, s, way) + op_at(s2, s, way);
  if s3.enqueue then
    n := n + word_at(s3.word, s, way);
  end;
  for l : Lane do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue[l].len then
        n := n + word_at(queue[l].item[i], s, way);
      end;
    end;
    for i := 0 to ENGINE - 1 do
      if i < engine[l].len then
        n := n + word_at(engine[l].item[i], s, way);
      end;
    end;
  end;
  for i := 0 to CPL_FIFO - 1 do
    if i < cpls.len then
      n := n + op_at(cpls.item[i], s, way);
    end;
  end;
  return n;
end;

function jobs_in_flight() : 0..255;
var
  n : 0..255;
begin
  n := held;
  for s : SetIx do
    for w : Way do
      n := n + table[s][w].count;
    end;
  end;
  return n;
end;

function drained() : boolean;
begin
  return held = 0 & cpls.len = 0 & !s1.busy & !s2.busy & !s3.write.valid & !s3.enqueue
       & (forall l : Lane do queue[l].len = 0 & engine[l].len = 0 end);
end;

-- ----------------------------------------------------------------------------
-- Inputs of a cycle
-- ----------------------------------------------------------------------------
-- A new job of flow f is arrive = f + 1. A completion of the oldest word of
-- lane l is done = 2 * l + 1, or 2 * l + 2 with an error status. Each lane
-- has one grant bit.
function granted(grant : 0..3; l : Lane) : boolean;
begin
  if l = 0 then
    return grant % 2 = 1;
  end;
  return grant / 2 = 1;
end;

function inputs_ok(arrive : 0..FLOWS; done : 0..2*LANES; grant : 0..3) : boolean;
var
  l : Lane;
begin
  if arrive > 0 & (held = JOB_FIFO | jobs_in_flight() = MAX_JOBS) then
    return false;
  end;
  if done > 0 then
    l := (done - 1) / 2;
    if engine[l].len = 0 | cpls.len = CPL_FIFO then
      return false;
    end;
    if (done - 1) % 2 = 1 & engine[l].item[0].last then
      return false;
    end;
  end;
  for g : Lane do
    if granted(grant, g) & (queue[g].len = 0 | engine[g].len = ENGINE) then
      return false;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- S2
-- ----------------------------------------------------------------------------
procedure stage2(var n3 : Stage3; var replay : boolean; var commit : boolean;
                 var reserve : -1..LANES-1; var freed : -1..LANES-1);
var
  x     : Op;
  value : array [Way] of Entry;
  match : array [Way] of Match;
  e     : Entry;
  way   : -1..1;
  lane  : Lane;
  bind  : boolean;
begin
  x := s2;

  -- forwarding against the abstract table
  for w : Way do
    if x.kind = JOB | x.way = w then
      forward(x, w, value[w], match[w]);
      assert value[w] = table[x.set][w] "S2 sees a stale entry";
      if x.kind = JOB & value[w].valid then
        assert match[w] != UNKNOWN "tag match taken from a colliding SRAM read";
        assert (match[w] = HIT) = (table[x.set][w].flow = x.flow) "S2 sees a wrong tag match";
      end;
    end;
  end;

  -- completions
  if x.kind != JOB then
    e := value[x.way];
    assert e.valid & e.count > 0 & e.lane = x.lane "slice rejected a good completion";
    if x.kind = NEXT then
      n3.enqueue := true;
      n3.lane := x.lane;
      n3.word.flow := e.flow;
      n3.word.way := x.way;
      n3.word.last := true;
      return;
    end;
    e.count := e.count - 1;
    if e.count = 0 then
      e.lane := 0;
    end;
    table[x.set][x.way] := e;
    n3.write.valid := true;
    n3.write.set := x.set;
    n3.write.way := x.way;
    n3.write.job := false;
    n3.write.value := e;
    if x.release then
      freed := x.lane;
    end;
    return;
  end;

  -- hit, or victim way 0 then way 1
  way := -1;
  for w : Way do
    if value[w].valid & match[w] = HIT then
      way := w;
    end;
  end;
  if way >= 0 then
    e := value[way];
    bind := e.count = 0;
  else
    if !value[0].valid | value[0].count = 0 then
      way := 0;
    elsif !value[1].valid | value[1].count = 0 then
      way := 1;
    end;
    e.valid := true;
    e.flow := x.flow;
    e.seq := 0;
    e.count := 0;
    e.lane := 0;
    bind := true;
  end;

  -- lane and slot, else replay
  if way < 0 then
    replay := true;
    return;
  end;
  if bind then
    lane := pointer;
  else
    lane := e.lane;
  end;
  if slots[lane] = QUEUE_DEPTH then
    replay := true;
    return;
  end;

  -- commit
  assert held > 0 & x.ticket = next_ticket "job committed out of ingress order";
  assert jobs[head].ticket = x.ticket & jobs[head].flow = x.flow & jobs[head].last = x.last
         "committed job differs from its FIFO entry";
  commit := true;
  e.count := e.count + 1;
  e.seq := (e.seq + 1) % SEQ_MOD;
  e.lane := lane;
  table[x.set][way] := e;
  reserve := lane;
  n3.write.valid := true;
  n3.write.set := x.set;
  n3.write.way := way;
  n3.write.job := true;
  n3.write.value := e;
  n3.enqueue := true;
  n3.lane := lane;
  n3.word.flow := x.flow;
  n3.word.way := way;
  n3.word.last := x.last;
end;

-- ----------------------------------------------------------------------------
-- Reset, after the table clear
-- ----------------------------------------------------------------------------
startstate "cleared"
begin
  for s : SetIx do
    for w : Way do
      sram[s][w].valid := false;
      sram[s][w].flow := 0;
      sram[s][w].seq := 0;
      sram[s][w].count := 0;
      sram[s][w].lane := 0;
    end;
  end;
  table := sram;
  undefine s1;
  s1.busy := false;
  undefine s2;
  s2.busy := false;
  undefine s3;
  s3.write.valid := false;
  s3.enqueue := false;
  undefine h1;
  h1.valid := false;
  undefine h2;
  h2.valid := false;
  undefine jobs;
  head := 0;
  held := 0;
  taken := 0;
  next_ticket := 0;
  undefine cpls;
  cpls.len := 0;
  for l : Lane do
    slots[l] := 0;
    undefine queue[l];
    queue[l].len := 0;
    undefine engine[l];
    engine[l].len := 0;
  end;
  pointer := 0;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------
ruleset arrive : 0..FLOWS; done : 0..2*LANES; grant : 0..3 do
  rule "cycle"
    inputs_ok(arrive, done, grant)
  ==>
  var
    replay   : boolean;
    commit   : boolean;
    reserve  : -1..LANES-1;
    freed    : -1..LANES-1;
    released : array [Lane] of 0..LANES;
    n1       : Op;
    n2       : Op;
    n3       : Stage3;
    word     : Word;
    l        : Lane;
  begin
    replay := false;
    commit := false;
    reserve := -1;
    freed := -1;
    undefine n3;
    n3.write.valid := false;
    n3.enqueue := false;

    -- S2
    if s2.busy then
      stage2(n3, replay, commit, reserve, freed);
    end;

    -- S1 to S2, cancelling a younger job on replay
    n2 := s1;
    if replay & n2.busy & n2.kind = JOB then
      undefine n2;
      n2.busy := false;
    end;

    -- S0 selection
    undefine n1;
    n1.busy := false;
    if cpls.len > 0 then
      n1 := cpls.item[0];
      for i := 0 to CPL_FIFO - 1 do
        if i + 1 < CPL_FIFO then
          cpls.item[i] := cpls.item[i + 1];
        end;
      end;
      cpls.len := cpls.len - 1;
      undefine cpls.item[CPL_FIFO - 1];
    elsif !replay & taken < held then
      n1.busy := true;
      n1.kind := JOB;
      n1.flow := jobs[(head + taken) % JOB_FIFO].flow;
      n1.last := jobs[(head + taken) % JOB_FIFO].last;
      n1.ticket := jobs[(head + taken) % JOB_FIFO].ticket;
      n1.set := flow_set(n1.flow);
      taken := taken + 1;
    end;

    -- SRAM read, unknown on a write to the row
    if n1.busy then
      for w : Way do
        if n1.kind = JOB | n1.way = w then
          n1.known[w] := !writes(s3.write, n1.set, w);
          if n1.known[w] then
            n1.read[w] := sram[n1.set][w];
          end;
        end;
      end;
    end;

    -- job FIFO pointers
    if commit then
      undefine jobs[head];
      head := (head + 1) % JOB_FIFO;
      held := held - 1;
      taken := taken - 1;
      next_ticket := (next_ticket + 1) % TICKETS;
    end;
    if replay then
      taken := 0;
    end;

    -- lane completion
    for g : Lane do
      released[g] := 0;
    end;
    if done > 0 then
      l := (done - 1) / 2;
      word := engine[l].item[0];
      for i := 0 to ENGINE - 1 do
        if i + 1 < ENGINE then
          engine[l].item[i] := engine[l].item[i + 1];
        end;
      end;
      engine[l].len := engine[l].len - 1;
      undefine engine[l].item[ENGINE - 1];
      undefine cpls.item[cpls.len];
      cpls.item[cpls.len].busy := true;
      cpls.item[cpls.len].set := flow_set(word.flow);
      cpls.item[cpls.len].way := word.way;
      cpls.item[cpls.len].lane := l;
      if word.last | (done - 1) % 2 = 1 then
        cpls.item[cpls.len].kind := RETIRE;
        cpls.item[cpls.len].release := !word.last;
      else
        cpls.item[cpls.len].kind := NEXT;
        cpls.item[cpls.len].release := false;
      end;
      cpls.len := cpls.len + 1;
    end;

    -- grants
    for g : Lane do
      if granted(grant, g) then
        word := queue[g].item[0];
        for i := 0 to QUEUE_DEPTH - 1 do
          if i + 1 < QUEUE_DEPTH then
            queue[g].item[i] := queue[g].item[i + 1];
          end;
        end;
        queue[g].len := queue[g].len - 1;
        undefine queue[g].item[QUEUE_DEPTH - 1];
        if word.last then
          released[g] := released[g] + 1;
        end;
        engine[g].item[engine[g].len] := word;
        engine[g].len := engine[g].len + 1;
      end;
    end;

    -- S3 table and queue writes
    if s3.write.valid then
      sram[s3.write.set][s3.write.way] := s3.write.value;
    end;
    if s3.enqueue then
      assert queue[s3.lane].len < QUEUE_DEPTH "lane queue overflow";
      queue[s3.lane].item[queue[s3.lane].len] := s3.word;
      queue[s3.lane].len := queue[s3.lane].len + 1;
    end;

    -- round-robin pointer
    l := pointer;
    for k := LANES to 1 by -1 do
      if slots[(pointer + k) % LANES] < QUEUE_DEPTH then
        l := (pointer + k) % LANES;
      end;
    end;
    pointer := l;

    -- slot counts
    if freed >= 0 then
      released[freed] := released[freed] + 1;
    end;
    for g : Lane do
      if reserve = g then
        slots[g] := slots[g] + 1 - released[g];
      else
        slots[g] := slots[g] - released[g];
      end;
    end;

    -- pipeline registers
    h2 := h1;
    h1 := s3.write;
    s3 := n3;
    s2 := n2;
    s1 := n1;

    -- Clear history that no operation will compare against, to keep states
    -- that differ only there from counting twice.
    if !s2.busy then
      undefine h2;
      h2.valid := false;
      if !s1.busy then
        undefine h1;
        h1.valid := false;
      end;
    end;

    -- new job
    if arrive > 0 then
      jobs[(head + held) % JOB_FIFO].flow := arrive - 1;
      jobs[(head + held) % JOB_FIFO].last := one_stage(arrive - 1);
      jobs[(head + held) % JOB_FIFO].ticket := (next_ticket + held) % TICKETS;
      held := held + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "table equals the SRAM with the pending S3 write"
  forall s : SetIx do forall w : Way do
    table[s][w] = (writes(s3.write, s, w) ? s3.write.value : sram[s][w])
  end end;

invariant "slot count equals the jobs holding a slot"
  forall l : Lane do slots[l] = slot_users(l) end;

invariant "entry count equals the jobs in flight"
  forall s : SetIx do forall w : Way do
    table[s][w].count = in_flight(s, w)
  end end;

invariant "read pointer within the FIFO"
  taken <= held;

liveness "work drains"
  CHECK_DRAIN = 0 | drained();
