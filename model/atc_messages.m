-- Translation cache message model

const
  ACCESSES: 2;
  HANDLES: 2;
  ITAGS: 2;
  LANE_DEPTH: 3;
  QUEUE_DEPTH: 2;

  -- rule switches, each true in the design
  STICKY_FLUSH_MARK: true;
  SLICE_FLUSH_FAULT: true;
  STALE_MARK: true;
  ACK_WAITS_FOR_MISS: true;
  COMPARE_ALLOCATED: true;

type
  Access: scalarset(ACCESSES);
  Handle: scalarset(HANDLES);
  ITag: 0..ITAGS-1;
  -- a mark per invalidation tag, plus one for the context flush
  Mark: 0..ITAGS;
  Marks: array [Mark] of boolean;

  AccessState: enum { Idle, AtTop, InSlice, Holding };
  AccessRecord: record
    state: AccessState;
    marks: Marks;
    handle: Handle;
  end;

  ItemKind: enum { Response, Acknowledge };
  LaneItem: record
    kind: ItemKind;
    access: Access;
    fault: boolean;
    marks: Marks;
  end;

  MissState: enum { MissFree, MissRequest, MissOutstanding, MissReplay };
  MissRecord: record
    state: MissState;
    stale: boolean;
    flushed: boolean;
    fault_replay: boolean;
    marks: Marks;
    parked: array [Access] of boolean;
  end;

  Completion: record
    valid: boolean;
    success: boolean;
    marks: Marks;
  end;

  ContextState: enum { ContextValid, ContextFlushing, ContextInvalid };
  Broadcast: enum { NoBroadcast, InvalidateBroadcast, FlushBroadcast };
  Phase: enum { PhaseIdle, PhaseInvalidate, PhaseFlush };
  HandleState: enum { HandleFree, HandleInLane, HandleAllocated };

  QueueEntry: record
    itag: ITag;
    none: boolean;
  end;

  Drain: record
    armed: boolean;
    vector: array [Handle] of boolean;
  end;

var
  -- engines and host
  access: array [Access] of AccessRecord;
  context: ContextState;
  itag_outstanding: array [ITag] of boolean;
  itag_message: array [ITag] of boolean;
  completed: Marks;

  -- slice
  cache_valid: boolean;
  cache_marks: Marks;
  miss: MissRecord;
  completion: Completion;
  slice_broadcast: Broadcast;
  slice_probed: boolean;
  slice_flush_mode: boolean;
  lane: array [0 .. LANE_DEPTH-1] of LaneItem;
  lane_count: 0 .. LANE_DEPTH;

  -- tracker
  queue: array [0 .. QUEUE_DEPTH-1] of QueueEntry;
  queue_count: 0 .. QUEUE_DEPTH;
  phase: Phase;
  phase_itag: ITag;
  acknowledged: boolean;
  flush_started: boolean;
  handle_state: array [Handle] of HandleState;
  drain: array [Mark] of Drain;
  completion_message: array [ITag] of boolean;

-- Helpers

function no_marks(): Marks;
var m: Marks;
begin
  for k: Mark do m[k] := false; endfor;
  return m;
end;

function merged(a: Marks; b: Marks): Marks;
var m: Marks;
begin
  for k: Mark do m[k] := a[k] | b[k]; endfor;
  return m;
end;

function flush_mark_only(a: Marks): Marks;
var m: Marks;
begin
  m := no_marks();
  m[ITAGS] := a[ITAGS];
  return m;
end;

procedure lane_push(a: Access; fault: boolean; marks: Marks);
begin
  assert lane_count < LANE_DEPTH "lane overflow";
  lane[lane_count].kind := Response;
  lane[lane_count].access := a;
  lane[lane_count].fault := fault;
  if fault then
    lane[lane_count].marks := no_marks();
  else
    lane[lane_count].marks := marks;
  endif;
  lane_count := lane_count + 1;
end;

procedure lane_pop();
begin
  for i: 0 .. LANE_DEPTH-2 do
    lane[i] := lane[i+1];
  endfor;
  undefine lane[LANE_DEPTH-1];
  lane_count := lane_count - 1;
end;

procedure miss_free();
begin
  miss.state := MissFree;
  undefine miss.stale;
  undefine miss.flushed;
  undefine miss.fault_replay;
  undefine miss.marks;
  for a: Access do miss.parked[a] := false; endfor;
end;

function parked_count(): 0 .. ACCESSES;
var n: 0 .. ACCESSES;
begin
  n := 0;
  for a: Access do
    if miss.parked[a] then n := n + 1; endif;
  endfor;
  return n;
end;

-- Set mark k on every copy of the translation that exists now.
procedure mark_copies(k: Mark);
begin
  if cache_valid then cache_marks[k] := true; endif;
  if completion.valid & completion.success then completion.marks[k] := true; endif;
  for i: 0 .. LANE_DEPTH-1 do
    if i < lane_count & lane[i].kind = Response & !lane[i].fault then
      lane[i].marks[k] := true;
    endif;
  endfor;
  for a: Access do
    if access[a].state = Holding then access[a].marks[k] := true; endif;
  endfor;
end;

-- Clear mark k everywhere before a new use of it.
procedure clear_mark(k: Mark);
begin
  if cache_valid then cache_marks[k] := false; endif;
  if completion.valid then completion.marks[k] := false; endif;
  if miss.state != MissFree then miss.marks[k] := false; endif;
  for i: 0 .. LANE_DEPTH-1 do
    if i < lane_count & lane[i].kind = Response then lane[i].marks[k] := false; endif;
  endfor;
  for a: Access do
    if access[a].state != Idle then access[a].marks[k] := false; endif;
  endfor;
end;

-- Initial state

startstate "reset"
begin
  for a: Access do
    access[a].state := Idle;
    undefine access[a].marks;
    undefine access[a].handle;
  endfor;
  context := ContextValid;
  for i: ITag do
    itag_outstanding[i] := false;
    itag_message[i] := false;
    completion_message[i] := false;
  endfor;
  completed := no_marks();

  cache_valid := false;
  undefine cache_marks;
  miss_free();
  completion.valid := false;
  undefine completion.success;
  undefine completion.marks;
  slice_broadcast := NoBroadcast;
  slice_probed := false;
  slice_flush_mode := false;
  undefine lane;
  lane_count := 0;

  undefine queue;
  queue_count := 0;
  phase := PhaseIdle;
  undefine phase_itag;
  acknowledged := false;
  flush_started := false;
  for h: Handle do handle_state[h] := HandleFree; endfor;
  for k: Mark do
    drain[k].armed := false;
    undefine drain[k].vector;
  endfor;
end;

-- DMA engine

ruleset a: Access do

  -- Issue a lookup; without a valid context it faults at P1 and nothing changes
  rule "engine issues lookup"
    access[a].state = Idle & context = ContextValid
  ==>
  begin
    access[a].state := AtTop;
    access[a].marks := no_marks();
  end;

  -- Retire the access that used the translation
  rule "engine retires handle"
    access[a].state = Holding
  ==>
  var h: Handle;
  begin
    h := access[a].handle;
    if handle_state[h] != HandleAllocated then
      error "retirement of a handle that is not allocated";
    endif;
    handle_state[h] := HandleFree;
    for k: Mark do
      if drain[k].armed then drain[k].vector[h] := false; endif;
    endfor;
    access[a].state := Idle;
    undefine access[a].marks;
    undefine access[a].handle;
  end;

  -- Leave P2 for the slice, or fault at P2
  rule "lookup leaves P2"
    access[a].state = AtTop
  ==>
  var p2_fault: boolean;
  begin
    if STICKY_FLUSH_MARK then
      p2_fault := access[a].marks[ITAGS];
    else
      p2_fault := context = ContextFlushing;
    endif;

    if p2_fault then
      access[a].state := Idle;
      undefine access[a].marks;
    elsif slice_flush_mode & SLICE_FLUSH_FAULT then
      if lane_count < LANE_DEPTH then
        lane_push(a, true, no_marks());
        access[a].state := InSlice;
      endif;
    elsif cache_valid then
      if lane_count < LANE_DEPTH then
        lane_push(a, false, merged(cache_marks, access[a].marks));
        access[a].state := InSlice;
      endif;
    elsif miss.state = MissFree then
      miss.state := MissRequest;
      miss.stale := false;
      miss.flushed := false;
      miss.fault_replay := false;
      miss.marks := flush_mark_only(access[a].marks);
      miss.parked[a] := true;
      access[a].state := InSlice;
    elsif !(miss.state = MissReplay & miss.fault_replay) then
      miss.parked[a] := true;
      access[a].state := InSlice;
    endif;
  end;

endruleset;

-- Host

ruleset i: ITag do

  rule "host sends invalidation"
    !itag_outstanding[i]
  ==>
  begin
    clear_mark(i);
    mark_copies(i);
    itag_outstanding[i] := true;
    itag_message[i] := true;
    completed[i] := false;
  end;

  rule "host receives invalidation completion"
    completion_message[i]
  ==>
  begin
    if !itag_outstanding[i] then
      error "invalidation completion for a free ITag";
    endif;
    completion_message[i] := false;
    itag_outstanding[i] := false;
    completed[i] := true;
  end;

  -- Push an invalidation request into the queue after the PASID match
  rule "parser queues invalidation"
    itag_message[i] & queue_count < QUEUE_DEPTH
  ==>
  begin
    itag_message[i] := false;
    queue[queue_count].itag := i;
    queue[queue_count].none := context = ContextInvalid;
    queue_count := queue_count + 1;
  end;

endruleset;

ruleset success: boolean do
  rule "host answers translation request"
    miss.state = MissRequest
  ==>
  begin
    assert !completion.valid "second request outstanding for one tag";
    miss.state := MissOutstanding;
    miss.stale := false;
    completion.valid := true;
    completion.success := success;
    completion.marks := flush_mark_only(miss.marks);
  end;
endruleset;

-- Software

rule "software clears context"
  context = ContextValid
==>
begin
  context := ContextFlushing;
  clear_mark(ITAGS);
  mark_copies(ITAGS);
  if miss.state != MissFree then miss.marks[ITAGS] := true; endif;
  for a: Access do
    if access[a].state != Idle then access[a].marks[ITAGS] := true; endif;
  endfor;
  completed[ITAGS] := false;
end;

rule "software enables context"
  context = ContextInvalid
==>
begin
  context := ContextValid;
end;

-- Slice

rule "slice receives completion"
  completion.valid
==>
begin
  if miss.state != MissOutstanding then
    error "completion for a miss entry with no request outstanding";
  endif;

  if miss.flushed then
    miss.state := MissReplay;
    miss.fault_replay := true;
  elsif !completion.success then
    miss.state := MissReplay;
    miss.fault_replay := true;
  elsif miss.stale & STALE_MARK then
    miss.state := MissRequest;
  else
    cache_valid := true;
    cache_marks := completion.marks;
    miss.state := MissReplay;
    miss.fault_replay := false;
  endif;

  completion.valid := false;
  undefine completion.success;
  undefine completion.marks;
end;

ruleset a: Access do
  rule "slice replays parked lookup"
    miss.state = MissReplay & miss.parked[a] & lane_count < LANE_DEPTH
  ==>
  begin
    miss.parked[a] := false;
    if miss.fault_replay | (slice_flush_mode & SLICE_FLUSH_FAULT) then
      if miss.flushed then
        assert access[a].marks[ITAGS] "flush fault for a lookup of the new context";
      endif;
      lane_push(a, true, no_marks());
    elsif cache_valid then
      lane_push(a, false, merged(cache_marks, access[a].marks));
    else
      miss.parked[a] := true;
      miss.state := MissRequest;
    endif;
    if miss.state = MissReplay & parked_count() = 0 then
      miss_free();
    endif;
  end;
endruleset;

rule "slice probes"
  slice_broadcast != NoBroadcast & !slice_probed
==>
begin
  cache_valid := false;
  undefine cache_marks;
  if miss.state != MissFree then
    miss.stale := true;
    if slice_broadcast = FlushBroadcast then miss.flushed := true; endif;
  endif;
  if slice_broadcast = FlushBroadcast then slice_flush_mode := true; endif;
  slice_probed := true;
end;

rule "slice acknowledges"
  slice_probed & lane_count < LANE_DEPTH &
  (slice_broadcast = InvalidateBroadcast | miss.state = MissFree | !ACK_WAITS_FOR_MISS)
==>
begin
  lane[lane_count].kind := Acknowledge;
  lane_count := lane_count + 1;
  slice_broadcast := NoBroadcast;
  slice_probed := false;
  slice_flush_mode := false;
end;

-- Response lane at R1

rule "lane delivers acknowledge"
  lane_count > 0 & lane[0].kind = Acknowledge
==>
begin
  if phase = PhaseIdle | acknowledged then
    error "acknowledge without a broadcast";
  endif;
  acknowledged := true;
  lane_pop();
end;

rule "lane delivers fault"
  lane_count > 0 & lane[0].kind = Response & lane[0].fault
==>
var a: Access;
begin
  a := lane[0].access;
  if access[a].state != InSlice then
    error "response to an access that is not waiting";
  endif;
  access[a].state := Idle;
  undefine access[a].marks;
  lane_pop();
end;

ruleset h: Handle do
  rule "lane delivers translation"
    lane_count > 0 & lane[0].kind = Response & !lane[0].fault &
    handle_state[h] = HandleInLane
  ==>
  var a: Access;
  begin
    a := lane[0].access;
    if access[a].state != InSlice then
      error "response to an access that is not waiting";
    endif;
    for b: Access do
      if access[b].state = Holding then
        assert access[b].handle != h "handle given to two accesses";
      endif;
    endfor;
    handle_state[h] := HandleAllocated;
    access[a].state := Holding;
    access[a].handle := h;
    access[a].marks := lane[0].marks;
    lane_pop();
  end;

  rule "tracker pushes free handle"
    handle_state[h] = HandleFree
  ==>
  begin
    handle_state[h] := HandleInLane;
  end;
endruleset;

-- Tracker

rule "tracker starts queue head"
  phase = PhaseIdle & queue_count > 0 & slice_broadcast = NoBroadcast
==>
var i: ITag;
begin
  i := queue[0].itag;
  if queue[0].none then
    completion_message[i] := true;
  else
    phase := PhaseInvalidate;
    phase_itag := i;
    slice_broadcast := InvalidateBroadcast;
  endif;
  for j: 0 .. QUEUE_DEPTH-2 do queue[j] := queue[j+1]; endfor;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

rule "tracker starts flush"
  phase = PhaseIdle & context = ContextFlushing & !flush_started &
  slice_broadcast = NoBroadcast
==>
begin
  phase := PhaseFlush;
  flush_started := true;
  slice_broadcast := FlushBroadcast;
end;

rule "tracker compares"
  phase != PhaseIdle & acknowledged
==>
var k: Mark;
begin
  if phase = PhaseFlush then k := ITAGS; else k := phase_itag; endif;
  drain[k].armed := true;
  for h: Handle do
    drain[k].vector[h] := handle_state[h] = HandleAllocated & COMPARE_ALLOCATED;
  endfor;
  phase := PhaseIdle;
  undefine phase_itag;
  acknowledged := false;
end;

ruleset k: Mark do
  rule "tracker drains"
    drain[k].armed & forall h: Handle do !drain[k].vector[h] endforall
  ==>
  begin
    drain[k].armed := false;
    undefine drain[k].vector;
    if k = ITAGS then
      context := ContextInvalid;
      flush_started := false;
      completed[ITAGS] := true;
    else
      completion_message[k] := true;
    endif;
  end;
endruleset;

-- Properties

invariant "data: no completed invalidation leaves a usable copy"
  forall k: Mark do
    completed[k] ->
      (!(cache_valid & cache_marks[k]) &
       forall i: 0 .. LANE_DEPTH-1 do
         (i < lane_count & lane[i].kind = Response & !lane[i].fault) -> !lane[i].marks[k]
       endforall)
  endforall;

invariant "order: a completion waits for every covered access"
  forall k: Mark do
    completed[k] ->
      forall a: Access do
        access[a].state = Holding -> !access[a].marks[k]
      endforall
  endforall;

invariant "ownership: an allocated handle belongs to exactly one access"
  forall h: Handle do
    (handle_state[h] = HandleAllocated) =
      (exists a: Access do access[a].state = Holding & access[a].handle = h endexists)
  endforall;

invariant "ownership: an access is parked at most once"
  forall a: Access do
    miss.parked[a] -> access[a].state = InSlice
  endforall;

liveness "deadlock: every lookup and invalidation can finish"
  (forall a: Access do access[a].state = Idle endforall) &
  (forall i: ITag do !itag_outstanding[i] endforall) &
  context != ContextFlushing;
