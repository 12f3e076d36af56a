-- ============================================================================
-- jdu_protocol.m  Message model of job order and handle ownership
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------------
const
  FLOWS        : 2;
  LANES        : 2;
  HANDLES      : 3;
  QUEUE_DEPTH  : 1;
  STAGES       : 2;
  JOB_FIFO     : 2;
  CPL_FIFO     : 1;
  RESULT_FIFO  : 1;
  ARRIVALS     : HANDLES + 1;
  LIST         : HANDLES + RESULT_FIFO;

  -- misbehaving lane, stopped lane and drain check, 0 or 1
  BAD_FREE     : 0;
  BAD_WRONG    : 0;
  BAD_REPEAT   : 0;
  LANE_STOP    : 1;
  CHECK_DRAIN  : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  Flow   : 0..FLOWS-1;
  Lane   : 0..LANES-1;
  Way    : 0..1;
  Stage  : 0..STAGES-1;
  Handle : scalarset(HANDLES);
  Phase  : enum { FREE, WAITING, LIVE, RETIRED };

  -- chain table row, with the lane, way and progress the checks need
  Job : record
    phase  : Phase;
    flow   : Flow;
    stages : 1..STAGES;
    way    : Way;
    lane   : Lane;
    issued : 0..STAGES;
    ended  : boolean;
  end;

  Tag : record
    handle : Handle;
    stage  : Stage;
    way    : Way;
  end;

  -- flow entry of the one set, with no lane while idle
  Entry : record
    valid : boolean;
    flow  : Flow;
    count : 0..HANDLES;
    lane  : Lane;
  end;

  LaneCpl : record
    tag  : Tag;
    lane : Lane;
    good : boolean;
    bad  : boolean;
  end;

  SliceOp : record
    retire  : boolean;
    tag     : Tag;
    lane    : Lane;
    release : boolean;
    bad     : boolean;
  end;

  Result : record
    handle : Handle;
    flow   : Flow;
    accept : boolean;
    freed  : boolean;
  end;

  HandleList : record
    len  : 0..LIST;
    item : array [0..LIST-1] of Handle;
  end;

  TagList : record
    len  : 0..HANDLES;
    item : array [0..HANDLES-1] of Tag;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  job         : array [Handle] of Job;
  jobs        : record len : 0..JOB_FIFO; item : array [0..JOB_FIFO-1] of Handle; end;
  entry       : array [Way] of Entry;
  slots       : array [Lane] of 0..QUEUE_DEPTH;
  queue       : array [Lane] of TagList;
  engine      : array [Lane] of TagList;
  arrivals    : record len : 0..ARRIVALS; item : array [0..ARRIVALS-1] of LaneCpl; end;
  cpls        : record len : 0..CPL_FIFO; item : array [0..CPL_FIFO-1] of SliceOp; end;
  results     : record len : 0..RESULT_FIFO; item : array [0..RESULT_FIFO-1] of Result; end;
  reserved    : 0..RESULT_FIFO;
  order       : array [Flow] of HandleList;
  finals      : array [Flow] of HandleList;
  stopped     : array [Lane] of boolean;
  bad_pending : boolean;

-- ----------------------------------------------------------------------------
-- Lists
-- ----------------------------------------------------------------------------
procedure push_handle(var list : HandleList; h : Handle);
begin
  assert list.len < LIST "handle list overflow";
  list.item[list.len] := h;
  list.len := list.len + 1;
end;

procedure remove_handle(var list : HandleList; h : Handle);
var
  found : boolean;
begin
  found := false;
  for i := 0 to LIST - 1 do
    if i < list.len then
      if found then
        list.item[i - 1] := list.item[i];
      elsif list.item[i] = h then
        found := true;
      end;
    end;
  end;
  assert found "handle missing from its list";
  list.len := list.len - 1;
  undefine list.item[list.len];
end;

procedure push_tag(var list : TagList; handle : Handle; stage : Stage; way : Way);
begin
  assert list.len < HANDLES "tag list overflow";
  list.item[list.len].handle := handle;
  list.item[list.len].stage := stage;
  list.item[list.len].way := way;
  list.len := list.len + 1;
end;

procedure pop_tag(var list : TagList);
begin
  for i := 0 to HANDLES - 2 do
    list.item[i] := list.item[i + 1];
  end;
  list.len := list.len - 1;
  undefine list.item[HANDLES - 1];
end;

procedure push_arrival(tag : Tag; lane : Lane; good : boolean; bad : boolean);
begin
  assert arrivals.len < ARRIVALS "completion skid overflow";
  arrivals.item[arrivals.len].tag := tag;
  arrivals.item[arrivals.len].lane := lane;
  arrivals.item[arrivals.len].good := good;
  arrivals.item[arrivals.len].bad := bad;
  arrivals.len := arrivals.len + 1;
end;

procedure pop_arrival();
begin
  for i := 0 to ARRIVALS - 2 do
    arrivals.item[i] := arrivals.item[i + 1];
  end;
  arrivals.len := arrivals.len - 1;
  undefine arrivals.item[ARRIVALS - 1];
end;

procedure pop_result();
begin
  for i := 0 to RESULT_FIFO - 1 do
    if i + 1 < RESULT_FIFO then
      results.item[i] := results.item[i + 1];
    end;
  end;
  results.len := results.len - 1;
  undefine results.item[RESULT_FIFO - 1];
end;

-- ----------------------------------------------------------------------------
-- Flow entries
-- ----------------------------------------------------------------------------
function hit_way(f : Flow) : -1..1;
begin
  for w : Way do
    if entry[w].valid then
      if entry[w].flow = f then
        return w;
      end;
    end;
  end;
  return -1;
end;

function victim_way() : -1..1;
begin
  for w : Way do
    if !entry[w].valid | entry[w].count = 0 then
      return w;
    end;
  end;
  return -1;
end;

-- the head job can commit with lane l as the binding choice
function job_fits(l : Lane) : boolean;
var
  w : -1..1;
begin
  if jobs.len = 0 then
    return false;
  end;
  w := hit_way(job[jobs.item[0]].flow);
  if w >= 0 then
    if entry[w].count > 0 then
      return entry[w].lane = l & slots[l] < QUEUE_DEPTH;
    end;
  elsif victim_way() < 0 then
    return false;
  end;
  return slots[l] < QUEUE_DEPTH;
end;

-- ----------------------------------------------------------------------------
-- Completion pipeline decision
-- ----------------------------------------------------------------------------
function dropped(m : LaneCpl) : boolean;
begin
  return job[m.tag.handle].phase = FREE | m.tag.stage >= job[m.tag.handle].stages;
end;

function chained(m : LaneCpl) : boolean;
begin
  return m.good & m.tag.stage + 1 < job[m.tag.handle].stages;
end;

procedure send_op(retire : boolean);
var
  m : LaneCpl;
begin
  m := arrivals.item[0];
  pop_arrival();
  cpls.item[cpls.len].retire := retire;
  cpls.item[cpls.len].tag := m.tag;
  cpls.item[cpls.len].lane := m.lane;
  cpls.item[cpls.len].release := retire & m.tag.stage + 1 < job[m.tag.handle].stages;
  cpls.item[cpls.len].bad := m.bad;
  cpls.len := cpls.len + 1;
end;

-- ----------------------------------------------------------------------------
-- Ghost counts
-- ----------------------------------------------------------------------------
function slot_holders(l : Lane) : 0..HANDLES;
var
  n : 0..HANDLES;
begin
  n := 0;
  for h : Handle do
    if job[h].phase = LIVE then
      if job[h].lane = l & job[h].issued < job[h].stages then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function live_jobs(w : Way) : 0..HANDLES;
var
  n : 0..HANDLES;
begin
  n := 0;
  for h : Handle do
    if job[h].phase = LIVE then
      if job[h].way = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function drained() : boolean;
begin
  return arrivals.len = 0 & cpls.len = 0 & results.len = 0
       & (forall l : Lane do stopped[l] | (queue[l].len = 0 & engine[l].len = 0) end)
       & (stopped[LANES - 1] | (forall h : Handle do job[h].phase = FREE end));
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for h : Handle do
    undefine job[h];
    job[h].phase := FREE;
  end;
  undefine jobs;
  jobs.len := 0;
  for w : Way do
    undefine entry[w];
    entry[w].valid := false;
  end;
  for l : Lane do
    slots[l] := 0;
    undefine queue[l];
    queue[l].len := 0;
    undefine engine[l];
    engine[l].len := 0;
    stopped[l] := false;
  end;
  undefine arrivals;
  arrivals.len := 0;
  undefine cpls;
  cpls.len := 0;
  undefine results;
  results.len := 0;
  reserved := 0;
  for f : Flow do
    undefine order[f];
    order[f].len := 0;
    undefine finals[f];
    finals[f].len := 0;
  end;
  bad_pending := false;
end;

-- ----------------------------------------------------------------------------
-- Ingress
-- ----------------------------------------------------------------------------
ruleset h : Handle; f : Flow; n : 1..STAGES do
  rule "ingress accepts a job"
    job[h].phase = FREE & jobs.len < JOB_FIFO
  ==>
  begin
    job[h].phase := WAITING;
    job[h].flow := f;
    job[h].stages := n;
    job[h].issued := 0;
    job[h].ended := false;
    jobs.item[jobs.len] := h;
    jobs.len := jobs.len + 1;
    push_handle(order[f], h);
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice job
-- ----------------------------------------------------------------------------
ruleset l : Lane do
  rule "slice commits the head job"
    job_fits(l)
  ==>
  var
    h       : Handle;
    f       : Flow;
    w       : -1..1;
    earlier : boolean;
  begin
    h := jobs.item[0];
    f := job[h].flow;

    -- earlier jobs of the flow still in flight share the lane
    earlier := true;
    for i := 0 to LIST - 1 do
      if i < order[f].len then
        if order[f].item[i] = h then
          earlier := false;
        elsif earlier then
          assert job[order[f].item[i]].phase = LIVE "job overtook an earlier job of its flow";
          assert job[order[f].item[i]].lane = l "flow split over two lanes";
        end;
      end;
    end;

    w := hit_way(f);
    if w < 0 then
      w := victim_way();
      entry[w].valid := true;
      entry[w].flow := f;
      entry[w].count := 0;
    end;
    entry[w].count := entry[w].count + 1;
    entry[w].lane := l;
    slots[l] := slots[l] + 1;
    push_tag(queue[l], h, 0, w);

    for i := 0 to JOB_FIFO - 1 do
      if i + 1 < jobs.len then
        jobs.item[i] := jobs.item[i + 1];
      end;
    end;
    jobs.len := jobs.len - 1;
    undefine jobs.item[jobs.len];

    job[h].phase := LIVE;
    job[h].way := w;
    job[h].lane := l;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lanes
-- ----------------------------------------------------------------------------
ruleset l : Lane do
  rule "lane takes an issue word"
    !stopped[l] & queue[l].len > 0 & engine[l].len < HANDLES
  ==>
  var
    t       : Tag;
    a       : Handle;
    earlier : boolean;
  begin
    t := queue[l].item[0];
    pop_tag(queue[l]);
    assert job[t.handle].phase = LIVE & job[t.handle].issued = t.stage "issue word out of step";

    -- stage k of an earlier job of the flow goes first
    earlier := true;
    for i := 0 to LIST - 1 do
      if i < order[job[t.handle].flow].len then
        a := order[job[t.handle].flow].item[i];
        if a = t.handle then
          earlier := false;
        elsif earlier then
          assert job[a].ended | job[a].stages <= t.stage | job[a].issued > t.stage
            "stage issued ahead of the same stage of an earlier job";
        end;
      end;
    end;

    job[t.handle].issued := t.stage + 1;
    if t.stage + 1 = job[t.handle].stages then
      slots[l] := slots[l] - 1;
    end;
    push_tag(engine[l], t.handle, t.stage, t.way);
  end;

  ruleset good : boolean do
    rule "lane completes a stage"
      !stopped[l] & engine[l].len > 0 & arrivals.len < ARRIVALS
    ==>
    var
      t : Tag;
    begin
      t := engine[l].item[0];
      pop_tag(engine[l]);
      assert job[t.handle].phase = LIVE "completion for a job not in flight";
      if !good | t.stage + 1 = job[t.handle].stages then
        job[t.handle].ended := true;
        push_handle(finals[job[t.handle].flow], t.handle);
      end;
      push_arrival(t, l, good, false);
    end;
  end;
end;

rule "last lane stops for good"
  LANE_STOP = 1 & !stopped[LANES - 1]
==>
begin
  stopped[LANES - 1] := true;
end;

-- Work held only by the stopped lane is a legal rest, so it must not read as
-- a deadlock.
rule "rest behind the stopped lane"
  stopped[LANES - 1] & drained()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Completion pipeline of the slice
-- ----------------------------------------------------------------------------
rule "pipeline drops a completion"
  arrivals.len > 0 & dropped(arrivals.item[0])
==>
begin
  assert arrivals.item[0].bad "completion from a good lane dropped";
  pop_arrival();
  bad_pending := false;
end;

rule "pipeline sends NEXT"
  arrivals.len > 0 & !dropped(arrivals.item[0]) & chained(arrivals.item[0])
  & cpls.len < CPL_FIFO
==>
begin
  send_op(false);
end;

rule "pipeline sends RETIRE"
  arrivals.len > 0 & !dropped(arrivals.item[0]) & !chained(arrivals.item[0])
  & cpls.len < CPL_FIFO & results.len + reserved < RESULT_FIFO
==>
begin
  send_op(true);
  reserved := reserved + 1;
end;

-- ----------------------------------------------------------------------------
-- Slice completion
-- ----------------------------------------------------------------------------
rule "slice serves a completion"
  cpls.len > 0
==>
var
  op : SliceOp;
  h  : Handle;
  ok : boolean;
begin
  op := cpls.item[0];
  for i := 0 to CPL_FIFO - 1 do
    if i + 1 < CPL_FIFO then
      cpls.item[i] := cpls.item[i + 1];
    end;
  end;
  cpls.len := cpls.len - 1;
  undefine cpls.item[CPL_FIFO - 1];
  h := op.tag.handle;

  ok := false;
  if entry[op.tag.way].valid then
    if entry[op.tag.way].count > 0 then
      ok := entry[op.tag.way].lane = op.lane;
    end;
  end;

  -- reject
  if !ok then
    assert op.bad "slice rejected a good completion";
    if op.retire then
      results.item[results.len].handle := h;
      results.item[results.len].accept := false;
      results.len := results.len + 1;
      reserved := reserved - 1;
    end;
    bad_pending := false;
    return;
  end;
  assert !op.bad "completion from a misbehaving lane changed the flow state";

  -- NEXT
  if !op.retire then
    assert queue[op.lane].len < QUEUE_DEPTH "chained stage found no queue space";
    push_tag(queue[op.lane], h, op.tag.stage + 1, op.tag.way);
    return;
  end;

  -- RETIRE
  entry[op.tag.way].count := entry[op.tag.way].count - 1;
  if entry[op.tag.way].count = 0 then
    undefine entry[op.tag.way].lane;
  end;
  if op.release then
    slots[op.lane] := slots[op.lane] - 1;
  end;
  results.item[results.len].handle := h;
  results.item[results.len].flow := job[h].flow;
  results.item[results.len].accept := true;
  results.item[results.len].freed := false;
  results.len := results.len + 1;
  reserved := reserved - 1;
  job[h].phase := RETIRED;
  remove_handle(order[job[h].flow], h);
end;

-- ----------------------------------------------------------------------------
-- Retire results and host
-- ----------------------------------------------------------------------------
ruleset i : 0..RESULT_FIFO-1 do
  rule "top frees the handle of an accepted retire"
    i < results.len & results.item[i].accept & !results.item[i].freed
    & (forall j : 0..RESULT_FIFO-1 do
         j >= i | !results.item[j].accept | results.item[j].freed
       end)
  ==>
  var
    h : Handle;
  begin
    h := results.item[i].handle;
    assert job[h].phase = RETIRED "handle freed twice";
    undefine job[h];
    job[h].phase := FREE;
    results.item[i].freed := true;
  end;
end;

rule "top drops a reject result"
  results.len > 0 & !results.item[0].accept
==>
begin
  pop_result();
end;

rule "host takes a completion"
  results.len > 0 & results.item[0].accept & results.item[0].freed
==>
var
  f : Flow;
begin
  f := results.item[0].flow;
  assert finals[f].len > 0 "host completion with no final completion";
  assert finals[f].item[0] = results.item[0].handle "host completions out of flow order";
  remove_handle(finals[f], results.item[0].handle);
  pop_result();
end;

-- ----------------------------------------------------------------------------
-- Misbehaving lane
-- ----------------------------------------------------------------------------
ruleset h : Handle; l : Lane; k : Stage; w : Way; good : boolean do
  rule "bad lane: completion on a free handle"
    BAD_FREE = 1 & !bad_pending & job[h].phase = FREE & arrivals.len < ARRIVALS
  ==>
  var
    t : Tag;
  begin
    t.handle := h;
    t.stage := k;
    t.way := w;
    push_arrival(t, l, good, true);
    bad_pending := true;
  end;
end;

ruleset l : Lane; other : Lane; i : 0..HANDLES-1; good : boolean do
  rule "bad lane: tag outstanding on another lane"
    BAD_WRONG = 1 & !bad_pending & l != other & i < engine[other].len
    & arrivals.len < ARRIVALS
  ==>
  begin
    push_arrival(engine[other].item[i], l, good, true);
    bad_pending := true;
  end;
end;

ruleset h : Handle; good : boolean do
  rule "bad lane: final completion sent twice"
    BAD_REPEAT = 1 & !bad_pending & (job[h].phase = LIVE | job[h].phase = RETIRED)
    & arrivals.len < ARRIVALS & job[h].ended
  ==>
  var
    t : Tag;
  begin
    t.handle := h;
    t.stage := job[h].issued - 1;
    t.way := job[h].way;
    push_arrival(t, job[h].lane, good, true);
    bad_pending := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "slot count equals the jobs holding a slot"
  forall l : Lane do slots[l] = slot_holders(l) end;

invariant "queue words within the slots"
  forall l : Lane do queue[l].len <= slots[l] end;

invariant "entry count equals the jobs in flight"
  forall w : Way do
    entry[w].valid ? entry[w].count = live_jobs(w) : live_jobs(w) = 0
  end;

liveness "work drains"
  CHECK_DRAIN = 0 | drained();
