-- Merge node pipeline, cycle by cycle

const
  MODULUS: 8;
  WINDOW: MODULUS / 2 - 1;
  NOW: 0;
  BUFFER: 2;

  -- The node must forward every cycle once both inputs have been backlogged this many cycles.
  FILL: 2;

  -- Set to 1 for a one-entry link stage (finding R2).
  LINK_DEPTH: 2;

  -- Set true to queue the node bound in its output buffer (finding R1).
  QUEUE_BOUNDS: false;

type
  Time: 0..MODULUS - 1;
  Age: 0..WINDOW;
  Side: 0..1;
  Kind: enum { Event, Heartbeat };

  Entry: record
    ts: Time;
    side: Side;
    kind: Kind;
  end;

  -- Show a child output as a head event or a bound
  Source: record
    valid: boolean;
    key: Time;
  end;

  Buffer: record
    entry: array [0..BUFFER - 1] of Entry;
    count: 0..BUFFER;
  end;

  Stage: record
    entry: array [0..LINK_DEPTH - 1] of Entry;
    count: 0..LINK_DEPTH;
  end;

var
  source: array [Side] of Source;
  buffer: Buffer;
  node_bound: Time;
  node_ready: boolean;
  link: Stage;
  link_bound: Time;
  link_ready: boolean;
  streak: 0..FILL;
  inside: 0..BUFFER + LINK_DEPTH;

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

function Precedes(ts: Time; side: Side; other: Time; other_side: Side): boolean;
begin
  return Before(ts, other) | (ts = other & side < other_side);
end;

function Live(t: Time; reference: Time): boolean;
begin
  return Distance(t, reference) <= WINDOW;
end;

-- Pick the older key, side A on ties
function Winner(): Side;
begin
  if Before(source[1].key, source[0].key) then
    return 1;
  endif;
  return 0;
end;

function MinKey(): Time;
begin
  return source[Winner()].key;
end;

-- Show the node key to the link stage
function NodeKey(): Time;
begin
  if buffer.count > 0 then
    return buffer.entry[0].ts;
  endif;
  return node_bound;
end;

-- Check nothing upstream precedes a leaving event
procedure CheckOrder(e: Entry);
begin
  for s: Side do
    if Precedes(source[s].key, s, e.ts, e.side) then
      error "event left the link stage ahead of a node input";
    endif;
  endfor;
  for i: 0..BUFFER - 1 do
    if i < buffer.count then
      if buffer.entry[i].kind = Event & Precedes(buffer.entry[i].ts, buffer.entry[i].side, e.ts, e.side) then
        error "event left the link stage ahead of a buffered event";
      endif;
    endif;
  endfor;
  for i: 1..LINK_DEPTH do
    if i < link.count then
      if link.entry[i].kind = Event & Precedes(link.entry[i].ts, link.entry[i].side, e.ts, e.side) then
        error "event left the link stage ahead of a staged event";
      endif;
    endif;
  endfor;
end;

-- Count events in flight
function EventsInside(): 0..BUFFER + LINK_DEPTH;
var
  total: 0..BUFFER + LINK_DEPTH;
begin
  total := 0;
  for i: 0..BUFFER - 1 do
    if i < buffer.count then
      if buffer.entry[i].kind = Event then
        total := total + 1;
      endif;
    endif;
  endfor;
  for i: 0..LINK_DEPTH - 1 do
    if i < link.count then
      if link.entry[i].kind = Event then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

function Quiet(): boolean;
begin
  return !source[0].valid & !source[1].valid & buffer.count = 0 & link.count = 0;
end;

-- Keep every stamp inside the compare window
function CanAdvance(): boolean;
begin
  for s: Side do
    if !Live(source[s].key, NOW + 1) then
      return false;
    endif;
  endfor;
  for i: 0..BUFFER - 1 do
    if i < buffer.count then
      if !Live(buffer.entry[i].ts, NOW + 1) then
        return false;
      endif;
    endif;
  endfor;
  for i: 0..LINK_DEPTH - 1 do
    if i < link.count then
      if !Live(link.entry[i].ts, NOW + 1) then
        return false;
      endif;
    endif;
  endfor;
  return Live(node_bound, NOW + 1) & Live(link_bound, NOW + 1);
end;

-- Find any move left
function CanMove(): boolean;
begin
  if link.count > 0 then
    if link.entry[0].kind = Event then
      return true;
    endif;
  endif;
  if buffer.count > 0 & link_ready then
    return true;
  endif;
  if source[Winner()].valid & node_ready then
    return true;
  endif;
  for s: Side do
    if !source[s].valid & source[s].key != NOW then
      return true;
    endif;
  endfor;
  return Later(node_bound, MinKey()) != node_bound | Later(link_bound, NodeKey()) != link_bound;
end;

-- Let a child show only keys that never go back
function SourceChoiceOk(s: Side; popped: boolean; advance: boolean; keep: boolean; show_event: boolean; age: Age): boolean;
var
  last: Time;
begin
  if source[s].valid & !popped then
    return keep & show_event & age = 0;
  endif;
  if keep then
    return false;
  endif;
  last := source[s].key;
  if advance then
    last := Minus(last, 1);
  endif;
  return !Before(Minus(NOW, age), last);
end;

-- Start after core reset
startstate "reset"
begin
  for s: Side do
    source[s].valid := false;
    source[s].key := NOW;
  endfor;
  buffer.count := 0;
  node_bound := NOW;
  node_ready := true;
  link.count := 0;
  link_bound := NOW;
  link_ready := true;
  streak := 0;
  inside := 0;
end;

-- Clock every register at once
ruleset take: boolean;
        advance: boolean;
        keep_a: boolean; event_a: boolean; age_a: Age;
        keep_b: boolean; event_b: boolean; age_b: Age do
  rule "clock edge"
    (!advance | CanAdvance())
    & SourceChoiceOk(0, Winner() = 0 & source[0].valid & node_ready, advance, keep_a, event_a, age_a)
    & SourceChoiceOk(1, Winner() = 1 & source[1].valid & node_ready, advance, keep_b, event_b, age_b)
  ==>
  var
    winner: Side;
    key: Time;
    node_key: Time;
    forward: boolean;
    backlog: boolean;
    e: Entry;
    moved: Entry;
    have_moved: boolean;
  begin
    winner := Winner();
    key := MinKey();
    node_key := NodeKey();
    backlog := source[0].valid & source[1].valid & take;
    forward := source[winner].valid & node_ready;

    -- Check throughput under backlog
    if streak = FILL & backlog then
      assert forward "node idle with both inputs backlogged and its output taken";
    endif;
    if backlog then
      if streak < FILL then
        streak := streak + 1;
      endif;
    else
      streak := 0;
    endif;

    -- Let the parent take the link head
    if take & link.count > 0 then
      if link.entry[0].kind = Event then
        CheckOrder(link.entry[0]);
        inside := inside - 1;
        for i: 0..LINK_DEPTH - 1 do
          if i < LINK_DEPTH - 1 then
            link.entry[i] := link.entry[i + 1];
          endif;
        endfor;
        undefine link.entry[LINK_DEPTH - 1];
        link.count := link.count - 1;
      endif;
    endif;

    -- Move the buffer head into the link stage
    have_moved := false;
    if buffer.count > 0 & link_ready then
      moved := buffer.entry[0];
      have_moved := true;
      for i: 0..BUFFER - 1 do
        if i < BUFFER - 1 then
          buffer.entry[i] := buffer.entry[i + 1];
        endif;
      endfor;
      undefine buffer.entry[BUFFER - 1];
      buffer.count := buffer.count - 1;
    endif;
    if have_moved then
      assert link.count < LINK_DEPTH "link stage written while full";
      link.entry[link.count] := moved;
      link.count := link.count + 1;
    endif;

    -- Forward the winner into the output buffer
    if forward then
      e.ts := key;
      e.side := winner;
      e.kind := Event;
      assert buffer.count < BUFFER "output buffer written while full";
      buffer.entry[buffer.count] := e;
      buffer.count := buffer.count + 1;
      inside := inside + 1;
    elsif QUEUE_BOUNDS & node_ready & buffer.count < BUFFER then
      if buffer.count = 0 | buffer.entry[buffer.count - 1].ts != key then
        e.ts := key;
        e.side := winner;
        e.kind := Heartbeat;
        buffer.entry[buffer.count] := e;
        buffer.count := buffer.count + 1;
      endif;
    endif;

    -- Update the bound registers
    node_bound := Later(node_bound, key);

    -- The link bound follows the key the node shows, not its compare result, because the buffer can still hold an older event.
    link_bound := Later(link_bound, node_key);

    -- Register ready for the next edge
    node_ready := buffer.count < BUFFER;
    link_ready := link.count < LINK_DEPTH;

    -- Move every stamp back when the core time advances
    if advance then
      for side: Side do
        source[side].key := Minus(source[side].key, 1);
      endfor;
      for i: 0..BUFFER - 1 do
        if i < buffer.count then
          buffer.entry[i].ts := Minus(buffer.entry[i].ts, 1);
        endif;
      endfor;
      for i: 0..LINK_DEPTH - 1 do
        if i < link.count then
          link.entry[i].ts := Minus(link.entry[i].ts, 1);
        endif;
      endfor;
      node_bound := Minus(node_bound, 1);
      link_bound := Minus(link_bound, 1);
    endif;

    -- Load the next key of each child
    if !keep_a then
      source[0].valid := event_a;
      source[0].key := Minus(NOW, age_a);
    endif;
    if !keep_b then
      source[1].valid := event_b;
      source[1].key := Minus(NOW, age_b);
    endif;
  end;
endruleset;

-- Check order, loss, progress and queued bounds

invariant "no event lost or duplicated"
  inside = EventsInside();

invariant "bound never queued"
  forall i: 0..BUFFER - 1 do i >= buffer.count | buffer.entry[i].kind = Event endforall
  & forall i: 0..LINK_DEPTH - 1 do i >= link.count | link.entry[i].kind = Event endforall;

invariant "node bound below its inputs"
  !Before(source[0].key, node_bound) & !Before(source[1].key, node_bound);

invariant "link bound below everything upstream"
  !Before(source[0].key, link_bound)
  & !Before(source[1].key, link_bound)
  & forall i: 0..BUFFER - 1 do i >= buffer.count | !Before(buffer.entry[i].ts, link_bound) endforall;

invariant "an event or a bound can move, or time can advance"
  Quiet() | CanMove() | CanAdvance();

liveness "every event can leave the link stage"
  Quiet();
