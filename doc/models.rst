Protocol and pipeline models
============================

Two Murphi models check the miss handling of ``ebp`` before the RTL of the
lookup, the miss tracker and the consume stage. ``model/murphi/ebp_protocol.m``
follows the messages between the units, one message per step, and
``model/murphi/ebp_pipeline.m`` follows the lookup and the consume stage
cycle by cycle with every table they read and write. Both are checked with
rumur (Debian package ``rumur``) by ``make model``, which calls
``model/murphi/run.sh``. The script writes the generated C, the verifiers and
their logs to ``/tmp/murphi`` (``MURPHI_BUILD`` overrides it), compiles with
``cc -O2 -mcx16``, runs each verifier on four threads under a limit of five
minutes, and exits non-zero when any run gives another result than the one
listed under Results. A run can be named on the command line
(``model/murphi/run.sh scenario1-plan``).

Rows are not summed in the models. A row is represented by its index, its
table and the error bit of its response, so that every row taken by the
accumulators can be compared with the row that its entry asked for.

Protocol model
--------------

The protocol model contains the tag store and valid bits of a direct-mapped
cache, the lookahead queue, the miss tracker, the memory, the AXI4 input
register, the staging slots with their reader counts, the cache data with its
set marks, and ``MISS_CAP``. Each of the following is one atomic step, and
the checker tries every order.

.. list-table::
   :header-rows: 1

   * - Step
     - Effect
   * - Lookup
     - A hit is queued. A miss merges with a live tracker entry of the same
       index whose stale flag is clear, or allocates an entry and a slot,
       and is queued with its slot. The tag is written and the valid bit
       set. The lookup waits while the queue is full or a miss finds no
       entry or slot.
   * - Table change
     - Clears every valid bit and sets the stale flag of every live entry.
   * - ``MISS_CAP`` write
     - Sets the cap to 1 or 2 at any time.
   * - Read address
     - An entry waiting to issue sends its read (ID is the entry number)
       while fewer than ``MISS_CAP`` reads are outstanding.
   * - Read response
     - The memory answers any outstanding read, in any order, with OKAY or
       an error, into the empty input register.
   * - Staging write
     - The row in the input register is written into its entry's slot, the
       slot becomes present and the entry is freed. An error response clears
       the valid bit of the row's set.
   * - Consume
     - The head entry leaves the queue in order. A hit reads the cache data
       and the set mark. A miss waits until its slot is present, reads it,
       fills the cache and the set mark, and frees the slot if it was the
       last reader.

A message that the receiving state does not expect stops the check: a read
with an ID that is still outstanding, a response for an entry that did not
send a read or for another address, a staging write for an entry without a
response or into a slot that is not pending, a merge into a slot that is not
pending, and a staging read of a slot with no reader.

Pipeline model
--------------

One rule of the pipeline model is one ``clk`` cycle. Its parameters are the
inputs of the cycle: the next lookup (an index, a table change or none),
back-pressure from the output holding registers, and the read response taken
by the input register, with its error bit. Every macro is modelled at its
pins. A read on the pins in one cycle puts the word on the outputs in the
next cycle, and the outputs hold no word after a cycle without a read, so a
design that relies on held outputs fails the check.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycle behaviour
   * - Lookup
     - The tag read of an index is on the pins in one cycle and compared in
       the next, with the valid flip-flop and with the tag write on the
       pins, which is bypassed to it. A miss writes its tag in the following
       cycle, so no read is issued in that cycle. A second lookup is taken
       behind the one being compared only if the queue, the tracker and the
       staging buffer have room for both, so a compare waits only when
       nothing follows it, and it then reads its tag again.
   * - Tracker and memory
     - One read address per cycle, lowest entry first. Any outstanding read
       may answer in any cycle while the input register is empty, so the
       input register takes at most one beat every two cycles.
   * - Staging port
     - One access per cycle: the consume stage's read, or the write of the
       row waiting in the input register. The write sets the present bit,
       frees the tracker entry and, for an error response, clears the valid
       bit.
   * - Consume stages
     - The lookahead stage has its staging read on the pins. The access
       stage has its cache read or its fill on the data pins, the fill
       taking its data straight from the staging outputs, and its staged row
       is captured. The capture stage's row is taken from the data outputs
       (hit) or from the staged row register (miss), and checked.
   * - Stall causes
     - A head entry that is a miss without a present row, and back-pressure
       from the output holding registers, which may be raised in any cycle.

The consume stage can be built with one of three stall schemes, selected by
the constant ``SCHEME``. ``SCHEME_REPLAY`` is the scheme that the RTL
implements. ``SCHEME_PLAN`` holds the rules first proposed for the design,
and ``SCHEME_STAGGERED`` is an alternative that also passes but was not
built.

.. list-table::
   :header-rows: 1

   * - Scheme
     - Rules
   * - ``SCHEME_PLAN``
     - The first proposed rules. The stall is
       decided from registers in the cycle in which the head's staging read
       would be issued and acts in that cycle on every stage. Every macro
       pin register holds, so a stalled cycle repeats the access on the
       pins, and a staging read on the pins keeps the staging port.
   * - ``SCHEME_REPLAY``
     - The same stall, with the pins replayed. While stalled, fills are
       blocked, the data pins carry the read of the row waiting in the
       capture stage and the staging pins the read of the row waiting in the
       access stage, and a row waiting in the input register takes the
       staging port. The stall ends only in a cycle in which those rows are
       on the outputs and the accesses displaced by the stall are back on
       the pins, so the pins alternate between the two while the stall
       lasts. This is the RTL's scheme, with the replay timing described
       under Differences from the RTL.
   * - ``SCHEME_STAGGERED``
     - Not built. The decision keeps
       the head entry and issues no staging read, the hold register one
       cycle later keeps the data pins (a read repeats, a fill completes
       once), and the stall register two cycles later keeps the capture
       stage. Staging reads are never held.

Scenario runs replace the free traffic by a fixed sequence of lookups, which
repeats whenever the block has drained (constant ``SCENARIO``). Scenarios 2
and 3 also assume that rows return early enough that a missing row stalls
only an empty consume stage, so that the run shows the hazard it is named
for and not scenario 1.

Sizes
-----

Both models are sized at the smallest size at which requests collide on
each table.

.. list-table::
   :header-rows: 1

   * - Size
     - Protocol
     - Pipeline
   * - Sets
     - 2
     - 2
   * - Indices (set is the index modulo 2)
     - 4 (0, 2 in set 0; 1, 3 in set 1)
     - 3 (0, 2 in set 0; 1 in set 1)
   * - Tracker entries (IDs)
     - 2
     - 2
   * - Staging slots
     - 2
     - 2
   * - Queue depth
     - 3
     - 2 (3 in scenario runs), with three consume stages behind it
   * - Tables (one change)
     - 2
     - 2
   * - ``MISS_CAP``
     - 1 or 2, written at any time
     - 2
   * - Error responses
     - on any read
     - on reads of index 0
   * - Bag order kept as
     - order number modulo 2
     - order number modulo 2

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Row data
     - Every row taken from the cache or the staging buffer is the row of its
       entry's index and table, and the entry's mark equals the error bit of
       that row's response. Every fill writes its own miss's row, and the
       set marks follow the rows in the cache.
   * - Bag order
     - Entries are consumed in the order in which they were looked up. The
       order number detects a lost or a repeated entry.
   * - Slot ownership
     - The reader count of each slot equals the number of misses queued or
       in flight on it. A slot is empty exactly when it has no reader. A
       pending slot belongs to exactly one tracker entry, and a present or
       empty slot to none.
   * - Entry ownership
     - A read is outstanding exactly for every entry that sent one, no ID is
       reused while outstanding, and the input register holds exactly the
       entry whose response it took.
   * - Refetch after an error
     - No hit is classified on a row whose error response has already
       cleared the valid bit, so later lookups fetch the row again.
   * - Deadlock
     - No reachable state is stuck (every input leads back to it), and the
       block can drain from every reachable state (liveness), except where
       Results says otherwise.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Model and setting
     - Expected
     - States
     - Time (s)
   * - ``protocol``
     - protocol
     - pass
     - 7,177,300
     - 129
   * - ``protocol-no-stale``
     - protocol, merges ignore the stale flag
     - merge with a read of another table
     - 65
     - 0
   * - ``pipeline-staggered``
     - pipeline, ``SCHEME_STAGGERED``
     - pass
     - 3,138,424
     - 190
   * - ``pipeline-replay``
     - pipeline, ``SCHEME_REPLAY``, no liveness
     - pass
     - 14,471,673
     - 191
   * - ``pipeline-plan``
     - pipeline, ``SCHEME_PLAN``
     - deadlock
     - 7,486
     - 1
   * - ``pipeline-set-wins``
     - pipeline, ``CLEAR_WINS`` false
     - hit classified after its row's error response cleared the valid bit
     - 81,639
     - 2
   * - ``scenario1-plan``
     - scenario 1, ``SCHEME_PLAN``
     - deadlock
     - 62
     - 0
   * - ``scenario2-plan``
     - scenario 2, ``SCHEME_PLAN``
     - row captured from outputs that hold no row
     - 165
     - 0
   * - ``scenario3-plan``
     - scenario 3, ``SCHEME_PLAN``
     - fill writes a row other than its miss's
     - 18
     - 0
   * - ``scenario1-replay``
     - scenario 1, ``SCHEME_REPLAY``
     - pass
     - 226
     - 0
   * - ``scenario2-replay``
     - scenario 2, ``SCHEME_REPLAY``
     - pass
     - 539
     - 0
   * - ``scenario3-replay``
     - scenario 3, ``SCHEME_REPLAY``
     - pass
     - 67
     - 0
   * - ``scenario1-staggered``
     - scenario 1, ``SCHEME_STAGGERED``
     - pass
     - 230
     - 0
   * - ``scenario2-staggered``
     - scenario 2, ``SCHEME_STAGGERED``
     - pass
     - 569
     - 0
   * - ``scenario3-staggered``
     - scenario 3, ``SCHEME_STAGGERED``
     - pass
     - 76
     - 0

The whole script takes about eleven minutes, of which the compiler takes
about two. Runs that must fail use one
thread, so that the search is breadth first and finds the shortest
counterexample, the same one every time. The liveness check of the replay
scheme at the full pipeline size takes longer than five minutes, so that run
checks only that no state is stuck. Scenario runs 2 and 3 have no liveness
check, because their assumption removes states through which the block
would drain.

What the models found
---------------------

The protocol passes at the sizes above, with the stale flag doing the work
of a table generation. Without it, a miss after a table change merges with a
read of the old table.

Under the first proposed stall rules, the pipeline fails in three ways. The stall
holds the pin registers in the cycle in which it acts, and by then the pins
already carry the access after the one whose row is on the outputs. A held
staging read also keeps the staging port. Each failure below is a scenario
that the testbench must reproduce (``test=stalls`` and ``test=cases``). The
model's indices translate to rows A (index 0x000) and B (index 0x100), which
share set 0, and row C (index 0x001) in set 1. The cycle numbers are those
of the model, whose lookup is shorter than the design's, so the testbench
must sweep the response delays and the back-pressure over a few cycles
around the named event rather than copy the numbers.

Scenario 1: a staged miss followed by a late miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lookups A then C, both misses (A in slot 0, C in slot 1). A's row returns
first, C's row returns in the cycle after A's row is written, so it is
waiting in the AXI4 input register when A reaches the head.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
     - Staging pins
   * - 0, 1
     - Lookups A and C start
     - idle
   * - 3, 4
     - A and C are queued as misses, A's read returns (OKAY)
     - idle
   * - 6
     - A's row is written into slot 0, C's read returns (OKAY)
     - write slot 0
   * - 7
     - A is issued. C is at the head with no row, and the stall starts.
       C's row waits in the input register, ``m_axi_rready`` is low
     - read slot 0 (A)
   * - 8 on
     - Every stalled cycle repeats A's read, which keeps the port, so C's
       row is never written and the stall never ends
     - read slot 0 (A)

Expected: C's row is written, A and C are summed in order, and the block
drains. The model reports a deadlock: no input changes the state after
cycle 8.

Scenario 2: back-pressure between a hit and a fill of the same set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lookups A, A, B. The first A misses, the second A hits, and B misses in the
same set 0. Both rows return before their misses reach the head, so the
three entries leave the queue in consecutive cycles. The output holding
registers are full in exactly one cycle, the one in which the hit's row is
on the data outputs.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
     - Data pins
     - Data outputs
   * - 8
     - A (miss) is issued, its staging read on the pins
     - idle
     - none
   * - 9
     - A (hit) is issued, A (miss) fills set 0
     - fill set 0
     - none
   * - 10
     - B (miss) is issued, A (hit) reads set 0
     - read set 0
     - none
   * - 11
     - A's row is on the outputs, B's fill is on the pins, and back-pressure
       stalls the cycle. The fill completes, so set 0 now holds B
     - fill set 0
     - row A
   * - 12
     - The stall ends and the hit is captured from outputs that hold no row.
       A read of set 0 would now return B
     - fill set 0 (held)
     - none

Expected: the bag sums A, A, B. Under the first rules the hit's row is lost
whatever access follows it. Here the fill makes it unrecoverable, and with a
read of another set behind it the hit would sum that row instead.

Scenario 3: back-pressure while a fill is on the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A single lookup A, a miss. Its row returns at once, and the output holding
registers are full in the cycle in which A's fill is on the data pins.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
     - Staging pins
     - Data pins
   * - 7
     - A is issued
     - read slot 0
     - idle
   * - 8
     - A's row is on the staging outputs and its fill on the data pins.
       Back-pressure stalls the cycle, and the fill completes
     - idle
     - fill set 0
   * - 9
     - The held fill is repeated from staging outputs that hold no row, and
       set 0 is overwritten
     - idle
     - fill set 0

Expected: set 0 holds A, and a later hit on A sums A.

Scenario 4: an error response written while a miss of its row merges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This scenario came from the variant in which a miss setting a valid bit wins
over an error response clearing it in the same cycle. It applies to every
scheme. Four lookups of A, with a table change after the first.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Lookup A under table 0, a miss (entry 0)
   * - 2
     - Table change, entry 0 is flagged stale
   * - 3
     - Lookup A under table 1, a miss that cannot merge (entry 1)
   * - 5, 6
     - Entry 0's read returns SLVERR, its staging write clears the valid
       bit of set 0
   * - 7
     - Entry 1's read returns SLVERR into the input register
   * - 8
     - The third lookup of A misses and merges with entry 1, setting the
       valid bit, in the cycle in which entry 1's staging write clears it
   * - 10
     - The fourth lookup of A hits, and will sum the row from the error
       response

Expected: the third lookup is marked (it shares the failed read), the valid
bit of set 0 is clear afterwards, and the fourth lookup misses and reads A
again. The testbench can reach the same condition without a table change,
with a second miss on A after a first error and a third lookup merging with
it in the cycle of its error write.

The free-traffic run of the first rules finds scenario 1 first. With the
error response's clear winning, the replay and the staggered schemes pass
both the free-traffic runs and scenarios 1 to 3. In both, a fill is never displaced from its own slot (the replay
scheme issues it in the cycle in which the stall ends, which is still its
slot), so the fill-conflict stall cause of the first rules is never
needed, and the RTL has none.

Decisions
---------

The models checked the following rules, which the RTL keeps.

- A tracker entry takes merges until its row's staging write is issued,
  including while the row waits in the AXI4 input register, and never
  after. The present bit and the freeing of the entry happen at that write.
- A merge adds a reader to a slot that still has readers, so a merge never
  meets the release of the same slot. The slot is released when
  the staged row register captures its last reader's row.
- A set's mark is written by every fill, set for a row from an error
  response and cleared otherwise, and is read in queue order with the
  data. A hit is therefore marked exactly when it reads a row from an error
  response, and hits on the set's previous row are not.
- A table change clears the mergeable flag of every tracker entry rather
  than comparing a table number, which stays correct for any number of
  changes.
- ``MISS_CAP`` lowered below the reads outstanding issues no read until
  fewer are outstanding.
- While stalled no fill is written, and a returning row takes the staging
  port. The data and the staging pins replay in the same cycles. If each
  macro alternated on its own, a return taking the staging port would put
  the two out of step, and the stall could end in neither.

Differences from the RTL
------------------------

Where the models and the RTL made different choices, the RTL follows the
Interface chapter, and the model's choice is a simplification of the model,
not a rule of the design.

- Error clear. The models clear the valid bit of the row's set at the
  staging write, whatever tag the set holds, and the clear wins over a miss
  that sets the same bit in the same cycle (``CLEAR_WINS``, scenario 4). The
  RTL sends the error's index through the lookup pipeline as a tag compare,
  in one issue slot, and clears the valid bit only if the set's tag still
  names that row under the same table. A clear is dropped when the table has
  changed since the read. Because the clear passes the same result stage as
  the lookups, a set and a clear of one valid bit never fall in one cycle,
  and a lookup merged before the clear is followed by it.
- Merge window. In the protocol model a lookup is one step, so it merges
  either before or after the staging write. In the RTL a miss merges only
  while the read is outstanding, counted up to the staging write, but the
  merge is probed in the compare stage one cycle before the result stage. A
  lookup probed in the cycle of the staging write therefore still merges,
  and adds a reader to a slot that has just become present. Its row is
  already staged, and the release of that slot needs at least three more
  cycles, so the count cannot meet a release.
- Stall and replay timing. Under ``SCHEME_REPLAY`` the model issues the
  displaced reads again throughout the stall, alternating with idle pins.
  The RTL stops with a bubble, keeps the cache and staging pins idle while
  the stall lasts, and after the cause clears takes two replay cycles: the
  first repeats the read of the row on the cache outputs and the staging
  read of the miss in the issue stage, and the second issues that miss's
  fill or hit read. The RTL's cycle-exact sequence is checked by
  ``test=stalls``, not by the model.
- Table change. The model waits until no lookup is between tag read and
  compare. The RTL waits until the whole lookup pipeline has drained, about
  five cycles.

What the models leave out
-------------------------

- Bags, the accumulators and the output beats. Back-pressure from the output
  holding registers is an input that may stall any cycle, which covers every
  pattern the beat counter can produce.
- The 32-lane configuration, in which an entry holds its slot for two
  cycles.
- The queue macro and its prefetch buffer (the queue is a register FIFO),
  the address multiplier and AR-channel back-pressure. Reads issue in order
  of entry number, not of allocation, which is equivalent here because the
  memory answers in any order.
- The specification's four-stage lookup. The pipeline model compares a tag
  one cycle after its read, so only the write on the pins is bypassed, and
  it holds a compare only when no lookup follows it. The two-entry bypass
  table and a compare held with two lookups behind it are not checked.
- Error responses on rows other than index 0 in the pipeline model (the
  protocol model has them on every row), and more than one table change.
- Resets, registers and counters.
