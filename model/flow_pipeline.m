-- SIZES
const
  LANES: 2;
  WAYS: 4;            -- one entry each, shared by every flow
  FLOWS: 3;
  VALUES: 2;          -- context counter wraps here
  CREDITS: 2;         -- save credits of a lane, and its save queue depth

type
  Flow: scalarset(FLOWS);
  Lane: scalarset(LANES);
  Way: 0..WAYS-1;
  Value: 0..VALUES-1;
  Access: enum { NONE, RESTORE, SAVE };

  Request: record
    valid: boolean;
    flow: Flow;
    lane: Lane;
    start: boolean;     -- disp_req_start
    release: boolean;
    releaseFlow: Flow;
    releaseWay: Way;
  end;

  Save: record
    flow: Flow;       -- the tag in the saved context
    value: Value;
    way: Way;
    placed: boolean;
  end;

  Entry: record
    valid: boolean;
    tag: Flow;
    value: Value;
  end;

  -- dispatcher and lane view of a flow
  FlowState: record
    resident: boolean;
    lane: Lane;
    known: boolean;     -- disp_rsp and ctx_load have arrived
    way: Way;
    placed: boolean;
    unsaved: boolean;   -- restored segment not yet saved
    outstanding: 0..CREDITS;
  end;

-- STATE
var
  ways: 1..WAYS;      -- fixed at start

  -- pins, driven during the current cycle
  port: Request;
  portSave: array[Lane] of record valid: boolean; save: Save; end;

  -- E2: input register and save queues
  input: Request;
  queue: array[Lane] of array[0..CREDITS-1] of Save;
  queueCount: array[Lane] of 0..CREDITS;
  turn: Lane;         -- round-robin priority among the save queues

  -- E3: table access, SRAM read data valid
  access: Access;
  accessRequest: Request;
  accessView: array[Way] of boolean;  -- reserved bits taken in E2
  accessSave: record lane: Lane; flow: Flow; end;

  -- table
  table: array[Way] of Entry;
  reserved: array[Way] of boolean;
  pointer: Way;

  -- environment
  flows: array[Flow] of FlowState;
  credits: array[Lane] of 0..CREDITS;

  -- checks only
  owner: array[Way] of Flow;
  current: array[Flow] of Value;
  stored: array[Flow] of boolean;
  stale: array[Way] of boolean;     -- holds a context of a stream that has ended

-- HELPERS
function idle(f: Flow): boolean;
begin
  return flows[f].resident & flows[f].known & !flows[f].unsaved & flows[f].outstanding = 0;
end;

function queuedSaves(f: Flow): 0..LANES*CREDITS;
var n: 0..LANES*CREDITS;
begin
  n := 0;
  for l: Lane do
    for i := 0 to CREDITS-1 do
      if i < queueCount[l] then
        if queue[l][i].flow = f then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function drained(): boolean;
begin
  return !port.valid & !input.valid & access = NONE
    & forall l: Lane do !portSave[l].valid & queueCount[l] = 0 end
    & forall f: Flow do flows[f].outstanding = 0 & (flows[f].resident -> flows[f].known) end;
end;

procedure clearRequest(var r: Request);
begin
  r.valid := false;
  undefine r.flow;
  undefine r.lane;
  undefine r.start;
  undefine r.release;
  undefine r.releaseFlow;
  undefine r.releaseWay;
end;

procedure leave(f: Flow);
begin
  flows[f].resident := false;
  undefine flows[f].lane;
  flows[f].known := false;
  undefine flows[f].way;
  undefine flows[f].placed;
  flows[f].unsaved := false;
  flows[f].outstanding := 0;
end;

procedure presentRestore(f: Flow; l: Lane; start: boolean);
begin
  port.valid := true;
  port.flow := f;
  port.lane := l;
  port.start := start;
  port.release := false;
  -- The old stream ends here, so any context of it in the table is stale.
  -- Entries that another flow holds are skipped, because that flow's save
  -- overwrites them before anything reads them.
  if start then
    for w: Way do
      if table[w].valid & table[w].tag = f then
        if !reserved[w] | owner[w] = f then stale[w] := true; end;
      end;
    end;
    stored[f] := false;
  end;
  flows[f].resident := true;
  flows[f].lane := l;
  flows[f].known := false;
  undefine flows[f].way;
  undefine flows[f].placed;
  flows[f].unsaved := true;
end;

procedure presentRelease(f: Flow; w: Way);
begin
  port.release := true;
  port.releaseFlow := f;
  port.releaseWay := w;
end;

-- START
-- Three flows never use a fourth way, and only one or two ways can evict a
-- flow or leave one unplaced.
ruleset wayChoice: 0..2 do
  startstate
  begin
    ways := (wayChoice = 2 ? WAYS : wayChoice + 1);
    clearRequest(port);
    clearRequest(input);
    clearRequest(accessRequest);
    access := NONE;
    undefine accessView;
    undefine accessSave;
    undefine turn;
    pointer := 0;
    for l: Lane do
      portSave[l].valid := false;
      undefine portSave[l].save;
      undefine queue[l];
      queueCount[l] := 0;
      credits[l] := CREDITS;
    end;
    for w: Way do
      table[w].valid := false;
      undefine table[w].tag;
      undefine table[w].value;
      stale[w] := false;
      reserved[w] := false;
      undefine owner[w];
    end;
    for f: Flow do
      leave(f);
      undefine current[f];
      stored[f] := false;
    end;
  end;
end;

-- DISPATCHER
-- The dispatcher may send one restore a cycle, for any flow that the
-- protocol lets it restore, and may pick any idle flow as the victim. A
-- restore with start may be sent for a flow that is not resident, or for an
-- idle flow into its own lane or the other one, placed or not.
ruleset f: Flow; l: Lane; start: boolean do
  rule "restore new flow"
    !port.valid & !flows[f].resident
  ==>
  begin
    presentRestore(f, l, start);
  end;
end;

ruleset f: Flow; l: Lane; v: Flow; start: boolean do
  rule "restore new flow over a victim"
    !port.valid & !flows[f].resident & idle(v)
  ==>
  var placed: boolean; way: Way;
  begin
    placed := flows[v].placed;
    if placed then way := flows[v].way; end;
    leave(v);
    presentRestore(f, l, start);
    if placed then presentRelease(v, way); end;
  end;
end;

ruleset f: Flow; l: Lane do
  rule "migrate idle flow"
    !port.valid & idle(f) & l != flows[f].lane
  ==>
  var placed: boolean; way: Way;
  begin
    placed := flows[f].placed;
    if placed then way := flows[f].way; end;
    presentRestore(f, l, false);
    if placed then presentRelease(f, way); end;
  end;
end;

-- A start for a busy flow waits, so only an idle flow gets one.
ruleset f: Flow; l: Lane do
  rule "start idle flow"
    !port.valid & idle(f)
  ==>
  var placed: boolean; way: Way;
  begin
    placed := flows[f].placed;
    if placed then way := flows[f].way; end;
    cover "start in its own lane" l = flows[f].lane;
    cover "start moves an unplaced flow" l != flows[f].lane & !placed;
    presentRestore(f, l, true);
    if placed then presentRelease(f, way); end;
  end;
end;

-- LANES
-- Every save is the end of a segment, and a resident flow may get another
-- segment at any time, so a loaded flow may save whenever it has a credit.
ruleset l: Lane; f: Flow do
  rule "lane saves"
    !portSave[l].valid & credits[l] > 0
    & flows[f].resident & flows[f].known & flows[f].lane = l
  ==>
  begin
    assert flows[f].outstanding < CREDITS "more saves than credits";
    portSave[l].valid := true;
    portSave[l].save.flow := f;
    portSave[l].save.value := (current[f] + 1) % VALUES;
    portSave[l].save.placed := flows[f].placed;
    if flows[f].placed then
      portSave[l].save.way := flows[f].way;
    else
      undefine portSave[l].save.way;
    end;
    current[f] := (current[f] + 1) % VALUES;
    credits[l] := credits[l] - 1;
    flows[f].unsaved := false;
    flows[f].outstanding := flows[f].outstanding + 1;
  end;
end;

-- CLOCK
-- What leaves E3 at this edge sits in the E4 output registers during the next
-- cycle, so the dispatcher and the lanes may act on it from then on. That is
-- earlier than the registered inputs of the real receivers allow.
rule "clock"
  true
==>
var
  r: Request;
  chosen: Way;
  found: boolean;
  hit: boolean;
  w: Way;
  view: array[Way] of boolean;
  snapshot: array[Way] of boolean;
  served: boolean;
  next: Lane;
  save: Save;
  loaded: Value;
  loadedStale: boolean;
begin
  -- E3: restore decision
  if access = RESTORE then
    r := accessRequest;
    view := accessView;

    -- release first
    if r.release then
      assert reserved[r.releaseWay] & owner[r.releaseWay] = r.releaseFlow
        "release of an entry the flow does not hold";
      view[r.releaseWay] := false;
    end;

    -- lookup
    found := false;
    hit := false;
    undefine chosen;
    for v: Way do
      if v < ways & !found & table[v].valid & !view[v] then
        if table[v].tag = r.flow then
          found := true;
          hit := true;
          chosen := v;
        end;
      end;
    end;
    for v: Way do
      if v < ways & !found & !table[v].valid & !view[v] then
        found := true;
        chosen := v;
      end;
    end;
    w := pointer;
    for i := 0 to WAYS-1 do
      if i < ways & !found & !view[w] then
        found := true;
        chosen := w;
        cover "evict" true;
        stored[table[w].tag] := false;
        pointer := (w + 1) % ways;
      end;
      w := (w + 1) % ways;
    end;

    cover "flow misses on its own old tag in a reserved entry"
      !hit & exists v: Way do v < ways & table[v].valid & table[v].tag = r.flow & view[v] end;

    -- ctx_load data
    if hit & !r.start then
      loaded := table[chosen].value;
      loadedStale := stale[chosen];
    else
      loaded := 0;
      loadedStale := false;
    end;

    -- checks
    if r.start then
      assert loaded = 0 & !loadedStale
        "start restore returns the old stream's context";
      cover "start hit" hit;
      cover "start miss" found & !hit;
      cover "start unplaced" !found;
    elsif hit then
      assert stored[r.flow] & table[chosen].value = current[r.flow]
        & !stale[chosen]
        "restore returns a context other than the last save";
      cover "hit" true;
    else
      assert !stored[r.flow] "restore misses a stored context";
      cover "unplaced" !found;
      if !isundefined(current[r.flow]) then
        cover "lost context reported" true;
      end;
    end;
    current[r.flow] := loaded;
  end;

  -- E2: table access and reserved bits
  served := false;
  if input.valid then
    assert queuedSaves(input.flow) = 0
      & forall l: Lane do portSave[l].valid -> portSave[l].save.flow != input.flow end
      "restore reads the table before a save of the flow";
    for v: Way do
      snapshot[v] := reserved[v];
    end;

    -- The bits change at this edge for the restore in E3, so its release and
    -- reservation are bypassed into the snapshot.
    if access = RESTORE then
      if r.release then snapshot[r.releaseWay] := false; end;
      if found then snapshot[chosen] := true; end;
      cover "back-to-back restores" true;
    end;
  else
    undefine snapshot;
    undefine next;
    for l: Lane do
      if queueCount[l] > 0 & !served then
        if isundefined(turn) then
          next := l;
          served := true;
        elsif turn = l then
          next := l;
          served := true;
        end;
      end;
    end;
    for l: Lane do
      if queueCount[l] > 0 & !served then
        next := l;
        served := true;
      end;
    end;
  end;

  -- E3: reserved bits, disp_rsp and ctx_load
  if access = RESTORE then
    if r.release then
      reserved[r.releaseWay] := false;
      undefine owner[r.releaseWay];
    end;
    -- Nothing reads a reserved entry before its owner's save overwrites it, so
    -- its value is dropped here. The tag stays for the lookups of other flows.
    if found then
      assert !reserved[chosen] "entry reserved twice";
      reserved[chosen] := true;
      owner[chosen] := r.flow;
      undefine table[chosen].value;
      stale[chosen] := false;
      flows[r.flow].way := chosen;
    end;
    if r.release then
      cover "migrated flow hits its released entry" hit & r.releaseFlow = r.flow;
      cover "new flow takes the victim's released entry" found & chosen = r.releaseWay & r.releaseFlow != r.flow;
    end;
    assert flows[r.flow].resident & flows[r.flow].lane = r.lane & !flows[r.flow].known
      "unexpected disp_rsp";
    flows[r.flow].known := true;
    flows[r.flow].placed := found;
  end;

  -- E3: save credit and disp_done
  if access = SAVE then
    alias l: accessSave.lane do
      alias f: accessSave.flow do
        assert credits[l] < CREDITS "unexpected save credit";
        credits[l] := credits[l] + 1;
        assert flows[f].outstanding > 0 "unexpected disp_done";
        flows[f].outstanding := flows[f].outstanding - 1;
      end;
    end;
  end;

  -- E2 to E3
  if input.valid then
    access := RESTORE;
    accessRequest := input;
    accessView := snapshot;
    undefine accessSave;
  elsif served then
    save := queue[next][0];
    for i := 0 to CREDITS-1 do
      if i > 0 then queue[next][i-1] := queue[next][i]; end;
    end;
    undefine queue[next][CREDITS-1];
    queueCount[next] := queueCount[next] - 1;
    for l: Lane do
      if l != next then turn := l; end;
    end;

    -- the SRAM takes the write at this edge
    if save.placed then
      assert reserved[save.way] & owner[save.way] = save.flow
        "save into an entry the flow does not hold";
      table[save.way].valid := true;
      table[save.way].tag := save.flow;
      table[save.way].value := save.value;
      stale[save.way] := false;
      stored[save.flow] := true;
    else
      stored[save.flow] := false;
      cover "save dropped" true;
    end;

    access := SAVE;
    clearRequest(accessRequest);
    undefine accessView;
    accessSave.lane := next;
    accessSave.flow := save.flow;
  else
    access := NONE;
    clearRequest(accessRequest);
    undefine accessView;
    undefine accessSave;
  end;

  -- pins to E2
  input := port;
  clearRequest(port);
  for l: Lane do
    if portSave[l].valid then
      assert queueCount[l] < CREDITS "save queue overflow";
      queue[l][queueCount[l]] := portSave[l].save;
      queueCount[l] := queueCount[l] + 1;
      portSave[l].valid := false;
      undefine portSave[l].save;
    end;
  end;
end;

-- OWNERSHIP
invariant "reserved entry held by a resident flow"
  forall w: Way do
    reserved[w] ->
      ((flows[owner[w]].resident
        & (flows[owner[w]].known -> (flows[owner[w]].placed & flows[owner[w]].way = w)))
       | (port.valid & port.release & port.releaseWay = w & port.releaseFlow = owner[w])
       | (input.valid & input.release & input.releaseWay = w & input.releaseFlow = owner[w])
       | (access = RESTORE & accessRequest.release & accessRequest.releaseWay = w
          & accessRequest.releaseFlow = owner[w]))
  end;

invariant "placed resident flow holds its entry"
  forall f: Flow do
    (flows[f].resident & flows[f].known & flows[f].placed) ->
      (reserved[flows[f].way] & owner[flows[f].way] = f)
  end;

invariant "credits match the saves in flight"
  forall l: Lane do
    credits[l] + queueCount[l]
      + (portSave[l].valid ? 1 : 0)
      + ((access = SAVE & accessSave.lane = l) ? 1 : 0) = CREDITS
  end;

-- PROGRESS
liveness "every save is written and every restore answered" drained();
