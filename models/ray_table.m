const
  RAY_SLOTS: 2;                -- slot s issues its calls on call lane s
  ATTEN_MAX: 2;                -- one unit per translucent hit
  THRESHOLD: 2;
  PENDING_MAX: 11;             -- T1 to T4 on two lanes, the miss queue and T0
  CALL_DEPTH: 3;
  KILL_CYCLES: 5;
  HITS_FIRST_SLOT: 3;          -- hits the core sends a ray before its end marker
  HITS_OTHER_SLOT: 1;
  DRAIN_CYCLES: 20;

type
  RaySlot: 0..RAY_SLOTS-1;
  Lane: 0..1;
  Atten: 0..ATTEN_MAX;
  Pending: 0..PENDING_MAX;
  Calls: 0..CALL_DEPTH;
  Age: 0..KILL_CYCLES;
  Opacity: enum { TRANSLUCENT, OPAQUE, UNKNOWN };
  RayState: enum { FREE, OPEN, COMMITTED };

  -- 0 is no record, otherwise 1 + 4 * slot + 2 * other generation + end marker
  Input: 0..8;

  Carry: record                -- T1, T2, T3 and the miss queue
    valid: boolean;
    slot: RaySlot;
    replayed: boolean;
  end;

  Decide: record               -- T4, with the entry as read in T3
    valid: boolean;
    slot: RaySlot;
    state: Opacity;
    atten: Atten;
    ended: boolean;
  end;

  -- The generation is left out: a record either matches the slot's
  -- generation or carries the other one.
  Ray: record
    state: RayState;
    atten: Atten;
    pending: Pending;
    calls: Calls;
    end_seen: boolean;
    ended: boolean;
    opaque: boolean;
    calls_issued: boolean;
    cancel_owed: boolean;
  end;

  CallQueue: record
    calls: Calls;
    cancel: boolean;           -- a cancel record behind the calls
  end;

  -- Choices for T3 to T5 made before the records at T0 are chosen, which
  -- splits one cycle in two steps and keeps the number of rules small
  Control: record
    state: array [Lane] of Opacity;
    miss: array [Lane] of boolean;
    replay: boolean;
    take: array [Lane] of boolean;
  end;

  -- Reference values, kept apart from the table's own arithmetic
  Shadow: record
    sum: Atten;
    pending: Pending;
    end_seen: boolean;
    opaque: boolean;
    ended: boolean;
    kill_age: Age;             -- cycles since a buffered opaque hit entered
    sent: 0..HITS_FIRST_SLOT;
  end;

var
  table: array [RaySlot] of Ray;
  t1: array [Lane] of Carry;
  t2: array [Lane] of Carry;
  t3: array [Lane] of Carry;
  t4: array [Lane] of Decide;
  misses: Carry;
  queue: array [Lane] of CallQueue;
  results: array [RaySlot] of boolean;
  shadow: array [RaySlot] of Shadow;
  chosen: boolean;
  control: Control;

-- INPUT CODES

function input_slot(i: Input): RaySlot;
begin
  return (i - 1) / 4;
end;

function input_fresh(i: Input): boolean;
begin
  return ((i - 1) / 2) % 2 = 1;
end;

function input_end(i: Input): boolean;
begin
  return (i - 1) % 2 = 1;
end;

-- The core sends the other generation only to a slot whose result has
-- left, and only a few hits before the end marker. Records of the old
-- generation can arrive late at any time.
function opens(i: Input): boolean;
var s: RaySlot;
begin
  s := input_slot(i);
  return table[s].state = FREE | (table[s].state = COMMITTED & input_fresh(i));
end;

function counted(i: Input; s: RaySlot): 0..1;
begin
  if i = 0 then
    return 0;
  end;
  if input_slot(i) != s | input_end(i) then
    return 0;
  end;
  if opens(i) then
    return 1;
  end;
  if table[s].state = OPEN & !input_fresh(i) & !table[s].end_seen then
    return 1;
  end;
  return 0;
end;

function legal_input(i: Input): boolean;
var s: RaySlot;
begin
  if i = 0 then
    return true;
  end;
  s := input_slot(i);
  if table[s].state = FREE then
    return !input_fresh(i);
  end;
  if !input_fresh(i) then
    return true;
  end;
  return table[s].state = OPEN | (table[s].state = COMMITTED & !results[s]);
end;

function legal_inputs(i0: Input; i1: Input): boolean;
var used: 0..HITS_FIRST_SLOT + 2;
begin
  if !(legal_input(i0) & legal_input(i1)) then
    return false;
  end;
  for s: RaySlot do
    if table[s].state = OPEN then
      used := shadow[s].sent;
    else
      used := 0;
    end;
    if used + counted(i0, s) + counted(i1, s) > (s = 0 ? HITS_FIRST_SLOT : HITS_OTHER_SLOT) then
      return false;
    end;
  end;
  return true;
end;

-- HELPERS

procedure clear_carry(var c: Carry);
begin
  c.valid := false;
  undefine c.slot;
  undefine c.replayed;
end;

procedure clear_decide(var d: Decide);
begin
  d.valid := false;
  undefine d.slot;
  undefine d.state;
  undefine d.atten;
  undefine d.ended;
end;

procedure close_ray(s: RaySlot; state: RayState);
begin
  table[s].state := state;
  undefine table[s].atten;
  undefine table[s].pending;
  undefine table[s].calls;
  undefine table[s].end_seen;
  undefine table[s].ended;
  undefine table[s].opaque;
  undefine table[s].calls_issued;
  undefine table[s].cancel_owed;
  undefine shadow[s];
end;

procedure open_ray(s: RaySlot);
begin
  table[s].state := OPEN;
  table[s].atten := 0;
  table[s].pending := 0;
  table[s].calls := 0;
  table[s].end_seen := false;
  table[s].ended := false;
  table[s].opaque := false;
  table[s].calls_issued := false;
  table[s].cancel_owed := false;
  shadow[s].sum := 0;
  shadow[s].pending := 0;
  shadow[s].end_seen := false;
  shadow[s].opaque := false;
  shadow[s].ended := false;
  undefine shadow[s].kill_age;
  shadow[s].sent := 0;
end;

function queued(l: Lane): Calls;
begin
  return queue[l].calls + (queue[l].cancel ? 1 : 0);
end;

-- A call queue with fewer than two free entries holds T0 to T4, so that
-- the two calls T4 can issue in one cycle always fit.
function frozen(): boolean;
begin
  return exists l: Lane do queued(l) + 2 > CALL_DEPTH end;
end;

-- T0 to T2 advance unless a replay takes T3 or a miss finds the queue full
function advancing(): boolean;
var wanted: 0..2;
begin
  if frozen() | control.replay then
    return false;
  end;
  wanted := 0;
  for l: Lane do
    if control.miss[l] then
      wanted := wanted + 1;
    end;
  end;
  return wanted = 0 | (wanted = 1 & !misses.valid);
end;

function in_flight(s: RaySlot): boolean;
begin
  return exists l: Lane do
    (t1[l].valid & t1[l].slot = s) | (t2[l].valid & t2[l].slot = s)
    | (t3[l].valid & t3[l].slot = s) | (t4[l].valid & t4[l].slot = s)
  end | (misses.valid & misses.slot = s);
end;

function saturate(value: 0..ATTEN_MAX * 2 + 2): Atten;
begin
  return value > ATTEN_MAX ? ATTEN_MAX : value;
end;

-- T0 FILTER

-- A record's generation is relative to the slot's at the start of the
-- cycle, so when lane 0 reopens the slot, lane 1 sees it flipped.
procedure enter(i: Input; var out: Carry; var reopened: array [RaySlot] of boolean);
var s: RaySlot;
var fresh: boolean;
begin
  clear_carry(out);
  if i = 0 then
    return;
  end;
  s := input_slot(i);
  fresh := input_fresh(i) != reopened[s];

  if table[s].state = FREE | (table[s].state = COMMITTED & fresh) then
    assert !results[s] "slot reused before its result left";
    reopened[s] := table[s].state = COMMITTED;
    open_ray(s);
  elsif table[s].state = COMMITTED | fresh then
    return;                    -- stale generation, counted
  end;

  if input_end(i) then
    if !table[s].end_seen then
      table[s].end_seen := true;
      shadow[s].end_seen := true;
    end;
    return;
  end;
  if table[s].end_seen then
    return;                    -- hit after the end marker, counted
  end;
  shadow[s].sent := shadow[s].sent + 1;
  if table[s].ended then
    return;
  end;

  if !isundefined(shadow[s].kill_age) then
    assert shadow[s].kill_age < KILL_CYCLES "hit entered five cycles after an opaque hit and was not dropped";
  end;
  shadow[s].pending := shadow[s].pending + 1;
  out.valid := true;
  out.slot := s;
  out.replayed := false;
end;

-- ONE CLOCK CYCLE

procedure clock(i0: Input; i1: Input);
var registered: array [RaySlot] of Ray;
var hold: boolean;
var moving: boolean;
var entry: array [Lane] of Carry;
var reopened: array [RaySlot] of boolean;
var added: array [RaySlot] of Pending;
var decided: array [RaySlot] of Pending;
var issued: array [RaySlot] of 0..CALL_DEPTH + 1;
var done: array [RaySlot] of Calls;
var translucent: 0..2;
var unknown: 0..2;
var opaque: boolean;
var old_atten: Atten;
var old_ended: boolean;
var sum: Atten;
var ends: boolean;
var first: boolean;
begin
  registered := table;
  hold := frozen();
  moving := advancing();
  for s: RaySlot do
    added[s] := 0;
    decided[s] := 0;
    issued[s] := 0;
    done[s] := 0;
    reopened[s] := false;
  end;

  -- CALL PORTS
  for l: Lane do
    if control.take[l] then
      if queue[l].calls > 0 then
        queue[l].calls := queue[l].calls - 1;
        done[l] := 1;
      else
        queue[l].cancel := false;
        done[l] := 1;
      end;
    end;
  end;

  -- T0, lane 0 older than lane 1
  for l: Lane do
    clear_carry(entry[l]);
  end;
  if moving then
    enter(i0, entry[0], reopened);
    enter(i1, entry[1], reopened);
    for l: Lane do
      if entry[l].valid then
        added[entry[l].slot] := added[entry[l].slot] + 1;
      end;
    end;
  end;

  -- T4 DECIDE AND WRITE
  if !hold then
    for s: RaySlot do
      translucent := 0;
      unknown := 0;
      opaque := false;
      first := true;
      for l: Lane do
        if t4[l].valid & t4[l].slot = s then
          if first then
            old_atten := t4[l].atten;
            old_ended := t4[l].ended;
            first := false;
          else
            assert t4[l].atten = old_atten & t4[l].ended = old_ended "two lanes read one ray differently";
          end;
          decided[s] := decided[s] + 1;
          switch t4[l].state
            case TRANSLUCENT: translucent := translucent + 1;
            case OPAQUE: opaque := true;
            case UNKNOWN: unknown := unknown + 1;
          end;
        end;
      end;
      if decided[s] > 0 then
        shadow[s].pending := shadow[s].pending - decided[s];
        if !shadow[s].ended then
          shadow[s].sum := saturate(shadow[s].sum + translucent);
          shadow[s].opaque := opaque;
          shadow[s].ended := opaque | shadow[s].sum >= THRESHOLD;
        end;
      end;
      if decided[s] > 0 & !old_ended then
        sum := saturate(old_atten + translucent);
        ends := opaque | sum >= THRESHOLD;
        table[s].atten := sum;
        -- an unknown hit beside the hit that ends its ray issues no call
        if unknown > 0 & !ends then
          assert queued(s) + unknown <= CALL_DEPTH "call queue overflow";
          assert !queue[s].cancel "call queued behind a cancel record";
          queue[s].calls := queue[s].calls + unknown;
          issued[s] := unknown;
          table[s].calls_issued := true;
        end;
        if ends then
          table[s].ended := true;
          table[s].opaque := opaque;
          table[s].cancel_owed := table[s].calls_issued;
        end;
      end;
    end;
  end;

  -- T3 READ, T4'S WRITE FORWARDED
  if !hold then
    for l: Lane do
      if t3[l].valid then
        t4[l].valid := true;
        t4[l].slot := t3[l].slot;
        t4[l].state := control.state[l];
        t4[l].atten := table[t3[l].slot].atten;
        t4[l].ended := table[t3[l].slot].ended;
        if control.state[l] = OPAQUE & !t3[l].replayed then
          if isundefined(shadow[t3[l].slot].kill_age) then
            shadow[t3[l].slot].kill_age := 3;
          elsif shadow[t3[l].slot].kill_age < 3 then
            shadow[t3[l].slot].kill_age := 3;
          end;
        end;
      else
        clear_decide(t4[l]);
      end;
    end;
  end;

  -- T2 TO T3 OR MISS QUEUE, REPLAY AHEAD OF NEW HITS
  if moving then
    for l: Lane do
      if t2[l].valid & control.miss[l] then
        misses := t2[l];
        clear_carry(t3[l]);
      else
        t3[l] := t2[l];
      end;
    end;
    t2 := t1;
    t1 := entry;
  elsif !hold then
    if control.replay then
      t3[0] := misses;
      t3[0].replayed := true;
      clear_carry(misses);
    else
      clear_carry(t3[0]);
    end;
    clear_carry(t3[1]);
  end;

  -- T5 CANCEL RECORD
  -- The owed flag clears when the record is queued, which then counts as a
  -- call in flight until it is accepted.
  for s: RaySlot do
    if registered[s].state = OPEN then
      if registered[s].cancel_owed & queued(s) < CALL_DEPTH then
        queue[s].cancel := true;
        table[s].cancel_owed := false;
        issued[s] := issued[s] + 1;
      end;
    end;
  end;

  -- COUNTERS, ONE UPDATE A CYCLE
  for s: RaySlot do
    if registered[s].state = OPEN | table[s].state = OPEN then
      table[s].pending := table[s].pending + added[s] - decided[s];
      table[s].calls := table[s].calls + issued[s] - done[s];
    end;
  end;

  -- COMMIT
  for s: RaySlot do
    if registered[s].state = OPEN & registered[s].end_seen & registered[s].pending = 0
       & registered[s].calls = 0 & !registered[s].cancel_owed then
      assert !results[s] "second result for one slot";
      assert shadow[s].end_seen "result before the end marker";
      assert shadow[s].pending = 0 & !in_flight(s) "result before every earlier hit is decided";
      assert registered[s].atten = shadow[s].sum "attenuation differs from the sum of decided translucent hits";
      assert registered[s].ended = shadow[s].ended "outcome differs from the decided hits";
      if shadow[s].opaque then
        assert registered[s].opaque "opaque hit not reported as opaque";
      end;
      results[s] := true;
      close_ray(s, COMMITTED);
    end;
  end;

  -- KILL AGE
  if moving then
    for s: RaySlot do
      if table[s].state = OPEN & !isundefined(shadow[s].kill_age) then
        if shadow[s].kill_age < KILL_CYCLES then
          shadow[s].kill_age := shadow[s].kill_age + 1;
        end;
      end;
    end;
  end;
end;

startstate "reset"
begin
  for s: RaySlot do
    close_ray(s, FREE);
    results[s] := false;
  end;
  for l: Lane do
    clear_carry(t1[l]);
    clear_carry(t2[l]);
    clear_carry(t3[l]);
    clear_decide(t4[l]);
    queue[l].calls := 0;
    queue[l].cancel := false;
  end;
  clear_carry(misses);
  chosen := false;
  undefine control;
end;

-- RULES

ruleset o0: Opacity; o1: Opacity; miss0: boolean; miss1: boolean;
        replay: boolean; take0: boolean; take1: boolean do
  rule "choose stalls, states and call acceptance"
    !chosen
    & (t3[0].valid & !frozen() | o0 = TRANSLUCENT)
    & (t3[1].valid & !frozen() | o1 = TRANSLUCENT)
    & (t2[0].valid & !frozen() & !replay | !miss0)
    & (t2[1].valid & !frozen() & !replay | !miss1)
    & (misses.valid & !frozen() | !replay)
    & (queued(0) > 0 | !take0)
    & (queued(1) > 0 | !take1)
  ==>
  begin
    chosen := true;
    control.state[0] := o0;
    control.state[1] := o1;
    control.miss[0] := miss0;
    control.miss[1] := miss1;
    control.replay := replay;
    control.take[0] := take0;
    control.take[1] := take1;
  end;
end;

ruleset i0: Input; i1: Input do
  rule "clock"
    chosen
    & legal_inputs(i0, i1)
    & (advancing() | (i0 = 0 & i1 = 0))
  ==>
  begin
    clock(i0, i1);
    chosen := false;
    undefine control;
  end;
end;

ruleset s: RaySlot do
  rule "result accepted"
    !chosen & results[s]
  ==>
  begin
    assert queued(s) = 0 "result leaves before a call or cancel record of its ray";
    results[s] := false;
  end;
end;

-- INVARIANTS

invariant "pending count matches hits in flight"
  forall s: RaySlot do
    table[s].state = OPEN -> table[s].pending = shadow[s].pending
  end;

invariant "hits in flight only for open rays"
  forall s: RaySlot do
    table[s].state != OPEN -> !in_flight(s)
  end;

invariant "calls in flight match the queue"
  forall s: RaySlot do
    table[s].state = OPEN -> table[s].calls = queued(s)
  end;

-- PROGRESS

-- From every state, twenty cycles with no new record, every fill returned
-- and every port ready must commit each ray that has its end marker and
-- empty the pipeline. The run is made on the live state and then undone,
-- so the rule leaves the state as it found it.
rule "quiet cycles drain the tile"
  !chosen
==>
var saved_table: array [RaySlot] of Ray;
var saved_t1: array [Lane] of Carry;
var saved_t2: array [Lane] of Carry;
var saved_t3: array [Lane] of Carry;
var saved_t4: array [Lane] of Decide;
var saved_misses: Carry;
var saved_queue: array [Lane] of CallQueue;
var saved_results: array [RaySlot] of boolean;
var saved_shadow: array [RaySlot] of Shadow;
begin
  saved_table := table;
  saved_t1 := t1;
  saved_t2 := t2;
  saved_t3 := t3;
  saved_t4 := t4;
  saved_misses := misses;
  saved_queue := queue;
  saved_results := results;
  saved_shadow := shadow;

  for cycle := 1 to DRAIN_CYCLES do
    for l: Lane do
      control.state[l] := TRANSLUCENT;
      control.miss[l] := false;
      control.take[l] := queued(l) > 0;
    end;
    control.replay := misses.valid & !frozen();
    clock(0, 0);
    for s: RaySlot do
      if results[s] then
        assert queued(s) = 0 "result leaves before a call or cancel record of its ray";
        results[s] := false;
      end;
    end;
  end;
  for s: RaySlot do
    assert !(table[s].state = OPEN & table[s].end_seen) "ray with its end marker does not commit";
    assert !in_flight(s) "pipeline does not drain";
  end;

  undefine control;
  table := saved_table;
  t1 := saved_t1;
  t2 := saved_t2;
  t3 := saved_t3;
  t4 := saved_t4;
  misses := saved_misses;
  queue := saved_queue;
  results := saved_results;
  shadow := saved_shadow;
end;
