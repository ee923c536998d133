-- L2 request and fill messages of falconet-tex

const
  SLICES: 2;
  SLOTS: 2;
  BEATS: 2;
  BUCKET_DEPTH: 1;
  PACER_BURST: 1;
  REQUEST_ENTRIES: 1;
  CORE_RESETS: 2;

type
  Slice: 0 .. SLICES - 1;
  Slot: 0 .. SLOTS - 1;
  Beat: 0 .. BEATS - 1;
  SlotCount: 0 .. SLOTS;
  BeatCount: 0 .. SLICES * SLOTS * BEATS;

  SlotState: enum { FREE, RAISED, WAITING };

  TileSlot: record
    state: SlotState;
    arrived: array [Beat] of boolean;
  end;

  SliceState: record
    slot: array [Slot] of TileSlot;
    queue: array [Slot] of Slot;
    queued: SlotCount;
    raises: SlotCount;
    grants: SlotCount;
  end;

  Request: record
    valid: boolean;
    slice: Slice;
    slot: Slot;
  end;

  -- stale marks a request made before the latest core reset
  Owed: record
    beats: array [Beat] of boolean;
    stale: boolean;
  end;

  Fill: record
    valid: boolean;
    slice: Slice;
    slot: Slot;
    beat: Beat;
    drop: boolean;
    stale: boolean;
  end;

  Phase: enum { RUNNING, CLOSING, HELD, OPENING };

var
  slices: array [Slice] of SliceState;

  pending: array [Slice] of SlotCount;
  tokens: array [Slice] of 0 .. BUCKET_DEPTH;
  pacer: 0 .. PACER_BURST;
  last_grant: Slice;
  credits: 0 .. REQUEST_ENTRIES;
  bus: Request;
  request_port: Request;

  l2: array [Slice] of array [Slot] of Owed;
  fill_port: Fill;
  tracker: BeatCount;
  draining: boolean;

  phase: Phase;
  resets_left: 0 .. CORE_RESETS;

-- Helpers

function owes(s: Slice; t: Slot): boolean;
begin
  return exists b: Beat do l2[s][t].beats[b] endexists;
end;

function owed_beats(): BeatCount;
var n: BeatCount;
begin
  n := 0;
  for s: Slice do
    for t: Slot do
      for b: Beat do
        if l2[s][t].beats[b] then
          n := n + 1;
        endif;
      endfor;
    endfor;
  endfor;
  return n;
end;

function complete(s: Slice; t: Slot): boolean;
begin
  return slices[s].slot[t].state = WAITING
       & forall b: Beat do slices[s].slot[t].arrived[b] endforall;
end;

function internal_running(): boolean;
begin
  return phase = RUNNING | phase = OPENING;
end;

procedure clear_request(var r: Request);
begin
  r.valid := false;
  undefine r.slice;
  undefine r.slot;
end;

procedure clear_fill();
begin
  fill_port.valid := false;
  undefine fill_port.slice;
  undefine fill_port.slot;
  undefine fill_port.beat;
  undefine fill_port.drop;
  undefine fill_port.stale;
end;

procedure clear_slices();
begin
  for s: Slice do
    for t: Slot do
      slices[s].slot[t].state := FREE;
      undefine slices[s].slot[t].arrived;
    endfor;
    undefine slices[s].queue;
    slices[s].queued := 0;
    slices[s].raises := 0;
    slices[s].grants := 0;
  endfor;
end;

procedure clear_arbiter();
begin
  for s: Slice do
    pending[s] := 0;
    tokens[s] := 0;
  endfor;
  pacer := 0;
  last_grant := SLICES - 1;
  credits := REQUEST_ENTRIES;
  clear_request(bus);
  clear_request(request_port);
end;

-- Round robin after the last grant, among token holders first
function chosen_slice(): Slice;
var s: Slice;
begin
  for step: 1 .. SLICES do
    s := (last_grant + step) % SLICES;
    if pending[s] > 0 & tokens[s] > 0 then
      return s;
    endif;
  endfor;
  for step: 1 .. SLICES do
    s := (last_grant + step) % SLICES;
    if pending[s] > 0 then
      return s;
    endif;
  endfor;
  error "grant with no pending slice";
end;

startstate "both resets released"
begin
  clear_slices();
  clear_arbiter();
  for s: Slice do
    for t: Slot do
      for b: Beat do
        l2[s][t].beats[b] := false;
      endfor;
      undefine l2[s][t].stale;
    endfor;
  endfor;
  clear_fill();
  tracker := 0;
  draining := false;
  phase := RUNNING;
  resets_left := CORE_RESETS;
end;

-- Tile slots

ruleset s: Slice; t: Slot do
  rule "tile miss raises a request"
    phase = RUNNING
    & (slices[s].slot[t].state = FREE | complete(s, t))
  ==>
  begin
    slices[s].slot[t].state := RAISED;
    undefine slices[s].slot[t].arrived;
    slices[s].queue[slices[s].queued] := t;
    slices[s].queued := slices[s].queued + 1;
    slices[s].raises := slices[s].raises + 1;
  end;
endruleset;

ruleset s: Slice do
  rule "grant reaches slice"
    internal_running() & slices[s].grants > 0
  ==>
  var t: Slot;
  begin
    slices[s].grants := slices[s].grants - 1;
    assert slices[s].queued > 0 "grant for a slice with nothing raised";
    t := slices[s].queue[0];
    for i: 1 .. SLOTS do
      if i < slices[s].queued then
        slices[s].queue[i - 1] := slices[s].queue[i];
      endif;
    endfor;
    slices[s].queued := slices[s].queued - 1;
    undefine slices[s].queue[slices[s].queued];
    assert slices[s].slot[t].state = RAISED "granted slot was not raised";
    slices[s].slot[t].state := WAITING;
    for b: Beat do
      slices[s].slot[t].arrived[b] := false;
    endfor;

    -- The slice answers a fixed two cycles after the grant, so two answers
    -- on the ORed bus at once would be a grant pacing fault.
    assert !bus.valid "two slices drive the request bus";
    bus.valid := true;
    bus.slice := s;
    bus.slot := t;
  end;
endruleset;

ruleset s: Slice do
  rule "beat reaches slice"
    internal_running() & fill_port.valid & !fill_port.drop & fill_port.slice = s
  ==>
  var t: Slot; b: Beat;
  begin
    t := fill_port.slot;
    b := fill_port.beat;
    assert !fill_port.stale "beat of a request made before the core reset";
    cover "beats of two tiles interleaved"
      exists other: Slot do
        other != t & slices[s].slot[other].state = WAITING
        & exists a: Beat do slices[s].slot[other].arrived[a] endexists
        & exists a: Beat do !slices[s].slot[other].arrived[a] endexists
      endexists;
    assert slices[s].slot[t].state = WAITING "beat for a slot that is not waiting";
    assert !slices[s].slot[t].arrived[b] "beat arrived twice";
    slices[s].slot[t].arrived[b] := true;
    clear_fill();
  end;
endruleset;

-- Arbiter

ruleset s: Slice do
  rule "raise reaches arbiter"
    internal_running() & slices[s].raises > 0
  ==>
  begin
    slices[s].raises := slices[s].raises - 1;
    pending[s] := pending[s] + 1;
  end;

  rule "token"
    internal_running() & tokens[s] < BUCKET_DEPTH
  ==>
  begin
    tokens[s] := tokens[s] + 1;
  end;
endruleset;

rule "pacer slot"
  internal_running() & pacer < PACER_BURST
==>
begin
  pacer := pacer + 1;
end;

rule "grant"
  internal_running()
  & !draining
  & pacer > 0
  & credits > 0
  & exists s: Slice do pending[s] > 0 endexists
==>
var s: Slice;
begin
  s := chosen_slice();
  if tokens[s] > 0 then
    cover "token holder granted ahead of a pending slice"
      exists other: Slice do other != s & pending[other] > 0 endexists;
    tokens[s] := tokens[s] - 1;
  else
    cover "spare slot granted" true;
    assert forall other: Slice do pending[other] = 0 | tokens[other] = 0 endforall
      "spare slot while a pending slice holds a token";
  endif;
  pacer := pacer - 1;
  credits := credits - 1;
  pending[s] := pending[s] - 1;
  slices[s].grants := slices[s].grants + 1;
  last_grant := s;
end;

rule "bus to request port"
  internal_running() & bus.valid
==>
begin
  assert !request_port.valid "request port overrun";
  request_port := bus;
  clear_request(bus);
end;

-- L2 ports

rule "L2 takes request"
  phase = RUNNING & request_port.valid
==>
var s: Slice; t: Slot;
begin
  s := request_port.slice;
  t := request_port.slot;
  assert !owes(s, t) "L2 tag reused while beats are owed";
  for b: Beat do
    l2[s][t].beats[b] := true;
  endfor;
  l2[s][t].stale := false;
  tracker := tracker + BEATS;
  credits := credits + 1;
  clear_request(request_port);
end;

ruleset s: Slice; t: Slot; b: Beat do
  rule "L2 returns beat"
    phase = RUNNING & !fill_port.valid & l2[s][t].beats[b]
  ==>
  begin
    assert tracker > 0 "beat accepted that nobody counted";

    -- Decide the drop here, from the count before this beat, and carry it
    -- with the beat. The last stale beat clears the drain flag on its way in.
    fill_port.valid := true;
    fill_port.slice := s;
    fill_port.slot := t;
    fill_port.beat := b;
    fill_port.drop := draining;
    fill_port.stale := l2[s][t].stale;

    l2[s][t].beats[b] := false;
    if !owes(s, t) then
      undefine l2[s][t].stale;
    endif;
    tracker := tracker - 1;
    if tracker = 0 then
      draining := false;
    endif;
  end;
endruleset;

rule "drop beat"
  internal_running() & fill_port.valid & fill_port.drop
==>
begin
  assert fill_port.stale "current beat dropped";
  cover "last stale beat dropped after the count reached zero" tracker = 0;
  clear_fill();
end;

-- Resets

rule "core reset asserted"
  resets_left > 0 & (phase = RUNNING | phase = OPENING)
==>
begin
  cover "core reset while draining" draining;
  cover "core reset with a request just taken by L2"
    exists s: Slice do exists t: Slot do
      forall b: Beat do l2[s][t].beats[b] endforall
    endexists endexists;
  resets_left := resets_left - 1;
  phase := CLOSING;
  for s: Slice do
    for t: Slot do
      if owes(s, t) then
        l2[s][t].stale := true;
      endif;
    endfor;
  endfor;
  if fill_port.valid then
    fill_port.stale := true;
  endif;
end;

rule "core reset reaches logic behind ports"
  phase = CLOSING
==>
begin
  clear_slices();
  clear_arbiter();
  clear_fill();
  draining := tracker > 0;
  phase := HELD;
end;

rule "logic leaves core reset"
  phase = HELD
==>
begin
  phase := OPENING;
end;

rule "port handshake flops leave core reset"
  phase = OPENING
==>
begin
  phase := RUNNING;
end;

-- Both resets are asserted together only while L2 owes no beat
rule "both resets asserted"
  resets_left > 0 & owed_beats() = 0
==>
begin
  resets_left := resets_left - 1;
  clear_slices();
  clear_arbiter();
  clear_fill();
  tracker := 0;
  draining := false;
  phase := HELD;
end;

-- Properties

invariant "tracker equals beats owed by L2"
  tracker = owed_beats();

invariant "arbiter count matches raised slots"
  forall s: Slice do
    slices[s].queued = slices[s].raises + pending[s] + slices[s].grants
  endforall;

invariant "stale beats only while draining"
  phase = CLOSING
  | forall s: Slice do forall t: Slot do
      owes(s, t) -> (!l2[s][t].stale | draining)
    endforall endforall;

invariant "one request in the top at a time"
  (credits = REQUEST_ENTRIES)
  = (!bus.valid & !request_port.valid
     & forall s: Slice do slices[s].grants = 0 endforall);

liveness "every raised request is granted"
  forall s: Slice do slices[s].queued = 0 endforall;

liveness "every owed beat is returned"
  tracker = 0;

cover "request raised while the tracker drains"
  draining & exists s: Slice do pending[s] > 0 endexists;
