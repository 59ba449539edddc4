-- ebp miss handling, message by message

const
  INDICES: 4;
  SETS: 2;
  ENTRIES: 2;
  SLOTS: 2;
  DEPTH: 3;
  GENERATIONS: 2;
  ORDERS: 2;

  -- a miss merges only with a read of the table in use
  STALE_FLAG: true;

type
  Index: 0..INDICES-1;
  SetIndex: 0..SETS-1;
  EntryIndex: 0..ENTRIES-1;
  SlotIndex: 0..SLOTS-1;
  Generation: 0..GENERATIONS-1;
  Order: 0..ORDERS-1;
  Count: 0..DEPTH;
  Readers: 0..DEPTH;
  Cap: 1..ENTRIES;

  Row: record
    index: Index;
    generation: Generation;
    failed: boolean;
  end;

  Kind: enum { HIT, MISS };

  Entry: record
    kind: Kind;
    index: Index;
    generation: Generation;
    slot: SlotIndex;
    order: Order;
  end;

  ReadState: enum { ENTRY_FREE, ENTRY_READY, ENTRY_SENT, ENTRY_RETURNED };
  TrackerEntry: record
    state: ReadState;
    index: Index;
    generation: Generation;
    slot: SlotIndex;
    stale: boolean;
  end;

  -- a read address accepted by the memory
  Request: record
    index: Index;
    generation: Generation;
  end;

  -- a read response held in the AXI4 input register
  Response: record
    full: boolean;
    id: EntryIndex;
    row: Row;
  end;

  SlotState: enum { SLOT_EMPTY, SLOT_PENDING, SLOT_STAGED };
  StagingSlot: record
    state: SlotState;
    readers: Readers;
    row: Row;
  end;

var
  tags: array [SetIndex] of Index;
  valid: array [SetIndex] of boolean;
  generation: Generation;
  cap: Cap;

  queue: array [0..DEPTH-1] of Entry;
  count: Count;
  next_order: Order;
  expected_order: Order;

  tracker: array [EntryIndex] of TrackerEntry;
  memory: array [EntryIndex] of Request;
  input_register: Response;

  staging: array [SlotIndex] of StagingSlot;
  cache: array [SetIndex] of Row;
  marks: array [SetIndex] of boolean;

function set_of(index: Index): SetIndex;
begin
  return index % SETS;
end;

function live(e: EntryIndex): boolean;
begin
  return tracker[e].state != ENTRY_FREE;
end;

function sent(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryIndex do
    if tracker[e].state = ENTRY_SENT then n := n + 1; end;
  end;
  return n;
end;

function free_entry_exists(): boolean;
begin
  return exists e: EntryIndex do tracker[e].state = ENTRY_FREE end;
end;

function free_slot_exists(): boolean;
begin
  return exists s: SlotIndex do staging[s].state = SLOT_EMPTY end;
end;

function merge_target(index: Index): 0..ENTRIES;
begin
  for e: EntryIndex do
    if live(e) then
      if tracker[e].index = index & (!STALE_FLAG | !tracker[e].stale) then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function hit(index: Index): boolean;
begin
  return valid[set_of(index)] & tags[set_of(index)] = index;
end;

function readers_of(slot: SlotIndex): Readers;
var n: Readers;
begin
  n := 0;
  for i: 0..DEPTH-1 do
    if i < count then
      if queue[i].kind = MISS & queue[i].slot = slot then n := n + 1; end;
    end;
  end;
  return n;
end;

function owners_of(slot: SlotIndex): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryIndex do
    if live(e) then
      if tracker[e].slot = slot then n := n + 1; end;
    end;
  end;
  return n;
end;

function drained(): boolean;
begin
  return count = 0 & !input_register.full
         & (forall e: EntryIndex do tracker[e].state = ENTRY_FREE end);
end;

procedure push(kind: Kind; index: Index; slot: SlotIndex);
begin
  undefine queue[count];
  queue[count].kind := kind;
  queue[count].index := index;
  queue[count].generation := generation;
  if kind = MISS then queue[count].slot := slot; end;
  queue[count].order := next_order;
  count := count + 1;
  next_order := (next_order + 1) % ORDERS;
end;

procedure pop();
begin
  for i: 0..DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[DEPTH - 1];
  count := count - 1;
end;

-- the row a hit will read comes from the newest miss of its set ahead of it
-- in the queue, or from the cache; its error response must not have cleared
-- the valid bit already
procedure check_hit_source(index: Index);
var
  set: SetIndex;
  found: boolean;
  source: Entry;
begin
  set := set_of(index);
  found := false;
  undefine source;
  for i: 0..DEPTH-1 do
    if i < count then
      if queue[i].kind = MISS & set_of(queue[i].index) = set then
        source := queue[i];
        found := true;
      end;
    end;
  end;
  if found then
    assert source.index = index & source.generation = generation
      "hit behind a miss of another row in its set";
    if staging[source.slot].state = SLOT_STAGED then
      assert !staging[source.slot].row.failed
        "hit after its row's error response cleared the valid bit";
    end;
  else
    assert !isundefined(cache[set].index) "hit on a set never filled";
    assert cache[set].index = index & cache[set].generation = generation
      "hit on a set that holds another row";
    assert !cache[set].failed "hit after its row's error response cleared the valid bit";
  end;
end;

procedure check_row(e: Entry; row: Row; mark: boolean);
begin
  assert row.index = e.index & row.generation = e.generation
    "row of another index or table summed";
  assert mark = row.failed "mark differs from the row's response";
  assert e.order = expected_order "entries consumed out of order";
  expected_order := (expected_order + 1) % ORDERS;
end;

startstate
begin
  undefine tags;
  for s: SetIndex do
    valid[s] := false;
    marks[s] := false;
  end;
  generation := 0;
  cap := ENTRIES;
  undefine queue;
  count := 0;
  next_order := 0;
  expected_order := 0;
  for e: EntryIndex do
    undefine tracker[e];
    tracker[e].state := ENTRY_FREE;
  end;
  undefine memory;
  undefine input_register;
  input_register.full := false;
  for s: SlotIndex do
    undefine staging[s];
    staging[s].state := SLOT_EMPTY;
    staging[s].readers := 0;
  end;
  undefine cache;
end;

-- lookup: a hit, a merge with a read of the same row, or a new read
ruleset index: Index do
  rule "lookup"
    count < DEPTH
    & (hit(index) | merge_target(index) < ENTRIES | (free_entry_exists() & free_slot_exists()))
  ==>
  var
    set: SetIndex;
    target: 0..ENTRIES;
    entry: EntryIndex;
    slot: SlotIndex;
  begin
    set := set_of(index);
    if hit(index) then
      check_hit_source(index);
      push(HIT, index, 0);
    else
      target := merge_target(index);
      if target < ENTRIES then
        assert tracker[target].generation = generation "merge with a read of another table";
        slot := tracker[target].slot;
        assert staging[slot].state = SLOT_PENDING "merge into a slot that is not pending";
        staging[slot].readers := staging[slot].readers + 1;
      else
        for e: EntryIndex do
          if tracker[e].state = ENTRY_FREE then entry := e; end;
        end;
        for s: SlotIndex do
          if staging[s].state = SLOT_EMPTY then slot := s; end;
        end;
        tracker[entry].state := ENTRY_READY;
        tracker[entry].index := index;
        tracker[entry].generation := generation;
        tracker[entry].slot := slot;
        tracker[entry].stale := false;
        staging[slot].state := SLOT_PENDING;
        staging[slot].readers := 1;
      end;
      push(MISS, index, slot);
      tags[set] := index;
      valid[set] := true;
    end;
  end;
end;

-- a new table base or stride, between two lookups
rule "table change"
  generation < GENERATIONS - 1
==>
begin
  for s: SetIndex do
    valid[s] := false;
  end;
  for e: EntryIndex do
    if live(e) then tracker[e].stale := true; end;
  end;
  generation := generation + 1;
end;

ruleset value: Cap do
  rule "write MISS_CAP"
    value != cap
  ==>
  begin
    cap := value;
  end;
end;

-- read address, the ID being the entry number
ruleset e: EntryIndex do
  rule "read address"
    tracker[e].state = ENTRY_READY & sent() < cap
  ==>
  begin
    assert isundefined(memory[e].index) "read issued with an ID already outstanding";
    memory[e].index := tracker[e].index;
    memory[e].generation := tracker[e].generation;
    tracker[e].state := ENTRY_SENT;
  end;
end;

-- the memory answers outstanding reads in any order, with OKAY or an error
ruleset id: EntryIndex; failed: boolean do
  rule "read response"
    !isundefined(memory[id].index) & !input_register.full
  ==>
  begin
    assert tracker[id].state = ENTRY_SENT "read response for an entry not waiting for one";
    assert tracker[id].index = memory[id].index & tracker[id].generation = memory[id].generation
      "read response for another address";
    input_register.full := true;
    input_register.id := id;
    input_register.row.index := memory[id].index;
    input_register.row.generation := memory[id].generation;
    input_register.row.failed := failed;
    undefine memory[id];
    tracker[id].state := ENTRY_RETURNED;
  end;
end;

-- the returned row is written into its entry's slot, which frees the entry
rule "staging write"
  input_register.full
==>
var
  id: EntryIndex;
  slot: SlotIndex;
begin
  id := input_register.id;
  assert tracker[id].state = ENTRY_RETURNED "staging write for an entry with no response";
  slot := tracker[id].slot;
  assert staging[slot].state = SLOT_PENDING "staging write to a slot not waiting for it";
  staging[slot].state := SLOT_STAGED;
  staging[slot].row := input_register.row;
  if input_register.row.failed then
    valid[set_of(input_register.row.index)] := false;
  end;
  undefine tracker[id];
  tracker[id].state := ENTRY_FREE;
  undefine input_register;
  input_register.full := false;
end;

-- consume the head: a hit reads the cache, a miss reads its staged row,
-- fills the cache and frees its slot after the last reader
rule "consume hit"
  count > 0 & queue[0].kind = HIT
==>
var
  head: Entry;
  set: SetIndex;
begin
  head := queue[0];
  set := set_of(head.index);
  assert !isundefined(cache[set].index) "hit read of a set never filled";
  check_row(head, cache[set], marks[set]);
  pop();
end;

rule "consume miss"
  count > 0 & queue[0].kind = MISS & staging[queue[0].slot].state = SLOT_STAGED
==>
var
  head: Entry;
  set: SetIndex;
  slot: SlotIndex;
  row: Row;
begin
  head := queue[0];
  set := set_of(head.index);
  slot := head.slot;
  assert staging[slot].readers > 0 "staging read of a slot with no reader";
  row := staging[slot].row;
  check_row(head, row, row.failed);
  cache[set] := row;
  marks[set] := row.failed;
  staging[slot].readers := staging[slot].readers - 1;
  if staging[slot].readers = 0 then
    undefine staging[slot];
    staging[slot].state := SLOT_EMPTY;
    staging[slot].readers := 0;
  end;
  pop();
end;

-- ownership of slots and tracker entries
invariant "readers of a slot are the misses queued on it"
  forall s: SlotIndex do staging[s].readers = readers_of(s) end;

invariant "a slot is empty exactly when it has no reader"
  forall s: SlotIndex do (staging[s].state = SLOT_EMPTY) = (staging[s].readers = 0) end;

invariant "a pending slot has exactly one tracker entry"
  forall s: SlotIndex do
    (staging[s].state = SLOT_PENDING) -> owners_of(s) = 1
  end;

invariant "a staged or empty slot has no tracker entry"
  forall s: SlotIndex do
    (staging[s].state != SLOT_PENDING) -> owners_of(s) = 0
  end;

invariant "a read is outstanding exactly for every sent entry"
  forall e: EntryIndex do
    (tracker[e].state = ENTRY_SENT) = !isundefined(memory[e].index)
  end;

invariant "the input register holds exactly the returned entry"
  forall e: EntryIndex do
    (tracker[e].state = ENTRY_RETURNED) = (input_register.full & input_register.id = e)
  end;

invariant "set marks follow the rows in the cache"
  forall s: SetIndex do
    !isundefined(cache[s].index) -> marks[s] = cache[s].failed
  end;

invariant "a valid set's tag is defined"
  forall s: SetIndex do valid[s] -> !isundefined(tags[s]) end;

liveness "the block drains" drained();
