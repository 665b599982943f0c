-- Leaves out: the other three slices (their descriptors are empty slots
-- here) and the output pool, whose room is taken as always there, the reset
-- clearing and its credit return, and keys and ways. A copy of a set is
-- reduced to its age, and stage C chooses freely whether an operation writes
-- or walks. The walker is reduced to counts, and a walker operation's set is
-- chosen as it enters stage R. Sets, credit pools and the scrub wait are
-- scaled down.

const
  SET_COUNT: 4;            -- even sets in bank 0, odd sets in bank 1
  AGE_MAX: 3;
  WB_CREDITS: 2;
  LK_CREDITS: 3;
  BUFFER_SIZE: WB_CREDITS + 1;
  WALKER_BUFFER: 2;
  CONTEXT_COUNT: 2;
  SCRUB_WAIT: 2;           -- 256 in the design
  RETURN_MAX: 2;           -- what lk_credit and wb_credit carry
  DRAIN_CYCLES: 128;

  -- Stage R compares its set with stage W as well as with the buffer.
  COMPARE_R_WITH_W: true;

type
  SetIndex: 0..SET_COUNT-1;
  -- A copy of a set is held as its age: the number of writes to that set
  -- that stage C has performed since the copy was current. The architectural
  -- copy, updated in order at stage C, is age 0 by definition.
  Age: 0..AGE_MAX;
  Kind: enum { EMPTY, LOOKUP, WALKER, SCRUB };

  StageR: record
    kind: Kind;
    set: SetIndex;
  end;

  StageC: record
    kind: Kind;
    set: SetIndex;
    sram: Age;             -- read data of the operation's bank
    preselect_valid: boolean;
    preselect: Age;        -- P
  end;

  StageW: record
    kind: Kind;
    set: SetIndex;
    age: Age;
    writes: boolean;
    walks: boolean;
  end;

  BufferEntry: record
    set: SetIndex;
    age: Age;
    scrub: boolean;        -- taken by a scrub write, holds no credit
  end;

  State: record
    -- ingress
    desc_ready: boolean;
    grant: boolean;
    slot_owed: boolean;
    ingress: boolean;      -- I
    hash: boolean;         -- H
    dispatch: boolean;     -- D
    walker1: boolean;
    walker2: boolean;
    walker3: boolean;
    lk_count: 0..LK_CREDITS;
    wb_count: 0..WB_CREDITS;

    -- slice
    r: StageR;
    c: StageC;
    w: StageW;
    buffer: array [0..BUFFER_SIZE-1] of BufferEntry;
    buffer_count: 0..BUFFER_SIZE;
    sram: array [SetIndex] of Age;
    lk_return: 0..RETURN_MAX;
    wb_return: 0..RETURN_MAX;
    wb_owed: 0..WB_CREDITS;     -- write returns beyond what wb_credit carried
    queue_count: 0..LK_CREDITS;
    rq_valid: boolean;
    walker_credits: 0..WALKER_BUFFER;
    scrub_next: 0..SET_COUNT;   -- SET_COUNT while no pass runs
    scrub_wait: 0..SCRUB_WAIT-1;
    slot_request: boolean;

    -- walker
    walker_requests: 0..WALKER_BUFFER;
    walking: 0..CONTEXT_COUNT;
    done: 0..CONTEXT_COUNT;
    rq_credit: boolean;

    left_w: 0..SET_COUNT;       -- set of the operation that left W, SET_COUNT if none
  end;

var
  s: State;

-- HELPERS

function bank(set: SetIndex): 0..1;
begin
  return set % 2;
end;

function holds_credit(kind: Kind): boolean;
begin
  return kind = LOOKUP | kind = WALKER;
end;

function scrub_in_buffer(x: State): boolean;
begin
  for i := 0 to BUFFER_SIZE - 1 do
    if i < x.buffer_count then
      if x.buffer[i].scrub then
        return true;
      end;
    end;
  end;
  return false;
end;

function older(age: Age): Age;
begin
  if age < AGE_MAX then
    return age + 1;
  end;
  return age;
end;

procedure age_copies(var x: State; set: SetIndex);
begin
  x.sram[set] := older(x.sram[set]);
  for i := 0 to BUFFER_SIZE - 1 do
    if i < x.buffer_count then
      if x.buffer[i].set = set then
        x.buffer[i].age := older(x.buffer[i].age);
      end;
    end;
  end;
  if x.c.kind != EMPTY then
    if x.c.set = set then
      x.c.sram := older(x.c.sram);
      if x.c.preselect_valid then
        x.c.preselect := older(x.c.preselect);
      end;
    end;
  end;
end;

-- Kind of operation that enters stage R at the next edge.
function entering(x: State): Kind;
begin
  if x.dispatch then
    return LOOKUP;
  elsif x.walker3 then
    return WALKER;
  elsif x.scrub_next < SET_COUNT & !scrub_in_buffer(x)
        & x.r.kind != SCRUB & x.c.kind != SCRUB & x.w.kind != SCRUB then
    return SCRUB;
  end;
  return EMPTY;
end;

-- ONE CLOCK EDGE

procedure step(var x: State; accept: boolean; r_set: SetIndex;
               c_writes: boolean; c_walks: boolean; finish: boolean; scrub_start: boolean);
var
  n: State;
  kind: Kind;
  source: Age;
  leave: 0..BUFFER_SIZE;
  merged: boolean;
  lk_return: 0..4;
  wb_return: 0..WB_CREDITS + 3;
  debt: boolean;
  busy: 0..1;
begin
  n := x;
  lk_return := 0;
  wb_return := 0;
  assert !(x.dispatch & x.walker3) "lookup and walker operation meet at stage R";

  -- stage R
  kind := entering(x);
  undefine n.r;
  n.r.kind := kind;
  if kind = SCRUB then
    n.r.set := x.scrub_next;
  elsif kind != EMPTY then
    n.r.set := r_set;
  end;

  -- SRAM read and preselect
  undefine n.c;
  n.c.kind := x.r.kind;
  if x.r.kind != EMPTY then
    n.c.set := x.r.set;
    n.c.sram := x.sram[x.r.set];
    n.c.preselect_valid := false;
    if COMPARE_R_WITH_W & x.w.kind != EMPTY then
      if x.w.set = x.r.set then
        n.c.preselect_valid := true;
        n.c.preselect := x.w.age;
      end;
    end;
    if !n.c.preselect_valid then
      for i := 0 to BUFFER_SIZE - 1 do
        if i < x.buffer_count then
          if x.buffer[i].set = x.r.set then
            assert !n.c.preselect_valid "two buffer entries for one set";
            n.c.preselect_valid := true;
            n.c.preselect := x.buffer[i].age;
          end;
        end;
      end;
    end;
  end;

  -- stage C
  undefine n.w;
  n.w.kind := x.c.kind;
  if x.c.kind != EMPTY then
    source := x.c.sram;
    if x.c.preselect_valid then
      source := x.c.preselect;
    end;
    if x.w.kind != EMPTY then
      if x.w.set = x.c.set then
        source := x.w.age;
      end;
    end;
    assert source = 0 "stage C sees a stale copy of its set";

    n.w.set := x.c.set;
    n.w.age := 0;
    n.w.writes := c_writes;
    n.w.walks := c_walks & x.c.kind = LOOKUP;

    if holds_credit(x.c.kind) & !c_writes then
      wb_return := wb_return + 1;
    end;
    if x.c.kind = LOOKUP & !n.w.walks then
      lk_return := lk_return + 1;
    end;
  end;

  -- buffer drain
  leave := BUFFER_SIZE;
  for i := 0 to BUFFER_SIZE - 1 do
    if leave = BUFFER_SIZE & i < x.buffer_count then
      if x.r.kind = EMPTY then
        leave := i;
      elsif bank(x.buffer[i].set) != bank(x.r.set) then
        leave := i;
      end;
    end;
  end;
  if leave < BUFFER_SIZE then
    n.sram[x.buffer[leave].set] := x.buffer[leave].age;
    if !x.buffer[leave].scrub then
      wb_return := wb_return + 1;
    end;
    for i := 0 to BUFFER_SIZE - 1 do
      if i >= leave & i + 1 < x.buffer_count then
        n.buffer[i] := x.buffer[i + 1];
      end;
    end;
    n.buffer_count := x.buffer_count - 1;
    undefine n.buffer[n.buffer_count];
  end;

  -- write from W, merging by set
  if x.w.kind != EMPTY then
    if x.w.writes then
      merged := false;
      for i := 0 to BUFFER_SIZE - 1 do
        if i < n.buffer_count then
          if n.buffer[i].set = x.w.set then
            merged := true;
            n.buffer[i].age := x.w.age;
          end;
        end;
      end;
      if merged then
        if holds_credit(x.w.kind) then
          wb_return := wb_return + 1;
        end;
      else
        assert n.buffer_count < BUFFER_SIZE "write buffer overflow";
        n.buffer[n.buffer_count].set := x.w.set;
        n.buffer[n.buffer_count].age := x.w.age;
        n.buffer[n.buffer_count].scrub := x.w.kind = SCRUB;
        n.buffer_count := n.buffer_count + 1;
      end;
    end;
  end;

  -- request queue
  n.rq_valid := false;
  if x.queue_count > 0 & x.walker_credits > 0 then
    n.rq_valid := true;
    n.queue_count := n.queue_count - 1;
    n.walker_credits := n.walker_credits - 1;
    lk_return := lk_return + 1;
  end;
  if x.w.kind = LOOKUP then
    if x.w.walks then
      assert n.queue_count < LK_CREDITS "request queue overflow";
      n.queue_count := n.queue_count + 1;
    end;
  end;
  if x.rq_credit then
    assert n.walker_credits < WALKER_BUFFER "walker credit beyond its pool";
    n.walker_credits := n.walker_credits + 1;
  end;

  assert lk_return <= RETURN_MAX "more lookup credits returned at one edge than lk_credit carries";
  n.lk_return := lk_return;
  wb_return := wb_return + x.wb_owed;
  if wb_return > RETURN_MAX then
    n.wb_return := RETURN_MAX;
    n.wb_owed := wb_return - RETURN_MAX;
  else
    n.wb_return := wb_return;
    n.wb_owed := 0;
  end;

  -- scrub pass
  n.slot_request := false;
  if kind = SCRUB then
    n.scrub_next := x.scrub_next + 1;
    n.scrub_wait := 0;
  elsif x.scrub_next < SET_COUNT then
    if x.scrub_wait = SCRUB_WAIT - 1 then
      n.slot_request := true;
      n.scrub_wait := 0;
    else
      n.scrub_wait := x.scrub_wait + 1;
    end;
  end;
  if scrub_start then
    assert x.scrub_next = SET_COUNT "scrub pass started while one runs";
    n.scrub_next := 0;
    n.scrub_wait := 0;
  end;

  -- walker
  if x.rq_valid then
    assert n.walker_requests < WALKER_BUFFER "walker request buffer overflow";
    n.walker_requests := n.walker_requests + 1;
  end;
  if x.grant then
    assert x.done > 0 "grant without a finished walk";
    n.done := n.done - 1;
  end;
  if finish then
    n.walking := n.walking - 1;
    n.done := n.done + 1;
  end;
  n.rq_credit := false;
  if x.walker_requests > 0 & x.walking + x.done < CONTEXT_COUNT then
    n.walker_requests := n.walker_requests - 1;
    n.walking := n.walking + 1;
    n.rq_credit := true;
  end;

  -- ingress counts
  n.lk_count := x.lk_count + x.lk_return;
  n.wb_count := x.wb_count + x.wb_return;
  if x.ingress then
    n.lk_count := n.lk_count - 1;
    n.wb_count := n.wb_count - 1;
  end;
  if x.walker1 then
    n.wb_count := n.wb_count - 1;
  end;

  -- ingress pipeline
  n.ingress := x.desc_ready & accept;
  n.hash := x.ingress;
  n.dispatch := x.hash;
  n.walker1 := x.grant;
  n.walker2 := x.walker1;
  n.walker3 := x.walker2;

  -- grant, scrub slot and desc_ready
  debt := x.slot_owed | x.slot_request;
  if n.ingress | n.walker1 then
    busy := 1;
  else
    busy := 0;
  end;
  n.grant := false;
  n.desc_ready := false;
  n.slot_owed := debt;
  if x.done > 0 & !x.grant & n.wb_count >= busy + 1 then
    n.grant := true;
  elsif debt then
    n.slot_owed := false;
  else
    n.desc_ready := n.lk_count >= busy + 1 & n.wb_count >= busy + 1;
  end;

  -- every other copy of a set written at stage C ages
  if x.c.kind != EMPTY & c_writes then
    age_copies(n, x.c.set);
  end;

  -- ghost
  if x.w.kind = EMPTY then
    n.left_w := SET_COUNT;
  else
    n.left_w := x.w.set;
  end;

  x := n;
end;

-- DEADLOCK

function stages_empty(x: State): boolean;
begin
  return !x.ingress & !x.hash & !x.dispatch
    & !x.walker1 & !x.walker2 & !x.walker3 & !x.grant
    & x.r.kind = EMPTY & x.c.kind = EMPTY & x.w.kind = EMPTY;
end;

function quiet(x: State): boolean;
begin
  return stages_empty(x)
    & x.buffer_count = 0 & x.queue_count = 0 & !x.rq_valid
    & x.walker_requests = 0 & x.walking = 0 & x.done = 0
    & x.scrub_next = SET_COUNT & !x.slot_owed & !x.slot_request
    & x.wb_owed = 0
    & x.lk_count = LK_CREDITS & x.wb_count = WB_CREDITS
    & x.walker_credits = WALKER_BUFFER;
end;

-- With descriptors and scrub starts stopped, lookups hitting and every walk
-- ending at once, the slice must be empty within a bound. Any one way out
-- will do, because a state that has none is itself reached and checked.
function drains(x: State): boolean;
var
  y: State;
  cycles: 0..DRAIN_CYCLES;
begin
  y := x;
  cycles := 0;
  while !quiet(y) & cycles < DRAIN_CYCLES do
    step(y, false, 0, false, false, y.walking > 0, false);
    cycles := cycles + 1;
  end;
  return quiet(y);
end;

-- START

startstate "after reset"
begin
  undefine s;
  s.desc_ready := true;
  s.grant := false;
  s.slot_owed := false;
  s.ingress := false;
  s.hash := false;
  s.dispatch := false;
  s.walker1 := false;
  s.walker2 := false;
  s.walker3 := false;
  s.lk_count := LK_CREDITS;
  s.wb_count := WB_CREDITS;
  s.r.kind := EMPTY;
  s.c.kind := EMPTY;
  s.w.kind := EMPTY;
  s.buffer_count := 0;
  for i: SetIndex do
    s.sram[i] := 0;
  end;
  s.lk_return := 0;
  s.wb_return := 0;
  s.wb_owed := 0;
  s.queue_count := 0;
  s.rq_valid := false;
  s.walker_credits := WALKER_BUFFER;
  s.scrub_next := SET_COUNT;
  s.scrub_wait := 0;
  s.slot_request := false;
  s.walker_requests := 0;
  s.walking := 0;
  s.done := 0;
  s.rq_credit := false;
  s.left_w := SET_COUNT;
end;

-- CLOCK

ruleset accept: boolean; r_set: SetIndex; c_writes: boolean; c_walks: boolean;
        finish: boolean; scrub_start: boolean do
  rule "edge"
    (s.desc_ready | !accept)
    & (s.dispatch | s.walker3 | r_set = 0)
    & (s.c.kind != EMPTY | !c_writes)
    & (s.c.kind = LOOKUP | !c_walks)
    & (s.walking > 0 | !finish)
    & (s.scrub_next = SET_COUNT | !scrub_start)
  ==>
  var kind: Kind;
  begin
    -- same-set distances at stage R
    kind := entering(s);
    if kind != EMPTY & kind != SCRUB then
      cover "same set at distance 1" s.r.kind != EMPTY & s.r.set = r_set;
      cover "same set at distance 2" s.c.kind != EMPTY & s.c.set = r_set;
      cover "same set at distance 3" s.w.kind != EMPTY & s.w.set = r_set;
      cover "same set at distance 4" s.left_w = r_set;
    end;
    cover "stage C takes W" s.c.kind != EMPTY & s.w.kind != EMPTY & s.w.set = s.c.set;
    cover "stage C takes P" s.c.kind != EMPTY & s.c.preselect_valid
      & !(s.w.kind != EMPTY & s.w.set = s.c.set);
    -- Entries merge by set, so the buffer holds one entry per credit only
    -- when there are more sets than credits.
    cover "write buffer holds one entry per credit" SET_COUNT <= WB_CREDITS | s.buffer_count = WB_CREDITS;
    cover "request queue full" s.queue_count = LK_CREDITS;
    -- Three write returns fall due at one edge only with three credits.
    cover "write return owed" WB_CREDITS < 3 | s.wb_owed > 0;

    step(s, accept, r_set, c_writes, c_walks, finish, scrub_start);
  end;
end;

-- INVARIANTS

function lk_held(x: State): 0..LK_CREDITS + 8;
var n: 0..LK_CREDITS + 8;
begin
  n := x.queue_count + x.lk_return;
  if x.hash then n := n + 1; end;
  if x.dispatch then n := n + 1; end;
  if x.r.kind = LOOKUP then n := n + 1; end;
  if x.c.kind = LOOKUP then n := n + 1; end;
  if x.w.kind = LOOKUP then
    if x.w.walks then n := n + 1; end;
  end;
  return n;
end;

function wb_held(x: State): 0..WB_CREDITS + 12;
var n: 0..WB_CREDITS + 12;
begin
  n := x.wb_return + x.wb_owed;
  if x.hash then n := n + 1; end;
  if x.dispatch then n := n + 1; end;
  if x.walker2 then n := n + 1; end;
  if x.walker3 then n := n + 1; end;
  if holds_credit(x.r.kind) then n := n + 1; end;
  if holds_credit(x.c.kind) then n := n + 1; end;
  if holds_credit(x.w.kind) then
    if x.w.writes then n := n + 1; end;
  end;
  for i := 0 to BUFFER_SIZE - 1 do
    if i < x.buffer_count then
      if !x.buffer[i].scrub then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "lookup credits conserved"
  s.lk_count + lk_held(s) = LK_CREDITS;

invariant "write credits conserved"
  s.wb_count + wb_held(s) = WB_CREDITS;

invariant "walker credits conserved"
  s.walker_credits + s.walker_requests + (s.rq_valid ? 1 : 0) + (s.rq_credit ? 1 : 0) = WALKER_BUFFER;

-- Once input stops, the stages empty for good within a few cycles, so a
-- drain that never ends passes through a state with empty stages. Checking
-- those states alone is enough, and far cheaper.
invariant "everything in flight drains"
  stages_empty(s) -> drains(s);
