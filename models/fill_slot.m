const
  SLOT_COUNT: 3;
  BLOCK_COUNT: 4;
  HIT_COUNT: 4;
  FILL_COUNT: 3;               -- fills the L1 can hold, one per buffer slot
  RESET_LIMIT: 1;

type
  Slot: scalarset(SLOT_COUNT);
  Block: scalarset(BLOCK_COUNT);
  Hit: scalarset(HIT_COUNT);
  Entry: scalarset(FILL_COUNT);
  References: 0..HIT_COUNT;

  -- COMPARED is the cycle between the T2 tag compare and the reference
  -- count update, so a reservation in that cycle still sees the old count
  Phase: enum { IDLE, COMPARED, MISSED, HELD };

  Beat: record
    stray: boolean;
    block: Block;
  end;

  BufferSlot: record
    valid: boolean;
    filling: boolean;
    tag: Block;
    first_seen: boolean;
    low: Beat;                 -- bits 255:0
    high: Beat;                -- bits 511:256
    references: References;
    request_owed: boolean;
  end;

  HitRecord: record
    phase: Phase;
    block: Block;
    matched: boolean;
    slot: Slot;
  end;

  Fill: record
    busy: boolean;
    slot: Slot;
    block: Block;
    first_sent: boolean;
  end;

var
  buffer: array [Slot] of BufferSlot;
  hits: array [Hit] of HitRecord;
  l1: array [Entry] of Fill;
  resets_left: 0..RESET_LIMIT;

-- HELPERS

function holds(s: Slot; b: Block): boolean;
begin
  return (buffer[s].valid | buffer[s].filling) & buffer[s].tag = b;
end;

function buffered(b: Block): boolean;
begin
  return exists s: Slot do holds(s, b) end;
end;

function compared(s: Slot): boolean;
begin
  return exists h: Hit do
    hits[h].phase = COMPARED & hits[h].matched & hits[h].slot = s
  end;
end;

function free(s: Slot): boolean;
begin
  return !buffer[s].filling & buffer[s].references = 0 & !compared(s);
end;

function holders(s: Slot): References;
var count: References;
begin
  count := 0;
  for h: Hit do
    if hits[h].phase = HELD & hits[h].slot = s then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_slot(s: Slot);
begin
  buffer[s].valid := false;
  buffer[s].filling := false;
  undefine buffer[s].tag;
  buffer[s].first_seen := false;
  undefine buffer[s].low;
  undefine buffer[s].high;
  buffer[s].references := 0;
  buffer[s].request_owed := false;
end;

procedure clear_hit(h: Hit);
begin
  hits[h].phase := IDLE;
  undefine hits[h].block;
  undefine hits[h].matched;
  undefine hits[h].slot;
end;

procedure clear_fill(e: Entry);
begin
  l1[e].busy := false;
  undefine l1[e].slot;
  undefine l1[e].block;
  undefine l1[e].first_sent;
end;

procedure clear_unit();
begin
  for s: Slot do
    clear_slot(s);
  end;
  for h: Hit do
    clear_hit(h);
  end;
end;

procedure cancel_fills();
begin
  for e: Entry do
    clear_fill(e);
  end;
end;

-- Fill return at the tile: a beat is taken only by a filling slot and only
-- in block order, anything else is dropped and counted.
procedure deliver(s: Slot; last: boolean; beat: Beat; var taken: boolean);
begin
  taken := false;
  if buffer[s].filling & !last & !buffer[s].first_seen then
    assert !beat.stray & beat.block = buffer[s].tag "first beat written by a fill the slot was not reserved for";
    buffer[s].low := beat;
    buffer[s].first_seen := true;
    taken := true;
  elsif buffer[s].filling & last & buffer[s].first_seen then
    assert !beat.stray & beat.block = buffer[s].tag "last beat written by a fill the slot was not reserved for";
    buffer[s].high := beat;
    buffer[s].first_seen := false;
    buffer[s].filling := false;
    buffer[s].valid := true;
    taken := true;
  end;
end;

startstate "reset"
begin
  clear_unit();
  cancel_fills();
  resets_left := RESET_LIMIT;
end;

-- CORE SIDE

ruleset h: Hit; b: Block do
  rule "hit reaches tag compare"
    hits[h].phase = IDLE
  ==>
  begin
    hits[h].phase := COMPARED;
    hits[h].block := b;
    hits[h].matched := false;
    for s: Slot do
      if holds(s, b) then
        hits[h].matched := true;
        hits[h].slot := s;
      end;
    end;
  end;
end;

ruleset h: Hit do
  rule "reference count updated"
    hits[h].phase = COMPARED
  ==>
  begin
    if hits[h].matched then
      if !holds(hits[h].slot, hits[h].block) then
        error "matched slot was reserved for another block before its count rose";
      end;
      buffer[hits[h].slot].references := buffer[hits[h].slot].references + 1;
      hits[h].phase := HELD;
    else
      hits[h].phase := MISSED;
      undefine hits[h].slot;
    end;
    undefine hits[h].matched;
  end;

  rule "hit reads its slot in T3"
    hits[h].phase = HELD & buffer[hits[h].slot].valid
  ==>
  var s: Slot;
  begin
    s := hits[h].slot;
    assert buffer[s].tag = hits[h].block "hit reads a slot tagged for another block";
    assert !buffer[s].low.stray & buffer[s].low.block = hits[h].block "hit reads another block's first beat";
    assert !buffer[s].high.stray & buffer[s].high.block = hits[h].block "hit reads another block's last beat";
    buffer[s].references := buffer[s].references - 1;
    clear_hit(h);
  end;
end;

-- MISS QUEUE

ruleset h: Hit; s: Slot do
  rule "miss waits on a slot that holds or fills its block"
    hits[h].phase = MISSED & holds(s, hits[h].block)
  ==>
  begin
    buffer[s].references := buffer[s].references + 1;
    hits[h].phase := HELD;
    hits[h].slot := s;
  end;

  -- Any free slot stands for the least recently used one.
  rule "miss reserves a free slot"
    hits[h].phase = MISSED & !buffered(hits[h].block) & free(s)
  ==>
  begin
    buffer[s].valid := false;
    buffer[s].filling := true;
    buffer[s].tag := hits[h].block;
    buffer[s].first_seen := false;
    undefine buffer[s].low;
    undefine buffer[s].high;
    buffer[s].references := 1;
    buffer[s].request_owed := true;
    hits[h].phase := HELD;
    hits[h].slot := s;
  end;
end;

-- L1

ruleset s: Slot; e: Entry do
  rule "L1 accepts fill request"
    buffer[s].request_owed & !l1[e].busy
  ==>
  begin
    l1[e].busy := true;
    l1[e].slot := s;
    l1[e].block := buffer[s].tag;
    l1[e].first_sent := false;
    buffer[s].request_owed := false;
  end;
end;

-- Any busy entry may send next, so beats of different blocks reorder and
-- interleave, while the two beats of one block keep their order.
ruleset e: Entry do
  rule "L1 returns a beat"
    l1[e].busy
  ==>
  var beat: Beat;
  var taken: boolean;
  begin
    beat.stray := false;
    beat.block := l1[e].block;
    deliver(l1[e].slot, l1[e].first_sent, beat, taken);
    if !taken then
      error "beat of an outstanding fill dropped";
    end;
    if l1[e].first_sent then
      clear_fill(e);
    else
      l1[e].first_sent := true;
    end;
  end;
end;

-- A stray beat is one the tile must drop: its slot is not filling, or it is
-- out of block order. A beat that carries a filling slot's tag in the
-- expected position cannot be told from a real one.
ruleset s: Slot; last: boolean do
  rule "stray beat"
    !(buffer[s].filling & buffer[s].first_seen = last)
  ==>
  var beat: Beat;
  var taken: boolean;
  begin
    beat.stray := true;
    undefine beat.block;
    deliver(s, last, beat, taken);
    if taken then
      error "stray beat taken";
    end;
  end;
end;

-- CONFIGURATION

-- A BASE write is refused while the unit is busy. Busy must cover every
-- fill outstanding and every hit from its tag compare to its T3 read.
rule "BASE write invalidates every block"
  forall s: Slot do !buffer[s].filling & buffer[s].references = 0 end
  & forall h: Hit do hits[h].phase != COMPARED end
==>
begin
  for s: Slot do
    clear_slot(s);
  end;
end;

-- RESET

-- The L1 shares the core reset, so its outstanding fills go with it.
rule "core reset"
  resets_left > 0
==>
begin
  clear_unit();
  cancel_fills();
  resets_left := resets_left - 1;
end;

-- OWNERSHIP

invariant "one slot per block"
  forall s: Slot do forall t: Slot do
    (s != t & (buffer[s].valid | buffer[s].filling) & (buffer[t].valid | buffer[t].filling))
    -> buffer[s].tag != buffer[t].tag
  end end;

invariant "valid and filling exclusive"
  forall s: Slot do !(buffer[s].valid & buffer[s].filling) end;

invariant "reference count equals waiting and reading hits"
  forall s: Slot do buffer[s].references = holders(s) end;

invariant "held slot holds the hit's block"
  forall h: Hit do
    hits[h].phase = HELD -> holds(hits[h].slot, hits[h].block)
  end;

invariant "fill belongs to a filling slot of its block"
  forall e: Entry do
    l1[e].busy ->
      (buffer[l1[e].slot].filling & buffer[l1[e].slot].tag = l1[e].block
       & buffer[l1[e].slot].first_seen = l1[e].first_sent
       & !buffer[l1[e].slot].request_owed)
  end;

invariant "one fill per slot"
  forall e: Entry do forall f: Entry do
    (e != f & l1[e].busy & l1[f].busy) -> l1[e].slot != l1[f].slot
  end end;

-- DATA AND ORDER

invariant "valid slot holds both beats of its block"
  forall s: Slot do
    buffer[s].valid ->
      (!buffer[s].low.stray & buffer[s].low.block = buffer[s].tag
       & !buffer[s].high.stray & buffer[s].high.block = buffer[s].tag)
  end;

invariant "last beat never before the first"
  forall s: Slot do
    (buffer[s].filling & !buffer[s].first_seen) -> isundefined(buffer[s].high.stray)
  end;

invariant "filling slot owes or has its fill"
  forall s: Slot do
    buffer[s].filling ->
      (buffer[s].request_owed
       | exists e: Entry do l1[e].busy & l1[e].slot = s end)
  end;

-- PROGRESS

ruleset h: Hit do
  liveness "every hit is served" hits[h].phase = IDLE;
end;

ruleset s: Slot do
  liveness "every fill completes" !buffer[s].filling;
end;
