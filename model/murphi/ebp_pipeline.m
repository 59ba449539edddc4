-- ebp lookup and consume pipelines, cycle by cycle

const
  INDICES: 3;
  SETS: 2;
  ENTRIES: 2;
  SLOTS: 2;
  DEPTH: 2;
  GENERATIONS: 2;
  ORDERS: 2;

  -- only reads of this index may return an error response
  FAILING_INDEX: 0;

  -- stall schemes of the consume stage
  SCHEME_PLAN: 0;
  SCHEME_REPLAY: 1;
  SCHEME_STAGGERED: 2;
  SCHEME: SCHEME_STAGGERED;

  -- an error response clears the valid bit even when a miss of the same set
  -- sets it in the same cycle
  CLEAR_WINS: true;

  -- traffic: 0 is free, 1 to 3 replay the stall hazards of the plan
  SCENARIO: 0;

type
  Index: 0..INDICES-1;
  SetIndex: 0..SETS-1;
  EntryIndex: 0..ENTRIES-1;
  SlotIndex: 0..SLOTS-1;
  Generation: 0..GENERATIONS-1;
  Order: 0..ORDERS-1;
  Count: 0..DEPTH;
  Readers: 0..DEPTH+2;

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

  TagOp: enum { TAG_IDLE, TAG_READ, TAG_WRITE };
  TagPins: record
    op: TagOp;
    set: SetIndex;
    tag: Index;
  end;

  ReadState: enum { ENTRY_FREE, ENTRY_READY, ENTRY_SENT, ENTRY_RETURNED };
  TrackerEntry: record
    state: ReadState;
    index: Index;
    generation: Generation;
    slot: SlotIndex;
    stale: boolean;
  end;

  Outstanding: record
    index: Index;
    generation: Generation;
  end;

  SlotState: enum { SLOT_EMPTY, SLOT_PENDING, SLOT_STAGED };
  StagingSlot: record
    state: SlotState;
    readers: Readers;
    row: Row;
  end;

  InputRegister: record
    full: boolean;
    entry: EntryIndex;
    row: Row;
  end;

  StagingOp: enum { STAGING_IDLE, STAGING_READ, STAGING_WRITE };
  StagingPins: record
    op: StagingOp;
    slot: SlotIndex;
  end;

  DataOp: enum { DATA_IDLE, DATA_READ, DATA_FILL };
  DataPins: record
    op: DataOp;
    set: SetIndex;
  end;

var
  -- lookup
  tags: array [SetIndex] of Index;
  valid: array [SetIndex] of boolean;
  tag_pins: TagPins;
  tag_out: Index;
  lookup_read: Index;
  lookup_compare: Index;
  compare_fresh: boolean;
  generation: Generation;

  -- queue
  queue: array [0..DEPTH-1] of Entry;
  count: Count;
  next_order: Order;

  -- tracker, memory and input register
  tracker: array [EntryIndex] of TrackerEntry;
  memory: array [EntryIndex] of Outstanding;
  input_register: InputRegister;

  -- staging buffer
  staging: array [SlotIndex] of StagingSlot;
  staging_pins: StagingPins;
  staging_out: Row;

  -- cache data and set marks
  cache: array [SetIndex] of Row;
  marks: array [SetIndex] of boolean;
  data_pins: DataPins;
  data_out: Row;
  data_mark: boolean;

  -- consume stages: staging read on the pins, data access on the pins,
  -- row captured at the end of the cycle
  lookahead: Entry;
  access: Entry;
  capture: Entry;
  staged_row: Row;
  expected_order: Order;

  -- replay scheme: outputs hold the rows still to be captured
  data_ready: boolean;
  staging_ready: boolean;

  -- staggered scheme: decision delayed by one and by two cycles
  hold: boolean;
  stall: boolean;

  -- lookups taken in a scenario run
  fed: 0..3;

function set_of(index: Index): SetIndex;
begin
  return index % SETS;
end;

function present(e: Entry): boolean;
begin
  return !isundefined(e.kind);
end;

function is_hit(e: Entry): boolean;
begin
  return !isundefined(e.kind) & e.kind = HIT;
end;

function is_miss(e: Entry): boolean;
begin
  return !isundefined(e.kind) & e.kind = MISS;
end;

function row_of(row: Row; e: Entry): boolean;
begin
  return !isundefined(row.index) & row.index = e.index & row.generation = e.generation;
end;

function data_read_of(pins: DataPins; set: SetIndex): boolean;
begin
  return pins.op = DATA_READ & pins.set = set;
end;

function staging_read_of(pins: StagingPins; slot: SlotIndex): boolean;
begin
  return pins.op = STAGING_READ & pins.slot = slot;
end;

-- data macro access of an entry in its own slot
procedure set_access(var pins: DataPins; e: Entry);
begin
  undefine pins;
  if isundefined(e.kind) then
    pins.op := DATA_IDLE;
  elsif e.kind = HIT then
    pins.op := DATA_READ;
    pins.set := set_of(e.index);
  else
    pins.op := DATA_FILL;
    pins.set := set_of(e.index);
  end;
end;

function access_on_pins(e: Entry): boolean;
begin
  if isundefined(e.kind) then
    return true;
  elsif e.kind = HIT then
    return data_pins.op = DATA_READ & data_pins.set = set_of(e.index);
  else
    return data_pins.op = DATA_FILL & data_pins.set = set_of(e.index);
  end;
end;

-- replay scheme: every row still to be captured is on the outputs and every
-- access of the next cycle is on the pins
function replay_ready(): boolean;
begin
  if is_hit(capture) & !data_ready then return false; end;
  if is_miss(access) & !staging_ready then return false; end;
  if !access_on_pins(access) then return false; end;
  if is_miss(lookahead) & !staging_read_of(staging_pins, lookahead.slot) then return false; end;
  return true;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryIndex do
    if tracker[e].state = ENTRY_FREE then n := n + 1; end;
  end;
  return n;
end;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: SlotIndex do
    if staging[s].state = SLOT_EMPTY then n := n + 1; end;
  end;
  return n;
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
  if is_miss(lookahead) then
    if lookahead.slot = slot then n := n + 1; end;
  end;
  if is_miss(access) then
    if access.slot = slot then n := n + 1; end;
  end;
  return n;
end;

function owners_of(slot: SlotIndex): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryIndex do
    if tracker[e].state != ENTRY_FREE then
      if tracker[e].slot = slot then n := n + 1; end;
    end;
  end;
  return n;
end;

-- a hit must not be classified on a row whose error response has already
-- cleared the valid bit; the row it will read comes from the newest miss of
-- its set still ahead of it, or from the cache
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
  if !found & is_miss(lookahead) then
    if set_of(lookahead.index) = set then source := lookahead; found := true; end;
  end;
  if !found & is_miss(access) then
    if set_of(access.index) = set then source := access; found := true; end;
  end;
  if found then
    assert source.index = index & source.generation = generation
      "hit behind a miss of another row in its set";
    if staging[source.slot].state = SLOT_STAGED then
      assert !staging[source.slot].row.failed
        "hit classified after its row's error response cleared the valid bit";
    end;
  else
    assert !isundefined(cache[set].index) "hit on a set never filled";
    assert cache[set].index = index & cache[set].generation = generation
      "hit on a set that holds another row";
    assert !cache[set].failed
      "hit classified after its row's error response cleared the valid bit";
  end;
end;

-- the next lookup can only be taken when the tag pins are free next cycle
-- and the resources can cover it. This rules out inputs that the cycle would
-- ignore, so that equal successors are not generated twice.
function lookup_may_take(change: boolean): boolean;
var
  set: SetIndex;
  hit: boolean;
  pushed: 0..1;
begin
  pushed := 0;
  if !isundefined(lookup_compare) then
    set := set_of(lookup_compare);
    if tag_pins.op = TAG_WRITE & tag_pins.set = set then
      hit := valid[set] & tag_pins.tag = lookup_compare;
    elsif compare_fresh then
      hit := valid[set] & tag_out = lookup_compare;
    else
      return false;
    end;
    if change then return isundefined(lookup_read); end;
    if !hit | count = DEPTH then return false; end;
    pushed := 1;
  end;
  if isundefined(lookup_read) then return true; end;
  if change then return false; end;
  return DEPTH - count - pushed + 1 >= 2 & free_entries() + 1 >= 2 & free_slots() + 1 >= 2;
end;

function head_missing(): boolean;
begin
  if count = 0 then return false; end;
  if queue[0].kind = HIT then return false; end;
  return staging[queue[0].slot].state != SLOT_STAGED;
end;

-- scenario 1 is a staged miss followed by a late one (0 then 1), without
-- back-pressure. Scenario 2 is a hit followed by a miss of the same set
-- (0, 0, 2), with rows returned early enough that a missing row stalls only
-- an empty consume stage, and back-pressure only while the hit's row is on
-- the outputs and the miss is in its slot. Scenario 3 is a single miss
-- (0), with back-pressure only while its fill is on the pins.
function scenario_input(): 0..INDICES+1;
begin
  if SCENARIO = 1 then
    if fed = 0 then return 0; end;
    if fed = 1 then return 1; end;
  elsif SCENARIO = 2 then
    if fed = 0 then return 0; end;
    if fed = 1 then return 0; end;
    if fed = 2 then return 2; end;
  elsif SCENARIO = 3 then
    if fed = 0 then return 0; end;
  end;
  return INDICES + 1;
end;

function scenario_length(): 0..3;
begin
  if SCENARIO = 1 then return 2; end;
  if SCENARIO = 2 then return 3; end;
  if SCENARIO = 3 then return 1; end;
  return 0;
end;

function drained(): boolean;
begin
  return count = 0 & !present(lookahead) & !present(access) & !present(capture)
         & isundefined(lookup_read) & isundefined(lookup_compare) & !input_register.full
         & (forall e: EntryIndex do tracker[e].state = ENTRY_FREE end);
end;

function scenario_busy(): boolean;
begin
  if SCENARIO = 1 then return false; end;
  if SCENARIO = 2 then return is_hit(capture) & is_miss(access); end;
  if SCENARIO = 3 then return is_miss(access); end;
  return true;
end;

procedure push(kind: Kind; index: Index; slot: SlotIndex);
begin
  assert count < DEPTH "push into a full queue";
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

-- the last reader of a slot frees it
procedure release(slot: SlotIndex);
begin
  assert staging[slot].state = SLOT_STAGED "row read from a slot that is not staged";
  staging[slot].readers := staging[slot].readers - 1;
  if staging[slot].readers = 0 then
    undefine staging[slot];
    staging[slot].state := SLOT_EMPTY;
    staging[slot].readers := 0;
  end;
end;

procedure check_capture(e: Entry; row: Row; mark: boolean);
begin
  assert !isundefined(row.index) "row captured from outputs that hold no row";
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
  undefine tag_pins;
  tag_pins.op := TAG_IDLE;
  undefine tag_out;
  undefine lookup_read;
  undefine lookup_compare;
  undefine compare_fresh;
  generation := 0;

  undefine queue;
  count := 0;
  next_order := 0;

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
  undefine staging_pins;
  staging_pins.op := STAGING_IDLE;
  undefine staging_out;

  undefine cache;
  undefine data_pins;
  data_pins.op := DATA_IDLE;
  undefine data_out;
  undefine data_mark;

  undefine lookahead;
  undefine access;
  undefine capture;
  undefine staged_row;
  expected_order := 0;

  undefine data_ready;
  undefine staging_ready;
  undefine hold;
  undefine stall;
  if SCHEME = SCHEME_REPLAY then
    data_ready := false;
    staging_ready := false;
  end;
  if SCHEME = SCHEME_STAGGERED then
    hold := false;
    stall := false;
  end;
  undefine fed;
  if SCENARIO != 0 then fed := 0; end;
end;

-- one rule is one clock cycle. The parameters are this cycle's inputs: the
-- next lookup (an index, a table change, or none), back-pressure from the
-- output holding registers, and the read response taken, if any.
ruleset input: 0..INDICES+1; busy: boolean; response: 0..ENTRIES; failed: boolean do
rule "cycle"
  (!failed | (response < ENTRIES & !isundefined(memory[response].index)
               & memory[response].index = FAILING_INDEX))
  & (response = ENTRIES | (!isundefined(memory[response].index) & !input_register.full))
  & (input != INDICES | generation < GENERATIONS - 1)
  & (input = INDICES + 1 | lookup_may_take(input = INDICES))
  & (SCENARIO = 0 | input = INDICES + 1 | input = scenario_input())
  & (!busy | scenario_busy())
  & (!busy | ((count > 0 | present(lookahead) | present(access) | present(capture)) & !head_missing()))
==>
var
  head: Entry;
  missing: boolean;
  frozen: boolean;
  decision: boolean;
  issue: boolean;
  register_full: boolean;
  replayed: boolean;
  want_read: boolean;
  read_slot: SlotIndex;
  fill_allowed: boolean;
  next_tag_pins: TagPins;
  next_tag_out: Index;
  next_data_pins: DataPins;
  next_data_out: Row;
  next_data_mark: boolean;
  next_staging_pins: StagingPins;
  next_staging_out: Row;
  next_data_ready: boolean;
  next_staging_ready: boolean;
  written_entry: EntryIndex;
  set: SetIndex;
  hit: boolean;
  merged: boolean;
  allocated: boolean;
  compared: boolean;
  held: boolean;
  miss_set: 0..SETS;
  new_entry: EntryIndex;
  new_slot: SlotIndex;
  sent: boolean;
begin
  register_full := input_register.full;

  -- consume decision
  undefine head;
  missing := false;
  if count > 0 then
    head := queue[0];
    if head.kind = MISS then
      missing := staging[head.slot].state != SLOT_STAGED;
    end;
  end;

  if SCHEME = SCHEME_PLAN then
    frozen := busy | missing;
    decision := frozen;
  elsif SCHEME = SCHEME_REPLAY then
    frozen := busy | missing | !replay_ready();
    decision := frozen;
  else
    frozen := stall;
    decision := busy | missing;
    if hold then
      assert !present(lookahead) "lookahead stage busy while the data pins are held";
    end;
    if stall then
      assert !present(access) "access stage busy while the capture stage is stalled";
    end;
  end;
  issue := !decision & count > 0;

  -- capture stage
  if !frozen & present(capture) then
    if capture.kind = HIT then
      check_capture(capture, data_out, data_mark);
    else
      check_capture(capture, staged_row, !isundefined(staged_row.index) & staged_row.failed);
    end;
  end;

  -- staging macro
  undefine next_staging_out;
  if staging_pins.op = STAGING_READ then
    next_staging_out := staging[staging_pins.slot].row;
  end;

  -- data macros; the replay scheme blocks fills while stalled
  fill_allowed := SCHEME != SCHEME_REPLAY | !frozen;
  undefine next_data_out;
  undefine next_data_mark;
  if data_pins.op = DATA_READ then
    next_data_out := cache[data_pins.set];
    next_data_mark := marks[data_pins.set];
  elsif data_pins.op = DATA_FILL & fill_allowed then
    assert row_of(staging_out, access) "fill writes a row other than its miss's";
    cache[data_pins.set] := staging_out;
    marks[data_pins.set] := staging_out.failed;
  end;

  -- tag macro
  undefine next_tag_out;
  if tag_pins.op = TAG_READ & !isundefined(tags[tag_pins.set]) then
    next_tag_out := tags[tag_pins.set];
  elsif tag_pins.op = TAG_WRITE then
    tags[tag_pins.set] := tag_pins.tag;
  end;

  -- read address, one per cycle in order of entry number
  sent := false;
  for e: EntryIndex do
    if !sent & tracker[e].state = ENTRY_READY then
      assert isundefined(memory[e].index) "read issued with an ID already outstanding";
      tracker[e].state := ENTRY_SENT;
      memory[e].index := tracker[e].index;
      memory[e].generation := tracker[e].generation;
      sent := true;
    end;
  end;

  -- lookup compare, with the tag write on the pins bypassed
  undefine next_tag_pins;
  next_tag_pins.op := TAG_IDLE;
  held := false;
  miss_set := SETS;
  if !isundefined(lookup_compare) then
    set := set_of(lookup_compare);
    compared := true;
    if tag_pins.op = TAG_WRITE & tag_pins.set = set then
      hit := valid[set] & tag_pins.tag = lookup_compare;
    elsif compare_fresh then
      hit := valid[set] & tag_out = lookup_compare;
    else
      compared := false;
    end;
    merged := false;
    allocated := false;
    if compared & !hit then
      for e: EntryIndex do
        if !merged & tracker[e].state != ENTRY_FREE then
          if tracker[e].index = lookup_compare & !tracker[e].stale then
            assert tracker[e].generation = generation "merge with a read of another table";
            merged := true;
            new_entry := e;
          end;
        end;
      end;
      allocated := !merged & free_entries() > 0 & free_slots() > 0;
    end;

    if !compared | count = DEPTH | (!hit & !merged & !allocated) then
      held := true;
    elsif hit then
      check_hit_source(lookup_compare);
      push(HIT, lookup_compare, 0);
    else
      if merged then
        new_slot := tracker[new_entry].slot;
        assert staging[new_slot].state = SLOT_PENDING "merge into a slot that is not pending";
        staging[new_slot].readers := staging[new_slot].readers + 1;
      else
        allocated := false;
        for e: EntryIndex do
          if !allocated & tracker[e].state = ENTRY_FREE then
            new_entry := e;
            allocated := true;
          end;
        end;
        allocated := false;
        for s: SlotIndex do
          if !allocated & staging[s].state = SLOT_EMPTY then
            new_slot := s;
            allocated := true;
          end;
        end;
        tracker[new_entry].state := ENTRY_READY;
        tracker[new_entry].index := lookup_compare;
        tracker[new_entry].generation := generation;
        tracker[new_entry].slot := new_slot;
        tracker[new_entry].stale := false;
        staging[new_slot].state := SLOT_PENDING;
        staging[new_slot].readers := 1;
      end;
      push(MISS, lookup_compare, new_slot);
      valid[set] := true;
      miss_set := set;
      next_tag_pins.op := TAG_WRITE;
      next_tag_pins.set := set;
      next_tag_pins.tag := lookup_compare;
    end;
  end;

  -- consume stages and pins
  undefine next_data_pins;
  next_data_pins.op := DATA_IDLE;
  undefine next_staging_pins;
  next_staging_pins.op := STAGING_IDLE;
  want_read := false;
  undefine next_data_ready;
  undefine next_staging_ready;

  if SCHEME = SCHEME_STAGGERED then
    -- the access stage always moves, the capture stage waits for the stall
    if is_miss(access) then
      staged_row := staging_out;
      release(access.slot);
    elsif !stall & is_miss(capture) then
      undefine staged_row;
    end;
    if !stall then
      capture := access;
    end;
    if hold then
      -- a read on the pins is repeated, a fill completes once
      if data_pins.op = DATA_READ then
        next_data_pins := data_pins;
      end;
    else
      set_access(next_data_pins, lookahead);
    end;
    access := lookahead;
    undefine lookahead;
    if issue then
      lookahead := head;
      pop();
      if head.kind = MISS then
        want_read := true;
        read_slot := head.slot;
      end;
    end;
    stall := hold;
    hold := decision;

  elsif !frozen then
    if is_miss(access) then
      staged_row := staging_out;
      release(access.slot);
    else
      undefine staged_row;
    end;
    capture := access;
    access := lookahead;
    undefine lookahead;
    if issue then
      lookahead := head;
      pop();
    end;
    set_access(next_data_pins, access);
    if is_miss(lookahead) then
      want_read := true;
      read_slot := lookahead.slot;
    end;
    if SCHEME = SCHEME_REPLAY then
      if is_hit(capture) then
        next_data_ready := data_read_of(data_pins, set_of(capture.index));
      else
        next_data_ready := false;
      end;
      if is_miss(access) then
        next_staging_ready := staging_read_of(staging_pins, access.slot);
      else
        next_staging_ready := false;
      end;
    end;

  elsif SCHEME = SCHEME_PLAN then
    -- every pin register holds, so the stalled cycle repeats its access
    next_data_pins := data_pins;
    if staging_pins.op = STAGING_READ then
      want_read := true;
      read_slot := staging_pins.slot;
    end;

  else
    -- replay: the pins alternate between the reads whose rows are still to
    -- be captured and the accesses displaced by the stall
    replayed := (!is_hit(capture) | data_read_of(data_pins, set_of(capture.index)))
                & (!is_miss(access) | staging_read_of(staging_pins, access.slot));
    if replayed then
      set_access(next_data_pins, access);
      if is_miss(lookahead) then
        want_read := true;
        read_slot := lookahead.slot;
      end;
    else
      if is_hit(capture) then
        next_data_pins.op := DATA_READ;
        next_data_pins.set := set_of(capture.index);
      end;
      if is_miss(access) then
        want_read := true;
        read_slot := access.slot;
      end;
    end;
    if is_hit(capture) then
      next_data_ready := data_read_of(data_pins, set_of(capture.index));
    else
      next_data_ready := false;
    end;
    if is_miss(access) then
      next_staging_ready := staging_read_of(staging_pins, access.slot);
    else
      next_staging_ready := false;
    end;
  end;

  -- staging port: a consume read goes first, except that under the replay
  -- scheme a waiting row takes the port in a stalled cycle
  if register_full & (!want_read | (SCHEME = SCHEME_REPLAY & frozen)) then
    written_entry := input_register.entry;
    assert tracker[written_entry].state = ENTRY_RETURNED "staging write for an entry with no response";
    new_slot := tracker[written_entry].slot;
    assert staging[new_slot].state = SLOT_PENDING "staging write to a slot not waiting for it";
    staging[new_slot].state := SLOT_STAGED;
    staging[new_slot].row := input_register.row;
    next_staging_pins.op := STAGING_WRITE;
    next_staging_pins.slot := new_slot;
    if input_register.row.failed then
      set := set_of(input_register.row.index);
      if CLEAR_WINS | miss_set != set then
        valid[set] := false;
      end;
    end;
    undefine tracker[written_entry];
    tracker[written_entry].state := ENTRY_FREE;
    undefine input_register;
    input_register.full := false;
  elsif want_read then
    next_staging_pins.op := STAGING_READ;
    next_staging_pins.slot := read_slot;
  end;

  -- read response into the input register
  if response < ENTRIES then
    assert tracker[response].state = ENTRY_SENT "read response for an entry not waiting for one";
    assert tracker[response].index = memory[response].index
           & tracker[response].generation = memory[response].generation
      "read response for another address";
    input_register.full := true;
    input_register.entry := response;
    input_register.row.index := memory[response].index;
    input_register.row.generation := memory[response].generation;
    input_register.row.failed := failed;
    tracker[response].state := ENTRY_RETURNED;
    undefine memory[response];
  end;

  -- lookup stages and the next lookup
  if held then
    assert isundefined(lookup_read) "lookup read in flight behind a held compare";
    compare_fresh := tag_pins.op = TAG_READ & tag_pins.set = set_of(lookup_compare);
    if next_tag_pins.op = TAG_IDLE then
      next_tag_pins.op := TAG_READ;
      next_tag_pins.set := set_of(lookup_compare);
    end;
  else
    if isundefined(lookup_read) then
      undefine lookup_compare;
      undefine compare_fresh;
    else
      lookup_compare := lookup_read;
      compare_fresh := tag_pins.op = TAG_READ & tag_pins.set = set_of(lookup_read);
    end;
    undefine lookup_read;
    if input < INDICES & next_tag_pins.op = TAG_IDLE then
      if isundefined(lookup_compare)
         | (DEPTH - count >= 2 & free_entries() >= 2 & free_slots() >= 2) then
        lookup_read := input;
        if SCENARIO != 0 then fed := fed + 1; end;
        next_tag_pins.op := TAG_READ;
        next_tag_pins.set := set_of(input);
      end;
    elsif input = INDICES & isundefined(lookup_compare) then
      -- table change between two lookups
      for s: SetIndex do
        valid[s] := false;
      end;
      for e: EntryIndex do
        if tracker[e].state != ENTRY_FREE then
          tracker[e].stale := true;
        end;
      end;
      generation := generation + 1;
    end;
  end;

  -- registers take their next values
  tag_pins := next_tag_pins;
  if isundefined(next_tag_out) then
    undefine tag_out;
  else
    tag_out := next_tag_out;
  end;
  data_pins := next_data_pins;
  data_out := next_data_out;
  if isundefined(next_data_mark) then
    undefine data_mark;
  else
    data_mark := next_data_mark;
  end;
  staging_pins := next_staging_pins;
  staging_out := next_staging_out;
  if SCHEME = SCHEME_REPLAY then
    data_ready := next_data_ready;
    staging_ready := next_staging_ready;
  end;
end;
end;

-- a scenario starts again once the block has drained, so that its end is
-- not taken for a deadlock
rule "scenario repeats"
  SCENARIO != 0 & fed = scenario_length() & drained()
==>
begin
  fed := 0;
end;

assume "a missing row stalls only an empty consume stage"
  SCENARIO < 2 | !head_missing()
  | (!present(lookahead) & !present(access) & !present(capture));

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
    (tracker[e].state = ENTRY_RETURNED) = (input_register.full & input_register.entry = e)
  end;

invariant "set marks follow the rows in the cache"
  forall s: SetIndex do
    !isundefined(cache[s].index) -> marks[s] = cache[s].failed
  end;

liveness "the block drains" drained();
