-- Slice and tracker pipeline model

const
  ACCESSES: 2;
  WAYS: 1;
  ENTRIES: 2;
  HANDLES: 1;
  PAGES: 2;
  LANE_DEPTH: 2;

  -- rule switches, each true in the design
  TWO_PASS_FILL: true;
  VALID_BYPASS: true;
  EXPLICIT_VALID: true;
  SERIAL_FILL: true;
  PERMISSION_UNION: true;
  REPLAY_REARM: true;
  REPLAY_CREDIT: true;
  ENTRY_HELD_TO_S4: true;
  STALE_MARK: true;
  STALE_SAME_CYCLE: true;
  UNION_SKIPS_CLEARED_WAY: true;
  STICKY_FLUSH_MARK: true;
  SLICE_FLUSH_FAULT: true;
  FLUSHED_ENTRY_FAULTS: true;
  ACK_WAITS_FOR_MISS: true;
  ACK_BEHIND_PROBE: true;
  COMPARE_ALLOCATING: true;
  COMPARE_SKIPS_RETIRING: true;

type
  Access: 0 .. ACCESSES-1;
  Way: 0 .. WAYS-1;
  Entry: 0 .. ENTRIES-1;
  Handle: 0 .. HANDLES-1;
  Page: 0 .. PAGES-1;
  -- new lookups: none, access 0 reads or writes page 0 or reads page 1,
  -- access 1 reads or writes page 0
  Lookup: 0 .. 5;
  -- mark 0 follows the one ITag, mark 1 the context flush
  Mark: 0 .. 1;
  Marks: array [Mark] of boolean;

  WayRecord: record
    tag: Page;
    write: boolean;
    marks: Marks;
  end;

  EntryState: enum { Free, Request, Outstanding, FillWait, FillRead, WriteWait,
                     FillWrite, Replay, FaultReplay };
  EntryRecord: record
    state: EntryState;
    page: Page;
    no_write: boolean;
    stale: boolean;
    flushed: boolean;
    old_context: boolean;
    success: boolean;
    write: boolean;
    marks: Marks;
    way: Way;
    merge: boolean;
    merge_write: boolean;
    merge_marks: Marks;
  end;

  Op: enum { OpNone, OpLookup, OpReplay, OpFillRead, OpFillWrite, OpProbe };
  Result: enum { ResultHit, ResultFault, ResultMiss };
  StageRecord: record
    op: Op;
    access: Access;
    page: Page;
    write: boolean;
    entry: Entry;
    fault: boolean;
    all: boolean;
    flush: boolean;
    hit: boolean;
    way: Way;
    hit_write: boolean;
    hit_marks: Marks;
    match: array [Way] of boolean;
    result: Result;
  end;

  ItemKind: enum { Response, Acknowledge };
  LaneItem: record
    kind: ItemKind;
    access: Access;
    fault: boolean;
    page: Page;
    marks: Marks;
  end;

  ResponseRegister: record
    valid: boolean;
    access: Access;
    fault: boolean;
    handle: Handle;
    page: Page;
    marks: Marks;
  end;

  AccessState: enum { Idle, AtP2, InSlice, Holding };
  AccessRecord: record
    state: AccessState;
    page: Page;
    write: boolean;
    marks: Marks;
    handle: Handle;
    parked: boolean;
    entry: Entry;
  end;

  HandleState: enum { HandleFree, HandleInLane, HandleTaken, HandleAllocated };
  ContextState: enum { ContextValid, ContextFlushing, ContextInvalid };
  Phase: enum { PhaseIdle, PhaseInvalidate, PhaseFlush };

  Broadcast: record
    valid: boolean;
    flush: boolean;
    all: boolean;
    page: Page;
  end;

  Drain: record
    armed: boolean;
    vector: array [Handle] of boolean;
  end;

var
  -- engines, host and software
  access: array [Access] of AccessRecord;
  context: ContextState;
  itag_outstanding: boolean;
  completed: Marks;

  -- slice tables
  way: array [Way] of WayRecord;
  valid: array [Way] of boolean;
  lru: Way;
  write_granted: array [Way] of boolean;
  entry: array [Entry] of EntryRecord;
  s1: StageRecord;
  s2: StageRecord;
  s3: StageRecord;
  s4: StageRecord;
  pending: Broadcast;
  flush_active: boolean;
  ack_waiting: boolean;

  -- response lane and R1, R2
  lane: array [0 .. LANE_DEPTH-1] of LaneItem;
  lane_count: 0 .. LANE_DEPTH;
  r2: ResponseRegister;
  lane_ack: boolean;

  -- tracker
  queue: Broadcast;
  queue_none: boolean;
  phase: Phase;
  flush_started: boolean;
  handle_state: array [Handle] of HandleState;
  drain: array [Mark] of Drain;


-- Helpers

function issued_access(n: Lookup): 0 .. ACCESSES;
begin
  if n = 0 then return ACCESSES; endif;
  if n <= 3 then return 0; endif;
  return 1;
end;

function issued_page(n: Lookup): Page;
begin
  if n = 3 then return 1; endif;
  return 0;
end;

function issued_write(n: Lookup): boolean;
begin
  return n = 2 | n = 5;
end;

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

function covers(all: boolean; target: Page; page: Page): boolean;
begin
  return all | target = page;
end;

procedure clear_stage(var s: StageRecord);
begin
  undefine s;
  s.op := OpNone;
end;

function carries_translation(s: StageRecord): boolean;
begin
  return (s.op = OpLookup | s.op = OpReplay) & !isundefined(s.hit) & s.hit;
end;

function needs_credit(s: StageRecord): boolean;
begin
  return s.op = OpLookup | s.op = OpProbe | (s.op = OpReplay & REPLAY_CREDIT);
end;

function replays_in_flight(e: Entry): 0 .. 4;
var n: 0 .. 4;
begin
  n := 0;
  if s1.op = OpReplay & s1.entry = e then n := n + 1; endif;
  if s2.op = OpReplay & s2.entry = e then n := n + 1; endif;
  if s3.op = OpReplay & s3.entry = e then n := n + 1; endif;
  if s4.op = OpReplay & s4.entry = e then n := n + 1; endif;
  return n;
end;

function parked_on(e: Entry): 0 .. ACCESSES;
var n: 0 .. ACCESSES;
begin
  n := 0;
  for a: Access do
    if access[a].state = InSlice & access[a].parked then
      if access[a].entry = e then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- A write pass in S2 or S3 has written the SRAM but not yet the valid bit,
-- which no lookup can see because the bypass gives S2 the S3 write
function rewriting(w: Way): boolean;
begin
  return (s2.op = OpFillWrite & s2.way = w) | (s3.op = OpFillWrite & s3.way = w);
end;

procedure free_entry(e: Entry);
begin
  undefine entry[e];
  entry[e].state := Free;
end;

procedure lane_push(item: LaneItem);
begin
  assert lane_count < LANE_DEPTH "response lane overflow";
  lane[lane_count] := item;
  lane_count := lane_count + 1;
end;

procedure respond(s: StageRecord);
var item: LaneItem;
begin
  undefine item;
  item.kind := Response;
  item.access := s.access;
  item.fault := s.result = ResultFault;
  if item.fault then
    undefine item.marks;
  else
    item.page := s.page;
    item.marks := merged(s.hit_marks, access[s.access].marks);
  endif;
  lane_push(item);
end;

procedure push_acknowledge();
var item: LaneItem;
begin
  undefine item;
  item.kind := Acknowledge;
  lane_push(item);
end;

procedure park(a: Access; e: Entry);
begin
  access[a].parked := true;
  access[a].entry := e;
end;

-- Allocate or merge a miss at S4; returns false when no entry is free.
function place_miss(a: Access; p: Page; w: boolean): boolean;
begin
  for e: Entry do
    if entry[e].state != Free & entry[e].state != Replay & entry[e].state != FaultReplay &
       entry[e].page = p & (!w | !entry[e].no_write) then
      park(a, e);
      return true;
    endif;
  endfor;
  for e: Entry do
    if entry[e].state = Free then
      entry[e].state := Request;
      entry[e].page := p;
      entry[e].no_write := !w;
      entry[e].stale := false;
      entry[e].flushed := false;
      entry[e].old_context := access[a].marks[1];
      park(a, e);
      return true;
    endif;
  endfor;
  return false;
end;

-- Set mark k on every copy of a covered translation that exists now.
procedure mark_copies(k: Mark; all: boolean; p: Page);
begin
  for w: Way do
    if !isundefined(way[w].tag) then
      if covers(all, p, way[w].tag) then way[w].marks[k] := true; endif;
    endif;
  endfor;
  for e: Entry do
    if entry[e].state != Free then
      if covers(all, p, entry[e].page) & !isundefined(entry[e].marks[0]) then
        entry[e].marks[k] := true;
      endif;
      if !isundefined(entry[e].merge_marks[0]) & covers(all, p, entry[e].page) then
        entry[e].merge_marks[k] := true;
      endif;
    endif;
  endfor;
  if carries_translation(s3) then
    if covers(all, p, s3.page) then s3.hit_marks[k] := true; endif;
  endif;
  if (s4.op = OpLookup | s4.op = OpReplay) & s4.result = ResultHit then
    if covers(all, p, s4.page) then s4.hit_marks[k] := true; endif;
  endif;
  if s3.op = OpFillRead & !isundefined(s3.hit_marks[0]) then
    if covers(all, p, s3.page) then s3.hit_marks[k] := true; endif;
  endif;
  for i: 0 .. LANE_DEPTH-1 do
    if i < lane_count then
      if lane[i].kind = Response & !lane[i].fault & covers(all, p, lane[i].page) then
        lane[i].marks[k] := true;
      endif;
    endif;
  endfor;
  if r2.valid & !r2.fault then
    if covers(all, p, r2.page) then r2.marks[k] := true; endif;
  endif;
  for a: Access do
    if access[a].state = Holding & covers(all, p, access[a].page) then
      access[a].marks[k] := true;
    endif;
  endfor;
end;

-- Clear mark k everywhere before its next use.
procedure clear_mark(k: Mark);
begin
  for w: Way do
    if !isundefined(way[w].marks[0]) then way[w].marks[k] := false; endif;
  endfor;
  for e: Entry do
    if !isundefined(entry[e].marks[0]) then entry[e].marks[k] := false; endif;
    if !isundefined(entry[e].merge_marks[0]) then entry[e].merge_marks[k] := false; endif;
  endfor;
  if !isundefined(s3.hit_marks[0]) then s3.hit_marks[k] := false; endif;
  if !isundefined(s4.hit_marks[0]) then s4.hit_marks[k] := false; endif;
  for i: 0 .. LANE_DEPTH-1 do
    if i < lane_count then
      if lane[i].kind = Response & !lane[i].fault then lane[i].marks[k] := false; endif;
    endif;
  endfor;
  if r2.valid & !r2.fault then r2.marks[k] := false; endif;
  for a: Access do
    if access[a].state != Idle then access[a].marks[k] := false; endif;
  endfor;
end;

-- Initial state

startstate "reset"
begin
  for a: Access do
    undefine access[a];
    access[a].state := Idle;
  endfor;
  context := ContextValid;
  itag_outstanding := false;
  completed := no_marks();

  undefine way;
  for w: Way do
    valid[w] := false;
    write_granted[w] := false;
  endfor;
  lru := 0;
  for e: Entry do free_entry(e); endfor;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  undefine pending;
  pending.valid := false;
  flush_active := false;
  ack_waiting := false;

  undefine lane;
  lane_count := 0;
  undefine r2;
  r2.valid := false;
  lane_ack := false;

  undefine queue;
  queue.valid := false;
  undefine queue_none;
  phase := PhaseIdle;
  flush_started := false;
  for h: Handle do handle_state[h] := HandleInLane; endfor;
  for k: Mark do
    drain[k].armed := false;
    undefine drain[k].vector;
  endfor;
end;

-- One clock cycle with the inputs of that cycle

ruleset lookup: Lookup; retire: 0 .. ACCESSES; deliver: 0 .. ENTRIES;
        success: boolean; invalidate: 0 .. 1; software: boolean; grant: Access do
rule "clock"
  -- keep the inputs canonical so that each cycle is explored once
  (lookup > 0 -> (access[issued_access(lookup)].state = Idle & context = ContextValid)) &
  (retire < ACCESSES -> access[retire].state = Holding) &
  (deliver < ENTRIES -> entry[deliver].state = Outstanding) &
  (!success -> exists e: Entry do entry[e].state = Request endexists) &
  (invalidate > 0 -> !itag_outstanding) &
  (software -> context = ContextValid) &
  (grant = 1 -> (access[0].state = AtP2 & access[1].state = AtP2))
==>
var
  valid_before: array [Way] of boolean;
  lru_before: Way;
  stale_before: array [Entry] of boolean;
  allocated_before: array [Handle] of boolean;
  retired: 0 .. HANDLES;
  chosen: Way;
  found: boolean;
  sender: 0 .. ENTRIES;
  reserved: 0 .. 8;
  winner: 0 .. ACCESSES;
  x: StageRecord;
  item: LaneItem;
  h: Handle;
  k: Mark;
  arriving: Access;
begin
  for w: Way do valid_before[w] := valid[w]; endfor;
  lru_before := lru;
  for e: Entry do
    stale_before[e] := entry[e].state != Free & !isundefined(entry[e].stale);
    if stale_before[e] then stale_before[e] := entry[e].stale; endif;
  endfor;
  for hh: Handle do allocated_before[hh] := handle_state[hh] = HandleAllocated; endfor;
  sender := ENTRIES;
  for e: Entry do
    if sender = ENTRIES & entry[e].state = Request then sender := e; endif;
  endfor;

  -- Change the mapping and send the invalidation
  if invalidate > 0 then
    clear_mark(0);
    mark_copies(0, false, 0);
    completed[0] := false;
    itag_outstanding := true;
  endif;

  -- Clear the context
  if software then
    if context = ContextValid then
      context := ContextFlushing;
      clear_mark(1);
      mark_copies(1, true, 0);
      for a: Access do
        if access[a].state != Idle then access[a].marks[1] := true; endif;
      endfor;
      for e: Entry do
        if entry[e].state != Free then entry[e].old_context := true; endif;
      endfor;
      completed[1] := false;
    endif;
  endif;

  -- Retire a handle
  retired := HANDLES;
  if retire < ACCESSES then
    h := access[retire].handle;
    if handle_state[h] != HandleAllocated then
      error "retirement of a handle that is not in the log";
    endif;
    handle_state[h] := HandleFree;
    retired := h;
    for kk: Mark do
      if drain[kk].armed then drain[kk].vector[h] := false; endif;
    endfor;
    undefine access[retire];
    access[retire].state := Idle;
  endif;

  -- Fault lookups at P2 whose context flush has begun
  for a: Access do
    if access[a].state = AtP2 then
      if (STICKY_FLUSH_MARK & access[a].marks[1]) |
         (!STICKY_FLUSH_MARK & context = ContextFlushing) then
        undefine access[a];
        access[a].state := Idle;
      endif;
    endif;
  endfor;

  -- Drive the response at R2
  if r2.valid then
    if access[r2.access].state != InSlice | access[r2.access].parked then
      error "response to an access that is not waiting";
    endif;
    if r2.fault then
      undefine access[r2.access];
      access[r2.access].state := Idle;
    else
      access[r2.access].state := Holding;
      access[r2.access].handle := r2.handle;
      access[r2.access].marks := merged(r2.marks, access[r2.access].marks);
    endif;
    undefine r2;
    r2.valid := false;
  endif;

  -- Drain vectors that emptied
  for kk: Mark do
    if drain[kk].armed & forall hh: Handle do !drain[kk].vector[hh] endforall then
      drain[kk].armed := false;
      undefine drain[kk].vector;
      if kk = 0 then
        itag_outstanding := false;
        completed[0] := true;
      else
        context := ContextInvalid;
        flush_started := false;
        completed[1] := true;
      endif;
    endif;
  endfor;

  -- Compare after the acknowledge, with the allocations of this cycle
  if lane_ack then
    if phase = PhaseIdle then error "acknowledge without a broadcast"; endif;
    if phase = PhaseFlush then k := 1; else k := 0; endif;
    drain[k].armed := true;
    for hh: Handle do
      drain[k].vector[hh] :=
        (handle_state[hh] = HandleAllocated) |
        (handle_state[hh] = HandleTaken & COMPARE_ALLOCATING) |
        (allocated_before[hh] & !COMPARE_SKIPS_RETIRING);
    endfor;
    phase := PhaseIdle;
    lane_ack := false;
  endif;

  -- Write this cycle's allocations into the log
  for hh: Handle do
    if handle_state[hh] = HandleTaken then handle_state[hh] := HandleAllocated; endif;
  endfor;

  -- Take the lane head at R1
  if lane_count > 0 then
    item := lane[0];
    found := true;
    if item.kind = Acknowledge then
      lane_ack := true;
    elsif item.fault then
      r2.valid := true;
      r2.access := item.access;
      r2.fault := true;
    else
      found := false;
      for hh: Handle do
        if !found & handle_state[hh] = HandleInLane then
          found := true;
          for a: Access do
            if access[a].state = Holding then
              assert access[a].handle != hh "handle given to two accesses";
            endif;
          endfor;
          handle_state[hh] := HandleTaken;
          r2.valid := true;
          r2.access := item.access;
          r2.fault := false;
          r2.handle := hh;
          r2.page := item.page;
          r2.marks := item.marks;
        endif;
      endfor;
    endif;
    if found then
      for i: 0 .. LANE_DEPTH-2 do lane[i] := lane[i+1]; endfor;
      undefine lane[LANE_DEPTH-1];
      lane_count := lane_count - 1;
    endif;
  endif;

  -- S4: respond, search the miss table, mark stale entries
  x := s4;
  if x.op = OpLookup | x.op = OpReplay then
    if x.result != ResultMiss then
      respond(x);
    elsif x.op = OpLookup then
      if !place_miss(x.access, x.page, x.write) then error "miss table overflow"; endif;
    elsif REPLAY_REARM then
      if entry[x.entry].state = Free then
        error "a replay that missed again found its miss entry freed";
      endif;
      park(x.access, x.entry);
      if entry[x.entry].state = Replay then entry[x.entry].state := Request; endif;
    elsif !place_miss(x.access, x.page, x.write) then
      error "a replay that missed again found no free miss entry";
    endif;
  elsif x.op = OpProbe then
    for e: Entry do
      if entry[e].state != Free & STALE_MARK then
        if covers(x.all, x.page, entry[e].page) then
          entry[e].stale := true;
          if x.flush then entry[e].flushed := true; endif;
        endif;
      endif;
    endfor;
    if x.flush then
      ack_waiting := true;
    elsif ACK_BEHIND_PROBE then
      push_acknowledge();
    endif;
  endif;

  -- Push a flush acknowledge once no miss entry of the context is left
  if ack_waiting & (!ACK_WAITS_FOR_MISS | forall e: Entry do entry[e].state = Free endforall) then
    push_acknowledge();
    ack_waiting := false;
    flush_active := false;
  endif;

  -- S3: decide, update valid and pseudo-LRU
  x := s3;
  if x.op = OpLookup | x.op = OpReplay then
    if x.fault then
      x.result := ResultFault;
    elsif x.hit then
      if x.write & !x.hit_write then
        if x.op = OpReplay & !isundefined(entry[x.entry].write) then
          if entry[x.entry].write then
            error "a write replay faulted on a page that its own fill made writable";
          endif;
        endif;
        x.result := ResultFault;
      else
        x.result := ResultHit;
      endif;
      lru := (x.way + 1) % WAYS;
    else
      x.result := ResultMiss;
    endif;
  elsif x.op = OpFillRead then
    entry[x.entry].way := x.way;
    entry[x.entry].merge := x.hit;
    if x.hit then
      entry[x.entry].merge_write := x.hit_write;
      entry[x.entry].merge_marks := x.hit_marks;
    endif;
    if !TWO_PASS_FILL then
      valid[x.way] := !entry[x.entry].stale;
      write_granted[x.way] := false;
    endif;
    entry[x.entry].state := WriteWait;
  elsif x.op = OpFillWrite then
    found := stale_before[x.entry];
    if TWO_PASS_FILL then
      if EXPLICIT_VALID | !found then
        valid[x.way] := !found;
      endif;
    endif;
    if entry[x.entry].no_write then
      write_granted[x.way] := write_granted[x.way] & valid[x.way] & entry[x.entry].merge;
    else
      write_granted[x.way] := valid[x.way] & way[x.way].write;
    endif;
    lru := (x.way + 1) % WAYS;
    if found & entry[x.entry].flushed & FLUSHED_ENTRY_FAULTS then
      entry[x.entry].state := FaultReplay;
    elsif found then
      entry[x.entry].state := Request;
    else
      entry[x.entry].state := Replay;
    endif;
  elsif x.op = OpProbe then
    for w: Way do
      if x.match[w] then
        valid[w] := false;
        write_granted[w] := false;
        for e: Entry do
          if entry[e].state = WriteWait & UNION_SKIPS_CLEARED_WAY then
            if entry[e].way = w then
              entry[e].merge := false;
              undefine entry[e].merge_write;
              undefine entry[e].merge_marks;
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endif;

  -- Advance S3 to S4 with only the fields that S4 reads
  if x.op = OpFillRead | x.op = OpFillWrite then
    clear_stage(x);
  elsif x.op = OpProbe then
    undefine x.match;
  elsif x.op = OpLookup | x.op = OpReplay then
    undefine x.way;
    undefine x.hit_write;
    undefine x.match;
    undefine x.fault;
    undefine x.hit;
    if x.result != ResultHit then undefine x.hit_marks; endif;
    if x.result = ResultFault then undefine x.page; undefine x.write; endif;
    if x.op = OpLookup then undefine x.entry; endif;
  endif;
  s4 := x;

  -- S2: read valid and pseudo-LRU beside the way data
  x := s2;
  if x.op = OpLookup | x.op = OpReplay | x.op = OpFillRead | x.op = OpProbe then
    if VALID_BYPASS then
      for w: Way do valid_before[w] := valid[w]; endfor;
      lru_before := lru;
    endif;
    x.hit := false;
    for w: Way do
      if x.op != OpProbe & !x.hit & valid_before[w] & !isundefined(way[w].tag) then
        if way[w].tag = x.page then
          x.hit := true;
          x.way := w;
          x.hit_write := way[w].write;
          x.hit_marks := way[w].marks;
        endif;
      endif;
    endfor;
    if x.op = OpFillRead & !x.hit then
      found := false;
      for w: Way do
        if !found & !valid_before[w] then
          found := true;
          x.way := w;
        endif;
      endfor;
      if !found then x.way := lru_before; endif;
    endif;
    if x.op = OpProbe then
      undefine x.hit;
      for w: Way do
        x.match[w] := !isundefined(way[w].tag);
        if x.match[w] then x.match[w] := covers(x.all, x.page, way[w].tag); endif;
      endfor;
    endif;
  endif;
  s3 := x;

  -- S1: the write pass writes the way SRAM
  x := s1;
  if x.op = OpFillWrite then
    chosen := entry[x.entry].way;
    way[chosen].tag := entry[x.entry].page;
    way[chosen].write := entry[x.entry].write;
    way[chosen].marks := entry[x.entry].marks;
    if entry[x.entry].merge & PERMISSION_UNION then
      way[chosen].write := entry[x.entry].write | entry[x.entry].merge_write;
      way[chosen].marks := merged(entry[x.entry].marks, entry[x.entry].merge_marks);
    endif;
    x.way := chosen;
    entry[x.entry].state := FillWrite;
  endif;
  s2 := x;

  -- Receive a translation completion
  if deliver < ENTRIES then
    if entry[deliver].flushed & FLUSHED_ENTRY_FAULTS then
      entry[deliver].state := FaultReplay;
    elsif !entry[deliver].success then
      entry[deliver].state := FaultReplay;
    elsif entry[deliver].stale then
      entry[deliver].state := Request;
    else
      entry[deliver].state := FillWait;
    endif;
  endif;

  -- Free entries whose last replay has left S4
  for e: Entry do
    if (entry[e].state = Replay | entry[e].state = FaultReplay) & parked_on(e) = 0 &
       (replays_in_flight(e) = 0 | !ENTRY_HELD_TO_S4) then
      free_entry(e);
    endif;
  endfor;

  -- Select the operation that enters S1
  reserved := lane_count;
  if needs_credit(s2) then reserved := reserved + 1; endif;
  if needs_credit(s3) then reserved := reserved + 1; endif;
  if needs_credit(s4) then reserved := reserved + 1; endif;
  if ack_waiting then reserved := reserved + 1; endif;
  clear_stage(x);

  if pending.valid & reserved < LANE_DEPTH then
    x.op := OpProbe;
    x.page := pending.page;
    x.all := pending.all;
    x.flush := pending.flush;
    if pending.flush then flush_active := true; endif;
    undefine pending;
    pending.valid := false;
  endif;

  -- Hold the write pass while a probe is in S2 or S3, because the stale mark of
  -- a probe in S4 reaches the write pass's S3 check only one cycle later
  for e: Entry do
    if x.op = OpNone & entry[e].state = WriteWait &
       (!STALE_SAME_CYCLE | (s2.op != OpProbe & s3.op != OpProbe)) then
      x.op := OpFillWrite;
      x.entry := e;
      x.page := entry[e].page;
    endif;
  endfor;

  for e: Entry do
    if x.op = OpNone & entry[e].state = FillWait &
       (!SERIAL_FILL | forall f: Entry do
          entry[f].state != FillRead & entry[f].state != WriteWait & entry[f].state != FillWrite
        endforall) then
      x.op := OpFillRead;
      x.entry := e;
      x.page := entry[e].page;
      entry[e].state := FillRead;
    endif;
  endfor;

  for a: Access do
    if x.op = OpNone & access[a].state = InSlice & access[a].parked &
       (reserved < LANE_DEPTH | !REPLAY_CREDIT) then
      if !isundefined(access[a].entry) then
        if entry[access[a].entry].state = Replay | entry[access[a].entry].state = FaultReplay then
          x.op := OpReplay;
          x.access := a;
          x.entry := access[a].entry;
          x.page := access[a].page;
          x.write := access[a].write;
          x.fault := entry[x.entry].state = FaultReplay | (flush_active & SLICE_FLUSH_FAULT);
          if entry[x.entry].state = FaultReplay & entry[x.entry].flushed then
            assert access[a].marks[1] "flush fault for a lookup of the new context";
          endif;
          access[a].parked := false;
          undefine access[a].entry;
        endif;
      endif;
    endif;
  endfor;

  winner := ACCESSES;
  if access[grant].state = AtP2 then
    winner := grant;
  else
    for a: Access do
      if winner = ACCESSES & access[a].state = AtP2 then winner := a; endif;
    endfor;
  endif;
  if x.op = OpNone & winner < ACCESSES & reserved < LANE_DEPTH then
    x.op := OpLookup;
    x.access := winner;
    x.page := access[winner].page;
    x.write := access[winner].write;
    x.fault := flush_active & SLICE_FLUSH_FAULT;
    access[winner].state := InSlice;
    access[winner].parked := false;
  endif;

  if x.op = OpProbe & !x.flush & !ACK_BEHIND_PROBE then
    push_acknowledge();
  endif;
  s1 := x;

  -- Send the request that was waiting at the start of the cycle; the host
  -- answers it from its current mapping
  if sender < ENTRIES then
    entry[sender].state := Outstanding;
    entry[sender].stale := false;
    entry[sender].success := success;
    entry[sender].write := success & !entry[sender].no_write;
    entry[sender].marks := no_marks();
    entry[sender].marks[1] := entry[sender].old_context;
    undefine entry[sender].way;
    entry[sender].merge := false;
    undefine entry[sender].merge_write;
    undefine entry[sender].merge_marks;
  endif;

  -- Start the queue head or a flush at the tracker
  if phase = PhaseIdle & !pending.valid then
    if queue.valid & queue_none then
      undefine queue;
      queue.valid := false;
      undefine queue_none;
      itag_outstanding := false;
      completed[0] := true;
    elsif queue.valid then
      phase := PhaseInvalidate;
      pending := queue;
      undefine queue;
      queue.valid := false;
      undefine queue_none;
    elsif context = ContextFlushing & !flush_started & !drain[1].armed then
      phase := PhaseFlush;
      flush_started := true;
      pending.valid := true;
      pending.flush := true;
      pending.all := true;
      pending.page := 0;
    endif;
  endif;

  -- Queue the new invalidation after the PASID match
  if invalidate > 0 then
    queue.valid := true;
    queue.flush := false;
    queue.all := false;
    queue.page := 0;
    queue_none := context = ContextInvalid;
  endif;

  -- Refill the lane's free-handle FIFO
  for hh: Handle do
    if handle_state[hh] = HandleFree & retired != hh then
      handle_state[hh] := HandleInLane;
    endif;
  endfor;

  -- Accept a new lookup into P1 and P2; one matched in the cycle of a context
  -- write still carries the old PASID, so it takes the flush mark
  if lookup > 0 then
    arriving := issued_access(lookup);
    access[arriving].state := AtP2;
    access[arriving].page := issued_page(lookup);
    access[arriving].write := issued_write(lookup);
    access[arriving].marks := no_marks();
    access[arriving].marks[1] := context = ContextFlushing;
    access[arriving].parked := false;
  endif;
end;
endruleset;

-- Properties

invariant "data: a valid way holds a written translation"
  forall w: Way do valid[w] -> !isundefined(way[w].tag) endforall;

invariant "data: a completed invalidation leaves no usable copy"
  forall k: Mark do
    completed[k] ->
      ((forall w: Way do (valid[w] & !rewriting(w)) -> !way[w].marks[k] endforall) &
       (s4.op = OpNone | isundefined(s4.result) | s4.result != ResultHit | !s4.hit_marks[k]) &
       (forall i: 0 .. LANE_DEPTH-1 do
          (i < lane_count) -> (lane[i].kind = Acknowledge | lane[i].fault | !lane[i].marks[k])
        endforall) &
       (!r2.valid | r2.fault | !r2.marks[k]))
  endforall;

invariant "order: a completion waits for every covered access"
  forall k: Mark do
    completed[k] ->
      forall a: Access do access[a].state = Holding -> !access[a].marks[k] endforall
  endforall;

invariant "ownership: an allocated handle belongs to exactly one access"
  forall h: Handle do
    ((handle_state[h] = HandleAllocated | handle_state[h] = HandleTaken) =
      ((exists a: Access do access[a].state = Holding & access[a].handle = h endexists) |
       (r2.valid & !r2.fault & r2.handle = h)))
  endforall;

invariant "ownership: a drain vector waits only for allocated handles"
  forall k: Mark do
    drain[k].armed ->
      forall h: Handle do
        drain[k].vector[h] -> (handle_state[h] = HandleAllocated | handle_state[h] = HandleTaken)
      endforall
  endforall;

invariant "data: no two valid ways hold one page"
  forall v: Way do forall w: Way do
    (v < w & valid[v] & valid[w] & !rewriting(v) & !rewriting(w)) -> way[v].tag != way[w].tag
  endforall endforall;

invariant "data: a granted write permission is kept"
  forall w: Way do (valid[w] & write_granted[w] & !rewriting(w)) -> way[w].write endforall;

