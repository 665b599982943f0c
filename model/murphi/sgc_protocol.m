-- Leaves out: other slices and sets, the connection state of a way, the
-- contents of the trees (a verdict is named by its flow and generation), the
-- committed flags and the empty-bank verdict, walks that run too deep, the
-- drop counter (a drop is an error here), cycle timing, APB and resets.

const
  FLOW_COUNT: 3;
  TAG_COUNT: 3;
  GEN_MOD: 6;              -- smallest even modulus whose stale window holds G-2
  STALE_MAX: 2;            -- GEN_MOD/2 - 1, as 7 is for 16
  PIPE_DEPTH: 2;
  LK_CREDITS: 2;
  WALKER_BUFFER: 1;
  CONTEXT_COUNT: 2;
  OUT_DEPTH: 2;

  -- Software commits only once the idle bank is drained, as the rule load
  -- procedure does. Set false to let a commit go in at any time.
  COMMIT_NEEDS_DRAIN: true;

type
  Flow: scalarset(FLOW_COUNT);
  Tag: scalarset(TAG_COUNT);
  Way: 0..1;
  Gen: 0..GEN_MOD-1;
  Age: 0..GEN_MOD;         -- commits since a generation was current, saturating
  Bank: 0..1;
  Context: scalarset(CONTEXT_COUNT);
  Sequence: 0..OUT_DEPTH-1;

  Verdict: record
    placeholder: boolean;  -- default verdict of a newly allocated way
    flow: Flow;
    gen: Gen;
  end;

  CacheWay: record
    valid: boolean;
    pending: boolean;
    flow: Flow;
    gen: Gen;
    verdict: Verdict;
    age: Age;
  end;

  Phase: enum {
    FREE,
    LOOKUP,                -- accepted, on its way to the slice
    QUEUED,                -- walk request in the slice queue
    BUFFERED,              -- in the walker's request buffer
    DONE,                  -- walked, offered to the ingress
    INSTALL,               -- walker operation on its way to the slice
    OUTPUT                 -- verdict past the merge
  };

  Descriptor: record
    phase: Phase;
    flow: Flow;
    gen: Gen;
    age: Age;              -- only while on its way to the slice
    rights: boolean;
    way: Way;
    fresh: boolean;
    sequence: Sequence;
  end;

var
  generation: Gen;
  ways: array [Way] of CacheWay;
  victim: Way;
  desc: array [Tag] of Descriptor;

  pipe: array [0..PIPE_DEPTH-1] of Tag;
  pipe_count: 0..PIPE_DEPTH;
  request_queue: array [0..LK_CREDITS-1] of Tag;
  request_count: 0..LK_CREDITS;
  walker_buffer: array [0..WALKER_BUFFER-1] of Tag;
  walker_count: 0..WALKER_BUFFER;
  context_busy: array [Context] of boolean;
  context_tag: array [Context] of Tag;
  out_queue: array [0..OUT_DEPTH-1] of Tag;
  out_count: 0..OUT_DEPTH;

  lk_credits: 0..LK_CREDITS;
  walker_credits: 0..WALKER_BUFFER;
  out_credits: 0..OUT_DEPTH;

  drain: array [Bank] of 0..TAG_COUNT;
  written: array [Bank] of boolean;   -- node writes since the bank was last committed
  scrub_running: boolean;
  scrub_stepped: boolean;
  next_fresh: Sequence;
  next_leave: Sequence;
  draining: boolean;       -- no new descriptors, commits or node writes

-- GENERATIONS

function gen_bank(g: Gen): Bank;
begin
  return g % 2;
end;

function idle_bank(): Bank;
begin
  return 1 - generation % 2;
end;

function stored_stale(stamp: Gen; g: Gen): boolean;
var distance: Gen;
begin
  distance := (stamp + GEN_MOD - g) % GEN_MOD;
  return distance >= 1 & distance <= STALE_MAX;
end;

procedure shift_generations();
begin
  generation := (generation + GEN_MOD - 2) % GEN_MOD;
  for w: Way do
    if ways[w].valid then
      ways[w].gen := (ways[w].gen + GEN_MOD - 2) % GEN_MOD;
      if !ways[w].verdict.placeholder then
        ways[w].verdict.gen := (ways[w].verdict.gen + GEN_MOD - 2) % GEN_MOD;
      end;
    end;
  end;
  for t: Tag do
    if desc[t].phase != FREE then
      desc[t].gen := (desc[t].gen + GEN_MOD - 2) % GEN_MOD;
    end;
  end;
end;

function older(age: Age): Age;
begin
  if age < GEN_MOD then
    return age + 1;
  end;
  return age;
end;

-- CHANNELS

procedure pipe_push(t: Tag);
begin
  assert pipe_count < PIPE_DEPTH "ingress pipe overflow";
  pipe[pipe_count] := t;
  pipe_count := pipe_count + 1;
end;

procedure pipe_pop();
begin
  for i := 0 to PIPE_DEPTH - 1 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure out_push(t: Tag);
begin
  assert out_count < OUT_DEPTH "output queue overflow";
  out_queue[out_count] := t;
  out_count := out_count + 1;
  desc[t].phase := OUTPUT;
  drain[gen_bank(desc[t].gen)] := drain[gen_bank(desc[t].gen)] - 1;
end;

procedure queue_request(t: Tag; rights: boolean; w: Way);
begin
  assert request_count < LK_CREDITS "request queue overflow";
  request_queue[request_count] := t;
  request_count := request_count + 1;
  desc[t].phase := QUEUED;
  undefine desc[t].age;
  desc[t].rights := rights;
  if rights then
    desc[t].way := w;
  end;

  -- The lookup reaches the merge without a verdict.
  out_credits := out_credits + 1;
end;

procedure allocate(t: Tag; w: Way);
begin
  ways[w].valid := true;
  ways[w].pending := true;
  ways[w].flow := desc[t].flow;
  ways[w].gen := desc[t].gen;
  ways[w].age := desc[t].age;
  undefine ways[w].verdict;
  ways[w].verdict.placeholder := true;
  queue_request(t, true, w);
end;

-- COUNTS

function phase_count(p: Phase): 0..TAG_COUNT;
var n: 0..TAG_COUNT;
begin
  n := 0;
  for t: Tag do
    if desc[t].phase = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function bank_count(b: Bank): 0..TAG_COUNT;
var n: 0..TAG_COUNT;
begin
  n := 0;
  for t: Tag do
    if desc[t].phase != FREE & desc[t].phase != OUTPUT then
      if gen_bank(desc[t].gen) = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function holds_rights(t: Tag; w: Way): boolean;
begin
  if desc[t].phase = FREE | desc[t].phase = LOOKUP | desc[t].phase = OUTPUT then
    return false;
  end;
  return desc[t].rights & desc[t].way = w;
end;

function installer_count(w: Way): 0..TAG_COUNT;
var n: 0..TAG_COUNT;
begin
  n := 0;
  for t: Tag do
    if holds_rights(t, w) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- START

startstate "reset"
begin
  generation := 0;
  for w: Way do
    undefine ways[w];
    ways[w].valid := false;
  end;
  victim := 0;
  for t: Tag do
    undefine desc[t];
    desc[t].phase := FREE;
  end;
  undefine pipe;
  pipe_count := 0;
  undefine request_queue;
  request_count := 0;
  undefine walker_buffer;
  walker_count := 0;
  for c: Context do
    context_busy[c] := false;
    undefine context_tag[c];
  end;
  undefine out_queue;
  out_count := 0;
  lk_credits := LK_CREDITS;
  walker_credits := WALKER_BUFFER;
  out_credits := OUT_DEPTH;
  for b: Bank do
    drain[b] := 0;
    written[b] := false;
  end;
  scrub_running := false;
  scrub_stepped := false;
  next_fresh := 0;
  next_leave := 0;
  draining := false;
end;

-- INGRESS

ruleset t: Tag; f: Flow do
  rule "accept descriptor"
    !draining & desc[t].phase = FREE
    & pipe_count < PIPE_DEPTH & lk_credits > 0 & out_credits > 0
  ==>
  begin
    undefine desc[t];
    desc[t].phase := LOOKUP;
    desc[t].flow := f;
    desc[t].gen := generation;
    desc[t].age := 0;
    desc[t].fresh := false;
    lk_credits := lk_credits - 1;
    out_credits := out_credits - 1;
    drain[gen_bank(generation)] := drain[gen_bank(generation)] + 1;
    pipe_push(t);
  end;
end;

ruleset c: Context do
  rule "grant walker operation"
    context_busy[c] & desc[context_tag[c]].phase = DONE
    & pipe_count < PIPE_DEPTH & out_credits > 0
  ==>
  begin
    out_credits := out_credits - 1;
    desc[context_tag[c]].phase := INSTALL;
    pipe_push(context_tag[c]);
    context_busy[c] := false;
    undefine context_tag[c];
  end;
end;

-- SLICE

rule "lookup"
  pipe_count > 0 & desc[pipe[0]].phase = LOOKUP
==>
var
  t: Tag;
  hit: boolean;
  w: Way;
  stale: boolean;
  found: boolean;
begin
  t := pipe[0];
  pipe_pop();

  alias d: desc[t] do

  -- way compare
  hit := false;
  for i: Way do
    if ways[i].valid then
      if ways[i].flow = d.flow then
        assert !hit "two ways match one flow";
        hit := true;
        w := i;
      end;
    end;
  end;

  if hit then
    if ways[w].pending then
      queue_request(t, false, 0);
    else
      stale := stored_stale(d.gen, ways[w].gen);
      assert stale = (ways[w].age > d.age) "generation alias";

      if stale then
        ways[w].pending := true;
        ways[w].gen := d.gen;
        ways[w].age := d.age;
        queue_request(t, true, w);
      else
        assert !ways[w].verdict.placeholder "fresh hit returns the default of an allocation";
        assert ways[w].verdict.flow = d.flow "fresh hit returns another flow's verdict";
        assert ways[w].verdict.gen = ways[w].gen "fresh hit returns a verdict of another generation";
        d.fresh := true;
        undefine d.age;
        d.sequence := next_fresh;
        next_fresh := (next_fresh + 1) % OUT_DEPTH;
        lk_credits := lk_credits + 1;
        out_push(t);
      end;
    end;

  else
    -- replacement
    found := false;
    for i: Way do
      if !found & !ways[i].valid then
        found := true;
        w := i;
      end;
    end;
    if !found then
      if !ways[0].pending & !ways[1].pending then
        found := true;
        w := victim;
        victim := 1 - victim;
      else
        for i: Way do
          if !found & !ways[i].pending then
            found := true;
            w := i;
          end;
        end;
      end;
    end;

    if found then
      allocate(t, w);
    else
      queue_request(t, false, 0);
    end;
  end;

  end;
end;

rule "install"
  pipe_count > 0 & desc[pipe[0]].phase = INSTALL
==>
var
  t: Tag;
  w: Way;
begin
  t := pipe[0];
  pipe_pop();

  alias d: desc[t] do
  if d.rights then
    w := d.way;
    if ways[w].valid & ways[w].pending & ways[w].gen = d.gen then
      assert ways[w].flow = d.flow "install lands on another flow";
      ways[w].verdict.placeholder := false;
      ways[w].verdict.flow := d.flow;
      ways[w].verdict.gen := d.gen;
      ways[w].pending := false;
    else
      error "install dropped";
    end;
  end;
  out_push(t);
  end;
end;

rule "send request"
  request_count > 0 & walker_credits > 0
==>
var t: Tag;
begin
  t := request_queue[0];
  for i := 0 to LK_CREDITS - 1 do
    if i + 1 < request_count then
      request_queue[i] := request_queue[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine request_queue[request_count];
  walker_credits := walker_credits - 1;
  lk_credits := lk_credits + 1;

  assert walker_count < WALKER_BUFFER "walker buffer overflow";
  walker_buffer[walker_count] := t;
  walker_count := walker_count + 1;
  desc[t].phase := BUFFERED;
end;

-- WALKER

ruleset c: Context do
  rule "load context"
    !context_busy[c] & walker_count > 0
  ==>
  begin
    context_busy[c] := true;
    context_tag[c] := walker_buffer[0];
    for i := 0 to WALKER_BUFFER - 1 do
      if i + 1 < walker_count then
        walker_buffer[i] := walker_buffer[i + 1];
      end;
    end;
    walker_count := walker_count - 1;
    undefine walker_buffer[walker_count];
    assert walker_credits < WALKER_BUFFER "walker credit returned twice";
    walker_credits := walker_credits + 1;

    -- The whole walk is taken as one step, because a node write checks
    -- every walk that has not yet been loaded.
    assert !written[gen_bank(desc[context_tag[c]].gen)] "walk reads a bank rewritten since its commit";
    desc[context_tag[c]].phase := DONE;
  end;
end;

-- OUTPUT

rule "verdict leaves"
  out_count > 0
==>
var t: Tag;
begin
  t := out_queue[0];
  for i := 0 to OUT_DEPTH - 1 do
    if i + 1 < out_count then
      out_queue[i] := out_queue[i + 1];
    end;
  end;
  out_count := out_count - 1;
  undefine out_queue[out_count];
  out_credits := out_credits + 1;

  alias d: desc[t] do
  if d.fresh then
    assert d.sequence = next_leave "fresh hits leave out of order";
    next_leave := (next_leave + 1) % OUT_DEPTH;
  end;
  undefine d;
  d.phase := FREE;
  end;
end;

-- RULE MEMORY

rule "commit"
  !draining & !scrub_running & (!COMMIT_NEEDS_DRAIN | drain[idle_bank()] = 0)
==>
begin
  generation := (generation + 1) % GEN_MOD;
  written[gen_bank(generation)] := false;
  for w: Way do
    if ways[w].valid then
      ways[w].age := older(ways[w].age);
    end;
  end;
  for t: Tag do
    if desc[t].phase = LOOKUP then
      desc[t].age := older(desc[t].age);
    end;
  end;
  scrub_running := true;
  scrub_stepped := false;

  -- Nothing depends on a generation but its parity and its distance from
  -- the others. Folding G back to 0 or 1 stores equivalent states once.
  if generation >= 2 then
    shift_generations();
  end;
end;

rule "node write"
  !draining & drain[idle_bank()] = 0 & !written[idle_bank()]
==>
begin
  for t: Tag do
    switch desc[t].phase
    case LOOKUP, QUEUED, BUFFERED:
      assert gen_bank(desc[t].gen) != idle_bank() "node write lands in a bank that a walk still reads";
    else
    end;
  end;
  written[idle_bank()] := true;
end;

-- SCRUB

rule "scrub step"
  scrub_running & !scrub_stepped
==>
begin
  for w: Way do
    if ways[w].valid & !ways[w].pending then
      if ways[w].gen != generation & ways[w].gen != (generation + GEN_MOD - 1) % GEN_MOD then
        undefine ways[w];
        ways[w].valid := false;
      end;
    end;
  end;
  scrub_stepped := true;
end;

-- A pass covers 512 sets and outlasts the path from acceptance to stage C,
-- so it cannot end while a descriptor is still on that path.
rule "scrub pass ends"
  scrub_running & scrub_stepped & phase_count(LOOKUP) = 0
==>
begin
  scrub_running := false;
  scrub_stepped := false;
end;

-- INVARIANTS

invariant "one installer per pending way"
  forall w: Way do
    installer_count(w) <= 1
    & ((ways[w].valid & ways[w].pending) -> installer_count(w) = 1)
  end;

invariant "installer owns its way"
  forall t: Tag do
    forall w: Way do
      holds_rights(t, w) ->
        (ways[w].valid & ways[w].pending & ways[w].flow = desc[t].flow & ways[w].gen = desc[t].gen)
    end
  end;

invariant "no generation alias"
  forall w: Way do
    (ways[w].valid & !ways[w].pending) -> ways[w].age <= STALE_MAX
  end;

invariant "lookup credits conserved"
  lk_credits + phase_count(LOOKUP) + request_count = LK_CREDITS
  & request_count = phase_count(QUEUED);

invariant "walker credits conserved"
  walker_credits + walker_count = WALKER_BUFFER
  & walker_count = phase_count(BUFFERED);

invariant "output credits conserved"
  out_credits + phase_count(LOOKUP) + phase_count(INSTALL) + out_count = OUT_DEPTH
  & out_count = phase_count(OUTPUT);

invariant "drain counts"
  forall b: Bank do
    drain[b] = bank_count(b)
  end;

-- DEADLOCK

-- Input stops at any time. Once it has stopped, every rule still enabled
-- makes progress, so a state with no enabled rule that still holds work is a
-- deadlock, and the checker reports it as one.
rule "input stops"
  !draining
==>
begin
  draining := true;
end;

rule "input resumes"
  draining & !scrub_running & forall t: Tag do desc[t].phase = FREE end
==>
begin
  draining := false;
end;
