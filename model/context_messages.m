-- SIZES
const
  LANES: 2;
  SLOTS: 2;
  WAYS: 4;            -- one entry each, shared by every flow
  FLOWS: 3;
  VALUES: 2;          -- context counter wraps here
  BUFFER: 2;          -- segments held by a lane
  CREDITS: 2;
  REQUESTS: 2;        -- restores on their way to the table
  COUNT_MAX: 7;

type
  Flow: scalarset(FLOWS);
  Lane: scalarset(LANES);
  Slot: scalarset(SLOTS);
  Way: 0..WAYS-1;
  Value: 0..VALUES-1;
  Count: 0..COUNT_MAX;

  Context: record
    flow: Flow;
    value: Value;
  end;

  DirectorySlot: record
    used: boolean;
    flow: Flow;
    known: boolean;   -- disp_rsp has arrived
    way: Way;
    placed: boolean;
    count: Count;
  end;

  Segment: record
    slot: Slot;
    load: boolean;
    flow: Flow;       -- not carried by in_, checks only
  end;

  CacheSlot: record
    context: Context;
    way: Way;
    placed: boolean;
    fresh: boolean;
    waiting: boolean; -- ctx_load expected
  end;

  Save: record
    slot: Slot;
    way: Way;
    placed: boolean;
    context: Context;
  end;

  Request: record
    flow: Flow;
    lane: Lane;
    slot: Slot;
    start: boolean;
    release: boolean;
    releaseFlow: Flow;
    releaseWay: Way;
  end;

  Entry: record
    valid: boolean;
    tag: Flow;
    value: Value;
    reserved: boolean;
    owner: Flow;      -- checks only
    stale: boolean;   -- checks only, holds a context of a stream that has ended
  end;

-- STATE
var
  ways: 1..WAYS;                     -- fixed at start
  slotUsable: array[Slot] of boolean; -- fixed at start
  starts: boolean;                   -- fixed at start, segments may carry seg_start
  west: record valid: boolean; flow: Flow; start: boolean; end;
  directory: array[Lane] of array[Slot] of DirectorySlot;
  requests: array[0..REQUESTS-1] of Request;
  requestCount: 0..REQUESTS;

  buffers: array[Lane] of array[0..BUFFER-1] of Segment;
  fill: array[Lane] of 0..BUFFER;
  cache: array[Lane] of array[Slot] of CacheSlot;
  credits: array[Lane] of 0..CREDITS;

  saves: array[Lane] of array[0..CREDITS-1] of Save;
  saveCount: array[Lane] of 0..CREDITS;
  table: array[Way] of Entry;
  pointer: Way;

  -- checks only
  current: array[Flow] of Value;  -- latest context value of the flow
  stored: array[Flow] of boolean; -- the table holds that value

-- HELPERS
function resident(f: Flow): boolean;
begin
  for l: Lane do
    for s: Slot do
      if directory[l][s].used then
        if directory[l][s].flow = f then return true; end;
      end;
    end;
  end;
  return false;
end;

function residentSlots(f: Flow): 0..LANES*SLOTS;
var n: 0..LANES*SLOTS;
begin
  n := 0;
  for l: Lane do
    for s: Slot do
      if directory[l][s].used then
        if directory[l][s].flow = f then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function savesInFlight(f: Flow): 0..LANES*CREDITS;
var n: 0..LANES*CREDITS;
begin
  n := 0;
  for l: Lane do
    for i := 0 to CREDITS-1 do
      if i < saveCount[l] then
        if saves[l][i].context.flow = f then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function segmentsHeld(l: Lane; s: Slot): 0..BUFFER+CREDITS;
var n: 0..BUFFER+CREDITS;
begin
  n := 0;
  for i := 0 to BUFFER-1 do
    if i < fill[l] then
      if buffers[l][i].slot = s then n := n + 1; end;
    end;
  end;
  for i := 0 to CREDITS-1 do
    if i < saveCount[l] then
      if saves[l][i].slot = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function hasFree(l: Lane): boolean;
begin
  return exists s: Slot do slotUsable[s] & !directory[l][s].used end;
end;

function idle(l: Lane; s: Slot): boolean;
begin
  return directory[l][s].used & directory[l][s].count = 0;
end;

function quiescent(): boolean;
begin
  return !west.valid & requestCount = 0
    & forall l: Lane do fill[l] = 0 & saveCount[l] = 0 end;
end;

procedure clearSlot(l: Lane; s: Slot);
begin
  directory[l][s].used := false;
  undefine directory[l][s].flow;
  directory[l][s].known := false;
  undefine directory[l][s].way;
  undefine directory[l][s].placed;
  directory[l][s].count := 0;

  -- The lane keeps the old context, but nothing may read it before the next
  -- ctx_load, so it is dropped here and any read of it fails the check.
  undefine cache[l][s].context;
  undefine cache[l][s].way;
  undefine cache[l][s].placed;
  cache[l][s].fresh := false;
end;

-- SEND A FIRST BEAT
procedure sendSegment(l: Lane; s: Slot; f: Flow; load: boolean);
begin
  assert fill[l] < BUFFER "segment sent to a full lane";
  if load then
    assert !cache[l][s].waiting "second restore into a slot";
    cache[l][s].waiting := true;
  end;
  buffers[l][fill[l]].slot := s;
  buffers[l][fill[l]].load := load;
  buffers[l][fill[l]].flow := f;
  fill[l] := fill[l] + 1;
  assert directory[l][s].count < COUNT_MAX "segment count overflow";
  directory[l][s].count := directory[l][s].count + 1;
  west.valid := false;
  undefine west.flow;
  undefine west.start;
end;

procedure sendRestore(f: Flow; l: Lane; s: Slot; start: boolean);
begin
  requests[requestCount].flow := f;
  requests[requestCount].lane := l;
  requests[requestCount].slot := s;
  requests[requestCount].start := start;
  requests[requestCount].release := false;
  requestCount := requestCount + 1;
  cover "two restores in flight" requestCount = REQUESTS;

  directory[l][s].used := true;
  directory[l][s].flow := f;
  directory[l][s].known := false;
  undefine directory[l][s].way;
  undefine directory[l][s].placed;
  directory[l][s].count := 0;
  sendSegment(l, s, f, true);

  -- The old stream ends here, so any context of it in the table is stale.
  -- Entries that another flow holds are skipped, because that flow's save
  -- overwrites them before anything reads them.
  if start then
    for w: Way do
      if table[w].valid & table[w].tag = f then
        if !table[w].reserved | table[w].owner = f then table[w].stale := true; end;
      end;
    end;
    current[f] := 0;
    stored[f] := false;
  end;
end;

procedure addRelease(f: Flow; w: Way);
begin
  requests[requestCount-1].release := true;
  requests[requestCount-1].releaseFlow := f;
  requests[requestCount-1].releaseWay := w;
end;

-- START
-- Every run covers one or two slots per lane and one, two or four ways. Three
-- flows never use a fourth way, and only one or two ways can evict a flow or
-- leave one unplaced. Segments with seg_start come only with one slot, because
-- with two slots they take the run past five minutes.
ruleset wayChoice: 0..2; slotCount: 1..SLOTS do
  startstate
  var n: 0..SLOTS;
  begin
    ways := (wayChoice = 2 ? WAYS : wayChoice + 1);
    starts := slotCount = 1;
    n := 0;
    for s: Slot do
      slotUsable[s] := n < slotCount;
      n := n + 1;
    end;
    west.valid := false;
    undefine west.flow;
    undefine west.start;
    requestCount := 0;
    undefine requests;
    pointer := 0;
    for l: Lane do
      fill[l] := 0;
      undefine buffers[l];
      credits[l] := CREDITS;
      saveCount[l] := 0;
      undefine saves[l];
      for s: Slot do
        clearSlot(l, s);
        cache[l][s].waiting := false;
      end;
    end;
    for w: Way do
      table[w].valid := false;
      undefine table[w].tag;
      undefine table[w].value;
      table[w].reserved := false;
      undefine table[w].owner;
      table[w].stale := false;
    end;
    for f: Flow do
      undefine current[f];
      stored[f] := false;
    end;
  end;
end;

-- INGRESS
ruleset f: Flow; start: boolean do
  rule "segment arrives"
    !west.valid & (starts | !start)
  ==>
  begin
    west.valid := true;
    west.flow := f;
    west.start := start;
  end;
end;

-- DISPATCHER
ruleset l: Lane; s: Slot do
  rule "send to resident slot"
    west.valid & !west.start & directory[l][s].used & directory[l][s].flow = west.flow
    & fill[l] < BUFFER
  ==>
  begin
    sendSegment(l, s, west.flow, false);
  end;
end;

-- The hysteresis rule is replaced by a free choice, so any idle flow may move
-- to any free slot of another lane.
ruleset l: Lane; s: Slot; m: Lane; t: Slot do
  rule "migrate idle flow"
    west.valid & !west.start & directory[l][s].used & directory[l][s].flow = west.flow
    & directory[l][s].count = 0 & m != l & slotUsable[t] & !directory[m][t].used
    & fill[m] < BUFFER & requestCount < REQUESTS
  ==>
  var f: Flow; way: Way; placed: boolean;
  begin
    assert directory[l][s].known "idle slot without disp_rsp";
    f := west.flow;
    placed := directory[l][s].placed;
    if placed then way := directory[l][s].way; end;
    cover "migrate placed flow" placed;
    cover "migrate unplaced flow" !placed;
    clearSlot(l, s);
    sendRestore(f, m, t, false);
    if placed then addRelease(f, way); end;
  end;
end;

-- A start for a busy flow waits. An idle flow is restored with start into its
-- own slot or into a free slot of another lane, placed or not.
ruleset l: Lane; s: Slot; m: Lane; t: Slot do
  rule "start idle flow"
    west.valid & west.start & directory[l][s].used & directory[l][s].flow = west.flow
    & directory[l][s].count = 0
    & ((m = l & t = s) | (m != l & slotUsable[t] & !directory[m][t].used))
    & fill[m] < BUFFER & requestCount < REQUESTS
  ==>
  var f: Flow; way: Way; placed: boolean;
  begin
    assert directory[l][s].known "idle slot without disp_rsp";
    f := west.flow;
    placed := directory[l][s].placed;
    if placed then way := directory[l][s].way; end;
    cover "start in its own slot" m = l;
    cover "start moves to another lane" m != l;
    clearSlot(l, s);
    sendRestore(f, m, t, true);
    if placed then addRelease(f, way); end;
  end;
end;

-- Any lane with a free or idle slot may take a new flow, and any idle slot
-- may be the victim, which covers the least-loaded and rotating choices.
ruleset m: Lane; s: Slot do
  rule "restore new flow"
    west.valid & !resident(west.flow) & slotUsable[s] & fill[m] < BUFFER & requestCount < REQUESTS
    & (hasFree(m) -> !directory[m][s].used)
    & (!hasFree(m) -> idle(m, s))
  ==>
  var used: boolean; placed: boolean; victim: Flow; way: Way;
  begin
    used := directory[m][s].used;
    placed := false;
    if used then
      assert directory[m][s].known "victim without disp_rsp";
      placed := directory[m][s].placed;
      victim := directory[m][s].flow;
      if placed then way := directory[m][s].way; end;
      cover "victim placed" placed;
      cover "victim unplaced" !placed;
      clearSlot(m, s);
    end;
    sendRestore(west.flow, m, s, west.start);
    if placed then addRelease(victim, way); end;
  end;
end;

-- FLOW TABLE
-- ctx_load, disp_rsp, disp_done and the save credit are taken in by their
-- receivers in the step that sends them. Nothing reads a slot's way before its
-- disp_rsp or a slot's context before its ctx_load, and a done can only turn a
-- busy slot idle earlier, so this removes no behaviour that matters.
rule "serve restore"
  requestCount > 0
==>
var
  r: Request;
  chosen: Way;
  found: boolean;
  hit: boolean;
  w: Way;
  first: boolean;
  loaded: Value;
  loadedStale: boolean;
begin
  r := requests[0];
  for i := 0 to REQUESTS-1 do
    if i > 0 then requests[i-1] := requests[i]; end;
  end;
  undefine requests[REQUESTS-1];
  requestCount := requestCount - 1;
  assert savesInFlight(r.flow) = 0 "restore reads the table before a save of the flow";

  -- release first
  if r.release then
    assert table[r.releaseWay].reserved & table[r.releaseWay].owner = r.releaseFlow
      "release of an entry the flow does not hold";
    table[r.releaseWay].reserved := false;
    undefine table[r.releaseWay].owner;
  end;

  -- lookup
  found := false;
  hit := false;
  undefine chosen;
  for v: Way do
    if v < ways & !found & table[v].valid & !table[v].reserved then
      if table[v].tag = r.flow then
        found := true;
        hit := true;
        chosen := v;
      end;
    end;
  end;
  for v: Way do
    if v < ways & !found & !table[v].valid & !table[v].reserved then
      found := true;
      chosen := v;
    end;
  end;
  w := pointer;
  for i := 0 to WAYS-1 do
    if i < ways & !found & !table[w].reserved then
      found := true;
      chosen := w;
      cover "evict" true;
      stored[table[w].tag] := false;
      pointer := (w + 1) % ways;
    end;
    w := (w + 1) % ways;
  end;

  cover "flow misses on its own old tag in a reserved entry"
    !hit & exists v: Way do
      v < ways & table[v].valid & table[v].tag = r.flow & table[v].reserved
    end;

  -- data
  if hit & !r.start then
    loaded := table[chosen].value;
    loadedStale := table[chosen].stale;
  else
    loaded := 0;
    loadedStale := false;
  end;
  if r.start then
    cover "start hit" hit;
    cover "start miss" found & !hit;
    cover "start unplaced" !found;
  elsif hit then
    assert stored[r.flow] & table[chosen].value = current[r.flow] & !table[chosen].stale
      "restore returns a context other than the last save";
    cover "hit" true;
  else
    assert !stored[r.flow] "restore misses a stored context";
    cover "unplaced" !found;
  end;
  if r.release then
    cover "migrated flow hits its released entry" hit & r.releaseFlow = r.flow;
    cover "new flow takes the victim's released entry" found & chosen = r.releaseWay & r.releaseFlow != r.flow;
  end;

  if found then
    assert !table[chosen].reserved "entry reserved twice";
    table[chosen].reserved := true;
    table[chosen].owner := r.flow;
    table[chosen].stale := false;
  end;

  -- ctx_load
  alias slot: cache[r.lane][r.slot] do
    assert slot.waiting "unexpected ctx_load";
    first := true;
    for i := 0 to BUFFER-1 do
      if i < fill[r.lane] then
        if first & buffers[r.lane][i].slot = r.slot then
          assert buffers[r.lane][i].load "ctx_load overtakes a segment of the slot";
          first := false;
        end;
      end;
    end;
    slot.context.flow := r.flow;
    slot.context.value := loaded;
    slot.placed := found;
    if found then slot.way := chosen; else undefine slot.way; end;
    slot.fresh := !hit & !r.start;
    slot.waiting := false;

    if r.start then
      assert slot.context.value = 0 & !loadedStale & !slot.fresh
        "start restore returns the old stream's context";
    end;
  end;

  -- disp_rsp
  alias entry: directory[r.lane][r.slot] do
    assert entry.used & entry.flow = r.flow & !entry.known "unexpected disp_rsp";
    entry.known := true;
    entry.placed := found;
    if found then entry.way := chosen; end;
  end;
end;

-- Restores have priority, so a save is served only when none is waiting.
ruleset l: Lane do
  rule "serve save"
    requestCount = 0 & saveCount[l] > 0
  ==>
  var save: Save;
  begin
    save := saves[l][0];
    for i := 0 to CREDITS-1 do
      if i > 0 then saves[l][i-1] := saves[l][i]; end;
    end;
    undefine saves[l][CREDITS-1];
    saveCount[l] := saveCount[l] - 1;

    if save.placed then
      assert table[save.way].reserved & table[save.way].owner = save.context.flow
        "save into an entry the flow does not hold";
      table[save.way].valid := true;
      table[save.way].tag := save.context.flow;
      table[save.way].value := save.context.value;
      table[save.way].stale := false;
      stored[save.context.flow] := true;
    else
      stored[save.context.flow] := false;
      cover "save dropped" true;
    end;

    -- credit and disp_done
    assert credits[l] < CREDITS "unexpected save credit";
    credits[l] := credits[l] + 1;
    alias entry: directory[l][save.slot] do
      assert entry.used & entry.flow = save.context.flow & entry.count > 0 "unexpected disp_done";
      entry.count := entry.count - 1;
    end;
  end;
end;

-- LANES
-- A segment runs to its end in one step and leaves its save in the flow
-- partition's queue, which the credit guarantees has room.
ruleset l: Lane do
  rule "segment ends"
    fill[l] > 0 & !cache[l][buffers[l][0].slot].waiting & credits[l] > 0
  ==>
  var segment: Segment; f: Flow; value: Value;
  begin
    segment := buffers[l][0];
    f := segment.flow;
    alias slot: cache[l][segment.slot] do
      assert !isundefined(slot.context.flow) "lane runs a segment on a slot with no context";
      assert slot.context.flow = f "lane runs a segment on another flow's context";
      if slot.fresh then
        cover "lost context reported" !isundefined(current[f]);
        value := 1 % VALUES;
      else
        assert slot.context.value = current[f] "lane runs a segment on a stale context";
        value := (slot.context.value + 1) % VALUES;
      end;
      slot.context.value := value;
      slot.fresh := false;
      current[f] := value;

      saves[l][saveCount[l]].slot := segment.slot;
      saves[l][saveCount[l]].placed := slot.placed;
      if slot.placed then
        saves[l][saveCount[l]].way := slot.way;
      else
        undefine saves[l][saveCount[l]].way;
      end;
      saves[l][saveCount[l]].context := slot.context;
    end;
    saveCount[l] := saveCount[l] + 1;
    credits[l] := credits[l] - 1;

    for i := 0 to BUFFER-1 do
      if i > 0 then buffers[l][i-1] := buffers[l][i]; end;
    end;
    undefine buffers[l][BUFFER-1];
    fill[l] := fill[l] - 1;
  end;
end;

-- OWNERSHIP
invariant "flow resident in at most one slot"
  forall f: Flow do residentSlots(f) <= 1 end;

invariant "reserved entry held by a resident flow"
  forall w: Way do
    table[w].reserved ->
      (exists l: Lane do exists s: Slot do
         directory[l][s].used & directory[l][s].flow = table[w].owner
         & (directory[l][s].known -> (directory[l][s].placed & directory[l][s].way = w))
       end end
       | exists i: 0..REQUESTS-1 do
           i < requestCount & requests[i].release
           & requests[i].releaseWay = w & requests[i].releaseFlow = table[w].owner
         end)
  end;

invariant "placed resident flow holds its entry"
  forall l: Lane do forall s: Slot do
    (directory[l][s].used & directory[l][s].known & directory[l][s].placed) ->
      (table[directory[l][s].way].reserved & table[directory[l][s].way].owner = directory[l][s].flow)
  end end;

invariant "lane and directory agree on the entry"
  forall l: Lane do forall s: Slot do
    (directory[l][s].used & directory[l][s].known & !cache[l][s].waiting) ->
      (cache[l][s].placed = directory[l][s].placed
       & (directory[l][s].placed -> cache[l][s].way = directory[l][s].way))
  end end;

-- BOOKKEEPING
invariant "segment count matches the segments held"
  forall l: Lane do forall s: Slot do
    directory[l][s].count = segmentsHeld(l, s)
  end end;

invariant "credits match the save queue"
  forall l: Lane do credits[l] + saveCount[l] = CREDITS end;

-- PROGRESS
liveness "every segment completes" quiescent();
