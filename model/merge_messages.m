-- Heartbeat merge, message level

const
  LANES: 3;
  NODES: 2;
  ROOT: NODES - 1;
  DEPTH: 2;
  BUFFER: 2;
  MODULUS: 8;
  WINDOW: MODULUS / 2 - 1;
  HB_DELAY: 1;
  NOW: 0;

  -- Only this lane stops, resets and drops, and the others hold one event, so the run stays under five minutes.
  FULL_LANE: 0;
  SMALL_DEPTH: 1;

  -- Set true to queue each node's bound in its output buffer (finding R1).
  QUEUE_BOUNDS: false;

  -- Set false to advance a lane's bound past the events it still holds.
  HOLD_BOUND: true;

type
  Time: 0..MODULUS - 1;
  Age: 0..HB_DELAY;
  LaneId: 0..LANES - 1;
  NodeId: 0..NODES - 1;
  Port: 0..LANES + NODES - 1;
  Mode: enum { Run, Idle, Reset };
  Kind: enum { Event, Heartbeat };

  Entry: record
    ts: Time;
    kind: Kind;
    lane: LaneId;
    stale: boolean;
  end;

  LaneState: record
    mode: Mode;
    fifo: array [0..DEPTH - 1] of Entry;
    count: 0..DEPTH;
    bound: Time;
    dropping: boolean;
    caught: boolean;
    frozen: Time;
    resync: boolean;
  end;

  NodeState: record
    buffer: array [0..BUFFER - 1] of Entry;
    count: 0..BUFFER;
    bound: Time;
  end;

var
  lane: array [LaneId] of LaneState;
  node: array [NodeId] of NodeState;
  inflight: array [LaneId] of 0..BUFFER;

-- Compare modular stamps

function Minus(t: Time; d: 0..MODULUS): Time;
begin
  return (t + MODULUS - d) % MODULUS;
end;

function Distance(a: Time; b: Time): 0..MODULUS - 1;
begin
  return (b + MODULUS - a) % MODULUS;
end;

function Before(a: Time; b: Time): boolean;
begin
  return Distance(a, b) >= 1 & Distance(a, b) < MODULUS / 2;
end;

function Later(a: Time; b: Time): Time;
begin
  if Before(a, b) then
    return b;
  endif;
  return a;
end;

function Precedes(ts: Time; source: LaneId; other: Time; other_lane: LaneId): boolean;
begin
  return Before(ts, other) | (ts = other & source < other_lane);
end;

-- Wire the two-level tree

function InputA(n: NodeId): Port;
begin
  if n = 0 then
    return 0;
  endif;
  return LANES;
end;

function InputB(n: NodeId): Port;
begin
  if n = 0 then
    return 1;
  endif;
  return 2;
end;

-- Update a lane bound

procedure UpdateLaneBound(l: LaneId);
var
  target: Time;
begin
  if HOLD_BOUND & lane[l].count > 0 then
    target := lane[l].fifo[0].ts;
  elsif lane[l].mode = Run then
    target := Minus(NOW, HB_DELAY);
  else
    target := NOW;
  endif;
  lane[l].bound := Later(lane[l].bound, target);

  if lane[l].resync & !Before(Minus(NOW, HB_DELAY), lane[l].bound) then
    lane[l].resync := false;
    undefine lane[l].frozen;
  endif;
end;

-- Append to a lane FIFO
procedure PushLane(l: LaneId; ts: Time; stale: boolean);
begin
  lane[l].fifo[lane[l].count].ts := ts;
  lane[l].fifo[lane[l].count].stale := stale;
  lane[l].count := lane[l].count + 1;
end;

-- Find the oldest stamp a running lane may use
function LowestStamp(l: LaneId): Time;
var
  base: Time;
begin
  if lane[l].resync then
    base := lane[l].frozen;
    if lane[l].count > 0 then
      base := Later(base, lane[l].fifo[lane[l].count - 1].ts);
    endif;
    return Later(base, Minus(NOW, HB_DELAY));
  endif;
  if lane[l].count > 0 then
    return Later(lane[l].fifo[lane[l].count - 1].ts, Minus(NOW, HB_DELAY));
  endif;
  return lane[l].bound;
end;

-- Show a port to its node

function HasEvent(p: Port): boolean;
begin
  if p < LANES then
    return lane[p].count > 0;
  endif;
  return node[p - LANES].count > 0 & node[p - LANES].buffer[0].kind != Heartbeat;
end;

function Key(p: Port): Time;
begin
  if p < LANES then
    if lane[p].count > 0 then
      return Later(lane[p].fifo[0].ts, lane[p].bound);
    endif;
    return lane[p].bound;
  endif;
  if node[p - LANES].count > 0 then
    return node[p - LANES].buffer[0].ts;
  endif;
  return node[p - LANES].bound;
end;

function Winner(n: NodeId): Port;
begin
  if Before(Key(InputB(n)), Key(InputA(n))) then
    return InputB(n);
  endif;
  return InputA(n);
end;

function MinKey(n: NodeId): Time;
begin
  return Key(Winner(n));
end;

-- Take the head of a port
procedure Take(p: Port; var e: Entry);
var
  head: Entry;
begin
  if p < LANES then
    head := lane[p].fifo[0];
    assert lane[p].mode != Reset "event offered by a lane in reset";
    if Before(head.ts, lane[p].bound) then
      assert head.stale "event from a running lane clamped to its bound";
    endif;
    e.ts := Later(head.ts, lane[p].bound);
    e.kind := Event;
    e.lane := p;
    undefine e.stale;
    for i: 0..DEPTH - 2 do
      lane[p].fifo[i] := lane[p].fifo[i + 1];
    endfor;
    undefine lane[p].fifo[DEPTH - 1];
    lane[p].count := lane[p].count - 1;
    UpdateLaneBound(p);
  else
    e := node[p - LANES].buffer[0];
    assert e.kind != Heartbeat "heartbeat taken as an event";
    for i: 0..BUFFER - 2 do
      node[p - LANES].buffer[i] := node[p - LANES].buffer[i + 1];
    endfor;
    undefine node[p - LANES].buffer[BUFFER - 1];
    node[p - LANES].count := node[p - LANES].count - 1;
  endif;
end;

-- Check nothing left behind precedes an event leaving the root
procedure CheckOrder(e: Entry);
begin
  for l: LaneId do
    if Precedes(Key(l), l, e.ts, e.lane) then
      error "event left the root ahead of a lane key";
    endif;
    for i: 0..DEPTH - 1 do
      if i < lane[l].count then
        if Precedes(Later(lane[l].fifo[i].ts, lane[l].bound), l, e.ts, e.lane) then
          error "event left the root ahead of an unsent event";
        endif;
      endif;
    endfor;
  endfor;
  for n: NodeId do
    for i: 0..BUFFER - 1 do
      if i < node[n].count then
        if node[n].buffer[i].kind != Heartbeat then
          if Precedes(node[n].buffer[i].ts, node[n].buffer[i].lane, e.ts, e.lane) then
            error "event left the root ahead of a buffered event";
          endif;
        endif;
      endif;
    endfor;
  endfor;
end;

-- Decide what a node can do
function CanForward(n: NodeId): boolean;
begin
  return HasEvent(Winner(n)) & (n = ROOT | node[n].count < BUFFER);
end;

function CanQueueBound(n: NodeId): boolean;
begin
  if !QUEUE_BOUNDS | n = ROOT | HasEvent(Winner(n)) | node[n].count = BUFFER then
    return false;
  endif;
  if node[n].count > 0 then
    return node[n].buffer[node[n].count - 1].ts != MinKey(n);
  endif;
  return true;
end;

-- Keep every stamp inside the compare window
function Live(t: Time; reference: Time): boolean;
begin
  return Distance(t, reference) <= WINDOW;
end;

function CanTick(): boolean;
var
  next: Time;
begin
  next := (NOW + 1) % MODULUS;
  for l: LaneId do
    if !Live(lane[l].bound, next) then
      return false;
    endif;
    for i: 0..DEPTH - 1 do
      if i < lane[l].count then
        if !lane[l].fifo[i].stale & !Live(lane[l].fifo[i].ts, next) then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  for n: NodeId do
    if n != ROOT & !Live(node[n].bound, next) then
      return false;
    endif;
    for i: 0..BUFFER - 1 do
      if i < node[n].count then
        if !Live(node[n].buffer[i].ts, next) then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

-- Count events in flight
function EventsInTree(l: LaneId): 0..NODES * BUFFER;
var
  total: 0..NODES * BUFFER;
begin
  total := 0;
  for n: NodeId do
    for i: 0..BUFFER - 1 do
      if i < node[n].count then
        if node[n].buffer[i].kind != Heartbeat & node[n].buffer[i].lane = l then
          total := total + 1;
        endif;
      endif;
    endfor;
  endfor;
  return total;
end;

function Quiet(): boolean;
begin
  for l: LaneId do
    if lane[l].count > 0 | EventsInTree(l) > 0 then
      return false;
    endif;
  endfor;
  return true;
end;

-- Node bounds follow their inputs in the step that moves them, and the root keeps none.
-- Register lag is left to the pipeline model.
procedure UpdateNodeBounds();
begin
  for n: NodeId do
    if n != ROOT then
      node[n].bound := Later(node[n].bound, MinKey(n));
    endif;
  endfor;
end;

-- Start after core reset

startstate "reset"
begin
  for l: LaneId do
    lane[l].mode := Run;
    lane[l].count := 0;
    lane[l].bound := Minus(NOW, HB_DELAY);
    lane[l].dropping := false;
    lane[l].caught := false;
    lane[l].resync := false;
    inflight[l] := 0;
  endfor;
  for n: NodeId do
    node[n].count := 0;
    if n != ROOT then
      node[n].bound := Minus(NOW, HB_DELAY);
    endif;
  endfor;
end;

-- Core time stays at zero and every stamp moves back one step per tick, so
-- the state holds no time offset while stamps still cross the wrap. A stale
-- stamp that falls out of the window is held at its edge, where it stays
-- older than every bound.
rule "core clock tick"
  CanTick()
==>
begin
  for l: LaneId do
    lane[l].bound := Minus(lane[l].bound, 1);
    for i: 0..DEPTH - 1 do
      if i < lane[l].count then
        lane[l].fifo[i].ts := Minus(lane[l].fifo[i].ts, 1);
        if !Live(lane[l].fifo[i].ts, NOW) then
          lane[l].fifo[i].ts := Minus(NOW, WINDOW);
        endif;
      endif;
    endfor;
    if !isundefined(lane[l].frozen) then
      lane[l].frozen := Minus(lane[l].frozen, 1);
      if !Live(lane[l].frozen, NOW) then
        lane[l].frozen := Minus(NOW, WINDOW);
      endif;
    endif;
    UpdateLaneBound(l);
  endfor;

  for n: NodeId do
    if n != ROOT then
      node[n].bound := Minus(node[n].bound, 1);
    endif;
    for i: 0..BUFFER - 1 do
      if i < node[n].count then
        node[n].buffer[i].ts := Minus(node[n].buffer[i].ts, 1);
      endif;
    endfor;
  endfor;
  UpdateNodeBounds();
end;

-- Run the lanes

ruleset l: LaneId do

  ruleset age: Age do
    rule "lane forms an event"
      lane[l].mode = Run
      & !Before(Minus(NOW, age), LowestStamp(l))
      & !(lane[l].count = DEPTH & lane[l].dropping)
      & (l = FULL_LANE | lane[l].count < SMALL_DEPTH)
      & !(lane[l].dropping & lane[l].count > DEPTH - DEPTH / 2)
    ==>
    var
      stamp: Time;
      stale: boolean;
    begin
      stamp := Minus(NOW, age);
      stale := Before(stamp, lane[l].bound);

      -- A DROP event takes the slot of the event formed in the cycle it is written, so it counts that event too.
      if lane[l].count = DEPTH then
        lane[l].dropping := true;
      else
        PushLane(l, stamp, stale);
        lane[l].dropping := false;
      endif;
      UpdateLaneBound(l);
      UpdateNodeBounds();
    end;

    -- Keep the stamp held in the timebase synchronizer, which the first edges after a restart reuse.
    rule "lane clock stops"
      l = FULL_LANE & lane[l].mode = Run
      & !Before(Minus(NOW, age), LowestStamp(l))
    ==>
    begin
      lane[l].mode := Idle;
      lane[l].resync := false;
      lane[l].frozen := Minus(NOW, age);
      UpdateLaneBound(l);
      UpdateNodeBounds();
    end;

    rule "lane clock stops with an event in its pipeline"
      l = FULL_LANE & lane[l].mode = Run
      & !Before(Minus(NOW, age), LowestStamp(l))
    ==>
    begin
      lane[l].mode := Idle;
      lane[l].resync := false;
      lane[l].caught := true;
      lane[l].frozen := Minus(NOW, age);
      UpdateLaneBound(l);
      UpdateNodeBounds();
    end;
  endruleset;

  rule "lane disabled"
    lane[l].mode = Run
  ==>
  begin
    lane[l].mode := Idle;
    lane[l].resync := false;
    undefine lane[l].frozen;
    UpdateLaneBound(l);
    UpdateNodeBounds();
  end;

  rule "lane enabled"
    lane[l].mode = Idle & !lane[l].caught
  ==>
  begin
    lane[l].mode := Run;
    undefine lane[l].frozen;
    UpdateLaneBound(l);
    UpdateNodeBounds();
  end;

  rule "lane clock restarts"
    lane[l].mode = Idle & !isundefined(lane[l].frozen)
  ==>
  begin
    lane[l].mode := Run;
    lane[l].resync := true;
    if lane[l].caught then
      if lane[l].count = DEPTH then
        lane[l].dropping := true;
      else
        PushLane(l, lane[l].frozen, Before(lane[l].frozen, lane[l].bound));
      endif;
      lane[l].caught := false;
    endif;
    UpdateLaneBound(l);
    UpdateNodeBounds();
  end;

  rule "lane reset asserted"
    l = FULL_LANE & lane[l].mode != Reset
  ==>
  begin
    lane[l].mode := Reset;
    lane[l].count := 0;
    undefine lane[l].fifo;
    lane[l].dropping := false;
    lane[l].caught := false;
    lane[l].resync := false;
    undefine lane[l].frozen;
    UpdateLaneBound(l);
    UpdateNodeBounds();
  end;

  rule "lane reset released"
    lane[l].mode = Reset
  ==>
  begin
    lane[l].mode := Run;
    UpdateLaneBound(l);
    UpdateNodeBounds();
  end;

endruleset;

-- Step the merge nodes

ruleset n: NodeId do
  rule "merge node step"
    CanForward(n)
    | CanQueueBound(n)
  ==>
  var
    e: Entry;
    key: Time;
    source: Port;
  begin
    key := MinKey(n);
    source := Winner(n);

    if CanForward(n) then
      Take(source, e);
      if source < LANES & n != ROOT then
        inflight[e.lane] := inflight[e.lane] + 1;
      endif;
      if n = ROOT then
        CheckOrder(e);
        if source >= LANES then
          inflight[e.lane] := inflight[e.lane] - 1;
        endif;
      else
        node[n].buffer[node[n].count] := e;
        node[n].count := node[n].count + 1;
      endif;
    else
      node[n].buffer[node[n].count].ts := key;
      node[n].buffer[node[n].count].kind := Heartbeat;
      node[n].buffer[node[n].count].lane := 0;
      node[n].count := node[n].count + 1;
    endif;

    UpdateNodeBounds();
  end;
endruleset;

-- Check order, loss and progress

invariant "no event lost or duplicated in the tree"
  forall l: LaneId do inflight[l] = EventsInTree(l) endforall;

-- Leave a switched-off hold rule to the clamp check in Take
invariant "lane bound never passes a held event"
  forall l: LaneId do
    lane[l].count = 0
    | lane[l].fifo[0].stale
    | !Before(lane[l].fifo[0].ts, lane[l].bound)
    | !HOLD_BOUND
  endforall;

invariant "merge or time can move while an event waits"
  Quiet() | CanTick() | exists n: NodeId do CanForward(n) endexists;

liveness "every waiting event can leave the root"
  Quiet();
