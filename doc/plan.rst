Design specification
====================

``ebp`` is the embedding-bag pooling unit of a recommendation inference
accelerator, built as one flat hard macro on ASAP7 for a core clock of
1.06 GHz (943 ps). It reads bag end offsets and row indices from two
AXI4-Stream inputs on the west edge, looks each row up in a direct-mapped
cache of 256 rows, fetches the misses over an AXI4 read master on the south
edge, sums the rows of each bag in order in 64 lanes of 24-bit adders, and
sends each pooled vector east as three 512-bit beats. A 256-bit pass-through
bus with its valid crosses the macro from west to east in exactly two cycles.
The chip carries 16 copies of the macro.

What is seen at the ports and in the registers is defined in the Interface
chapter. This chapter defines the units, the pipeline, the floorplan and the
clocking, and derives the main sizes and margins. A figure called an
estimate has not been measured yet. Measured figures are added with the name
of the run that produced them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Macros
     - Clock
   * - Index unpacker
     - ``ebp_unpack``
     -
     - ``clk``
   * - Lookup
     - ``ebp_lookup``
     - tags, ``fakeram7_256x32``
     - ``clk``
   * - Lookahead queue
     - ``ebp_queue``
     - ``fakeregfile_128x64``
     - ``clk``
   * - Miss tracker and staging buffer
     - ``ebp_miss_tracker``
     - 2 x ``fakeram7_64x256``
     - ``clk``
   * - Consume stage
     - ``ebp_consume``
     - cache data, 4 x ``fakeram_256x128``
     - ``clk``
   * - Accumulator array
     - ``ebp_accumulate``, ``ebp_lane``
     -
     - ``clk``
   * - Output stage
     - ``ebp_output``
     -
     - ``clk``
   * - Pass-through
     - ``ebp_passthrough``
     -
     - ``clk``
   * - Registers
     - ``ebp_regs``
     -
     - ``ctl_clk`` (engine), ``clk`` (register file)

Each macro sits behind a wrapper (``ebp_sram_256x128``, ``ebp_sram_256x32``,
``ebp_rf_128x64``, ``ebp_sram_64x256``). Every clock gate is an
``ebp_clock_gate``, and each reset input passes an ``ebp_reset_pipe``.

Rows flow from the unpacker through the lookup into the queue, and from the
queue through the consume stage into the lanes. Misses leave the lookup for
the miss tracker, which reads them from memory and parks them in the staging
buffer, where the consume stage picks them up in queue order. The lookup runs
ahead of the consume stage by the depth of the queue, which hides the memory
latency.

Index unpacker
~~~~~~~~~~~~~~

The unpacker turns the offset and index streams into one entry per cycle.
An entry carries a row index with a first and a last flag, or, for an empty
bag, the empty flag and no index. It applies the batch rules of the Interface
chapter (section Batches) with a 32-bit running position, and sets a mark on
every entry of a bag whose vector must be marked (malformed, oversize or cut
short by a TLAST mismatch). The next offset is held in a register ahead of
use, so the last entry of one bag and the first of the next leave in
consecutive cycles. An index beat carries two indices and takes two cycles to
unpack. Both TREADY outputs come from registers.

Lookup
~~~~~~

The lookup takes entries through a two-entry input buffer and classifies
each as a hit or a miss in five stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L0 (issue)
     - The front entry of the buffer is issued, and the tag macro's pin
       registers are loaded with a read of set ``index[7:0]``.
   * - L1 (read)
     - The tag macro samples the read. The row address
       ``base + index * stride * 64`` starts in ``ebp_address``, which
       takes four cycles and hands it to the tracker one cycle after the
       miss allocates.
   * - L2 (data)
     - The tag word is on the macro outputs and is captured.
   * - L3 (compare)
     - The captured tag is compared with ``index[31:8]`` and the set's valid
       flip-flop, with the bypass below. The tracker compares the index with
       its open entries.
   * - L4 (result)
     - The outcome is registered. A hit or an empty bag is pushed into the
       queue. A miss merges with an open tracker entry or allocates one with
       a staging slot, sets the valid flip-flop, loads its tag write into the
       tag pins and is pushed into the queue with its slot.

The tag write of a miss takes the tag macro's pins in the cycle after L4,
so no entry is issued in that cycle and every miss costs the lookup one
cycle. The entries behind a miss read the tag word before that write lands,
so the comparison in L3 takes, newest first, the tag of a miss in L4, the
tag of the write on the pins and the tag written one cycle earlier, when one
of them is for the same set.

An entry is issued only when the queue, counting the entries in flight, has
room for it and, unless it is an empty bag, when a tracker entry and a
staging slot can be reserved for it. A hit or a merge returns its
reservation in L4.

A write of ``BASE_HI`` or ``STRIDE`` reaches the lookup as a one-cycle pulse
from the register file. The lookup then issues nothing until the entries in
flight have left L4, clears the 256 valid flip-flops and the bypass, loads
its own copy of base and stride, and resumes. In the same cycle the tracker
closes every open entry to merges. A change therefore falls between two
lookups and costs a few cycles.

An error response clears a valid flip-flop through the lookup. The tracker
sends the index of the failed read, which passes L0 to L4 like an entry, and
the set's valid flip-flop is cleared in L4 only if the set still holds that
index's tag. A clear is dropped when the table has changed since the read.
It takes one issue slot of the lookup, and an error response that arrives
while a clear is pending waits in the AXI4 input register.

Lookahead queue
~~~~~~~~~~~~~~~

The queue holds 128 entries in ``fakeregfile_128x64``, with both clock pins
on ``clk``. An entry uses 19 of the 64 bits of a word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - empty bag
   * - 1
     - first row of a bag
   * - 2
     - last row of a bag
   * - 3
     - mark from the unpacker
   * - 4
     - hit
   * - 12:5
     - set
   * - 18:13
     - staging slot

The row address stays in the tracker. The read side takes three stages
(pins, macro, landing register) and fills a five-entry prefetch buffer of
flip-flops in front of the consume stage. A queue read is issued only when
the buffer has room for it and for every read in flight. The present bit of
an entry is looked up from the landing register, so the macro output reaches
a register before any logic, and in the buffer it follows the tracker's slot
table one cycle late. The queue is outside the stall.

Miss tracker and staging buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker has 32 entries, one per AXI4 ID (``m_axi_arid`` is the entry
number). An entry holds the index, the row address computed at lookup, its
staging slot and a mergeable flag. A miss merges with a mergeable entry of
the same index, including an entry that is being allocated in the same
cycle, and shares its read and its staging slot. The flag is cleared when
the row is written into the staging buffer and when the table changes, so a
miss merges only while the read is outstanding, and a lookup under a new
table never shares a read issued under the old one. A free entry and a free
slot are each kept ready in a register as a one-hot pick, and both are
reserved when the lookup issues. Reads are issued in order of allocation,
one per cycle. A read counts against ``MISS_CAP`` from ARVALID until its row
is written into the staging buffer.

The staging buffer has 64 slots, each a row in the two ``fakeram7_64x256``
macros (macro h holds elements 32h to 32h + 31). The slot table keeps for
each slot a present bit, the error bit from RRESP and an 8-bit count of its
readers. An allocating miss sets the count to 1, a merge adds 1, and the
consume stage subtracts 1 when it captures the row. The slot is free when
the count reaches 0.

A returning beat is captured in the AXI4 input register (data, ID and the
error bit of RRESP). The consume stage's staging read has priority, and the
beat is written into the slot of its entry in the first cycle in which no
staging read is issued. The write sets the present and error bits and frees
the tracker entry. ``m_axi_rready`` is a register output. It is low in the
cycle after a beat is taken and rises again once that beat's write has been
issued, so the input register takes at most one beat every two cycles.

Consume stage
~~~~~~~~~~~~~

The consume stage takes entries from the prefetch buffer in queue order and
delivers one row per cycle to the lanes through five stages. The register
groups of ``ebp_consume`` are named after the stage they hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
   * - C1
     - ``stage_*``, staging read issued
   * - C2
     - ``issue_*``, cache access issued
   * - C3
     - ``macro_*``, row on the macro outputs
   * - C4
     - ``row_*``, row in the lane registers

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - C0 (head)
     - The head entry enters the pipeline. For a miss, its staging read is
       loaded into the staging pin registers.
   * - C1
     - The staging macros sample the read. The cache data macros' pin
       registers are loaded with the hit's read or the miss's fill, and a
       miss sets or clears its set's mark bit.
   * - C2 (slot)
     - The data macros sample the read or the fill. For a miss the row is on
       the staging outputs, is written into the data macros directly from
       them, and is captured into each lane's staged row register. The
       slot's reader count is decremented.
   * - C3
     - The row register of each lane is loaded from the data macro outputs
       (hit) or from the staged row register (miss).
   * - C4
     - The lanes add the row into the accumulators. On the last row of a bag
       the sum is loaded into the holding registers.

Cache data macro k holds elements 16k to 16k + 15 of each row. A fill
writes in the miss's own slot, in which the data macros would otherwise be
idle, so fills and reads reach each set in queue order, and a hit reads
exactly the row that the tags described when it was looked up. An entry for
an empty bag makes no macro access and loads a zero sum.

The mark bit of a set follows the row held in the data macros. A fill sets
it when its slot's error bit is set and clears it otherwise. A vector is
marked when any of its rows came from an error response, when a hit found
its set's mark bit set, or when its entries carry the unpacker's mark.

Stall
~~~~~

The stall register in ``ebp_consume`` is set by two causes, each seen one
cycle before it must act:

- the head entry is a miss whose row is not present
- the entry in C3 ends a bag while the output stage is still sending a
  vector (``m_out_tvalid`` high) or while the entry in C4 also ends a bag.

In the cycle in which a cause is first seen the pipeline still moves one
step, but no entry enters, no staging read is issued and the cache pins are
loaded with an idle cycle in place of the next access. From the next cycle
the stall register is high. It holds every stage from C0 to C4 with the
staged row, row, accumulator and holding registers, and keeps the cache pins
idle, so no fill is written and no staging read is issued while stalled. A
returning row therefore finds the staging port free in every stalled cycle.

The stop cuts off two accesses. The read whose data was on the cache
outputs when the stall rose belongs to the entry in C3 and was not captured.
The entry that moved into C2 lost its cache access, and if it is a miss, its
row passed the staging outputs while the staged row registers were held.
When the causes clear, the stall register stays high for two more cycles to
replay them:

- in the first, the cache pins repeat the read of the entry in C3 if it is
  a hit, and the staging read of the entry in C2 is issued again if it is a
  miss
- in the second, the cache pins carry the fill or read of the entry in C2.

The stall register then falls while every macro output shows the data of
the entry it belongs to, and the pipeline runs on. A fill is written only in
its own slot or in the second replay cycle, after the macros have sampled
every earlier read of its set. A stall thus costs two cycles beyond its cause, and
no fill ever waits for another entry's slot.

The stall register drives, through one AND gate per enable in
``ebp_consume``, the clock gate enables of the staged row, row, accumulator
and holding registers of every lane, and the pipeline registers of the
consume stage, in the same cycle. This is a single-cycle path from one
register with no multicycle or false-path exception. The AXI4 input
register, the staging write, the tracker, the lookup, the queue and the
output beat logic are outside the stall, except that no slot is released
while the stall is high.

Accumulator array
~~~~~~~~~~~~~~~~~

Each lane (``ebp_lane``) holds an 8-bit staged row register, an 8-bit row
register, a 24-bit accumulator, a 24-bit holding register and its own copy
of the beat select, a one-hot register of 3 bits. The adder adds the
sign-extended INT8 element to the accumulator, or to 0 on the first row of a
bag, and the sum is exact within a bag of 65,536 rows. Lanes 0 to 31 sit in
the west channel between cache data macros 0 and 1, lanes 32 to 63 in the
east channel between macros 2 and 3.

``LANES`` is 64 or 32. At 32 lanes lane k owns elements 2k and 2k + 1,
keeps an accumulator and a holding register for each, and adds them with one
adder while every entry passes the consume stage twice (phases 0 and 1),
reading the macros again on the second pass. The slot is released and the
holding registers are loaded on phase 1. Lanes 0 to 15 stay in the west
channel and lanes 16 to 31 in the east channel.

Output stage
~~~~~~~~~~~~

The holding registers and their mark are loaded together from C4, and the
output stage then sends the vector as three beats. The west channel owns
bits 0 to 767 of the vector and the east channel bits 768 to 1535. Each lane ANDs every holding bit with the bit of
its beat in the beat select, so it drives only the bits of the beat on the
port, and the three beats merge by an OR. Each bit of ``m_out_tdata`` is
therefore a 3:1 multiplexer built as AND and OR behind the beat select
registers. Beat 0 comes from the west channel, beat 2 from the east channel,
and beat 1 takes its lower half from the west channel and its upper half
from the east channel. Each channel therefore sends 512 wires east, and the
three-input OR per bit lies in the east strip. The beat counter and ``m_out_tvalid`` are registers that
advance on ``m_out_tready`` alone.

Pass-through
~~~~~~~~~~~~

``ebp_passthrough`` has two register stages of 257 bits with no reset and no
logic. The first stage is placed beside the west pins, the second beside the
east pins, and the path between them is a full cycle across the macro in the
pass-through band.

Registers
~~~~~~~~~

``ebp_regs`` holds the AXI4-Lite engine on ``ctl_clk`` and the register
file, counters and status on ``clk``. A ``ctl_clk`` signal is seen by the
``clk`` side for two ``clk`` cycles, so every write is turned into exactly
one ``clk`` cycle event there. The register file sends the table base, the
stride and ``MISS_CAP`` to the core from registers, with a one-cycle pulse
when a new base or stride first appears. The core sends one-cycle event
pulses for lookups, misses, reads and each error class.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Use
   * - ``ebp_sram_256x128``
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - 5,617.9
     - cache data
   * - ``ebp_sram_256x32``
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - 351.1
     - cache tags
   * - ``ebp_rf_128x64``
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - 280.9
     - lookahead queue
   * - ``ebp_sram_64x256``
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - 3,112.2
     - staging buffer

The eight macros cover 9,362.1 um2. Every macro has its signal pins on its
west edge in R0 and its supply pins as horizontal M4 stripes across its
width, and obstructs M1 to M4.

The platform's models of these macros OR each write into the old word and
drive unknown outputs after an idle cycle, so the project has its own model
of each macro type. A write replaces the word, a read updates the output at
the next edge, and the output holds through idle and write cycles. In the
register file a read and a write of the same address at one edge return the
old word. The RTL never relies on the hold, because it captures a macro
output only in the cycle right after the read.

Sizes and margins
-----------------

Cells
~~~~~

The design was planned at about 48,000 placed cells and 8,500 flip-flops
at 64 lanes (estimate). The flow's synthesis gives 62,407 cells besides the
eight macros (run 09 and run 10), among them 10,899 flip-flops and 257
clock gates. The count is 30% above the estimate and within the
specification's ceiling of 96,000 cells. Most of the extra flip-flops are
in the tracker's 32 entries and in the lanes' row, sum and holding
registers. Counted from the register widths of the RTL, the units come to
about 10,700 flip-flops (estimate).

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops (estimate)
   * - Lanes, 64 x (8 + 8 + 24 + 24 + 3)
     - 4,288
   * - AXI4 input register
     - 519
   * - Pass-through, 2 x 257
     - 514
   * - Miss tracker, 32 entries of index, address and slot, read order
     - 2,560
   * - Staging slot table, reader counts, present and error bits, free list
     - 710
   * - Lookup, valid bits, tag pipeline, bypass, multiplier, base and stride
     - 870
   * - Queue read pins and prefetch buffer
     - 110
   * - Consume stage, set mark bits, pipeline and cache pins
     - 370
   * - Unpacker
     - 250
   * - Registers and AXI4-Lite engine
     - 450
   * - Output stage and reset pipelines
     - 9
   * - Total
     - about 10,700

The rest of the cells are the lane adders and beat gates, the tracker's
index comparators and table multiplexers, the address adder tree, the
output ORs, the hold buffers on macro inputs (about 1,400, estimate, since
the macros need 50 ps of hold), and the buffers of the clock trees, the
stall tree and timing repair.

The specification accepts 32 to 64 lanes. At 32 lanes each row takes two
cycles and the sustained run must reach 0.4 rows per cycle, not 0.8. The
32-lane design was not simulated for this comparison. The flow's synthesis with ``LANES`` at
32 and nothing else changed (commit ce21bbb, synthesis only) gives 52,575
cells, 9.5% above the estimate, against 62,415 at 64 lanes (30% above).
Hierarchical runs of the same synthesis put the difference in the
accumulator alone:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 32 lanes
     - Cells, 64 lanes
   * - accumulator lanes and beat OR
     - 17,923
     - 28,802
   * - miss tracker
     - 22,422
     - 22,422
   * - lookup and address
     - 6,066
     - 6,066
   * - unpacker
     - 2,524
     - 2,524
   * - registers and AXI4-Lite engine
     - 2,414
     - 2,414
   * - consume stage
     - 2,196
     - 2,185
   * - queue
     - 1,509
     - 1,509
   * - pass-through
     - 1,028
     - 1,028
   * - output stage, reset pipelines, wrappers, top
     - 73
     - 73
   * - total (hierarchical, no optimization across units)
     - 56,155
     - 67,023

A 32-lane lane takes 529 to 563 cells and a 64-lane lane 442 or 443, since
every element keeps its accumulator and holding register and only the
adders and the row register are shared. The earlier figure of about 2,500
cells saved was an estimate and is replaced by the 9,840 measured. The
flip-flop count barely moves (10,904 at 32 lanes), and the tracker alone
is 47% of the estimate at either width.

``LANES`` stays at 64. The specification plans the lanes at 64, its limits
hold the sustained run to 0.8 rows per cycle, the goal of the 64-lane
configuration, and the closure milestone keeps the block at full size. At
32 lanes the design would come materially nearer the estimate, so the
choice is for the architects to confirm, and it is listed as an open
item in the README.

The standard cells of run 01 cover 8,144 um2 after synthesis, against a
first estimate of 6,700 um2.

Throughput
~~~~~~~~~~

The lookup takes 1 + m cycles per row at a miss rate m, so at 80% hits it
delivers 1 / 1.2 = 0.833 rows per cycle. The consume stage can take one row
per cycle at 64 lanes, so the lookup sets the rate and the consume stage
waits or stalls for about 17% of its cycles without loss. To reach
0.8 rows per cycle every other loss must stay under 4% (0.833 x 0.96 = 0.8).
The sustained run (testbench ``test=workload``) measured 0.8333 rows per
cycle at a hit rate of 0.80.

.. list-table::
   :header-rows: 1

   * - Possible loss
     - In the sustained run (estimate)
   * - Bag boundaries in the unpacker
     - none, no bubble between bags
   * - Queue full
     - none while the lookahead stays under 128 entries (below)
   * - Tracker or staging slots full
     - none, about 18 of 32 entries and about 18 of 64 slots in use
   * - AXI4 input register
     - none, one beat per two cycles equals the highest rate at which the
       lookup can issue misses
   * - Output holding registers
     - none, three beats per bag of 32 rows
   * - Two replay cycles after each stall
     - none while the queue has room, since the consume stage has about 17%
       of its cycles to spare
   * - Table changes
     - none in the run

Bags of one row are not part of the goal. Each of them closes behind a
full holding register, stalls and replays, so they run at about one vector
per 6 cycles (estimate).

Lookahead depth and occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A miss is consumed without a stall only if its row is present when it
reaches C0. From L4 to a present row the path is about 110 cycles
(estimate). The read waits about 2 cycles to issue, the memory takes 100
cycles from the AR handshake to the R beat in the sustained run, the input
register and the staging write take 2 to 3 cycles, the present bit is seen
one cycle later, and a few cycles cover the wait for the staging port.

At 0.833 rows per cycle, 110 cycles of lookahead are 110 x 0.833 = 92 queue
entries, which leaves 36 of the 128 entries as margin, or 43 cycles of extra
latency. The queue is full after 128 / 0.833 = 154 cycles of lag.

Misses arrive at 0.833 x 0.2 = 0.167 per cycle, so over the same 110 cycles
about 110 x 0.167 = 18 misses lie between lookup and a present row. About 18
tracker entries and 18 reads are therefore in use at once (limit 32,
``MISS_CAP`` at its reset value). A staging slot is held from L4 until its
row is captured, so about 18 slots are in use, and never more than the
misses in a full queue (about 26 at 20% misses). Merged misses share
their slot and add nothing.

Stall path
~~~~~~~~~~

The stall register drives four AND gates in ``ebp_consume``, one for each
lane enable (staged row, row, accumulator and holding), and each gate reaches
the matching clock gate enable in all 64 lanes, 256 enables spread over both
lane channels. In the layout the clones of the lane gates (section Clock
tree) add their enables to these nets: 733 lane gates (256 of the RTL and
477 clones) on the placement of runs 14 to 16. It also reaches about 100 pipeline flip-flops of the consume
stage. The load is about 150 fF of pins and about 300 fF of wire
(estimate), which a buffer tree of two to three levels behind each AND gate
drives.

.. list-table::
   :header-rows: 1

   * - Item at SS
     - Estimate (ps)
   * - Period
     - 943
   * - Setup uncertainty
     - 28
   * - Clock gate enable setup
     - 45
   * - Gate clock pins ahead of the stall register's clock pin
     - 50
   * - Stall register clock-to-output
     - 55
   * - AND gate, buffer tree and wire
     - 280
   * - 5% derate on the data path
     - 15
   * - Slack
     - about +470

Run 01 measured the placed stall paths at SS with ideal clocks. The paths
to the clock gate enables have +353.2 ps of slack through 6 cells, 5 of
them buffers or inverters. The worst path from the stall register, +89.3 ps
through 14 cells, ends at the tracker's slot credit, because a slot is not
released while the stall is high. The final figures are measured at SS and
FF on the routed database. The accumulate loop (24-bit adder and first-row select) is
also single-cycle, about 250 ps (estimate).

Macro timing
~~~~~~~~~~~~

The macros have typical timing views only. Their clock-to-output is 218 ps
and their setup and hold 50 ps, which the sign-off derate of 10% makes
240 ps and 55 ps. Every figure below that involves a macro is an estimate
until routed timing with that derate confirms it.

.. list-table::
   :header-rows: 1

   * - Path at SS
     - Budget after 28 ps uncertainty (ps)
     - Estimate of use (ps)
   * - Pin register to macro input
     - 943 - 28 - 55 = 860
     - 50 clock-to-output and up to 150 of wire
   * - Macro output to capture register
     - 943 - 28 - 240 = 675
     - 25 setup, a 2:1 select and up to 150 of wire
   * - Staging output to data macro input (fill)
     - 943 - 28 - 240 - 55 = 620
     - about 150 of wire over 100 um

At FF the launching registers are much faster than the macros' 55 ps of
hold, so every macro input driven from a register needs hold buffers (about
1,400 cells, estimate). The fill data come from the staging outputs and need
none.

Port budgets
~~~~~~~~~~~~

Port delays are counted from the mean clock arrival at the registers, with
minimum delays of 0 ps, ``BUFx4_ASAP7_75t_R`` driving every input and
10 fF on every output. Every input goes into a register through at most a
few gates, and every output comes from a register, except ``m_out_tdata``,
which passes the 3:1 beat multiplexer. In run 01 that path, from a lane's
beat select to ``m_out_tdata``, was the worst placed path (+12.6 ps, ideal
clocks). The last column subtracts a register
setup of 25 ps and 8 ps of clock derate and divides by 1.05 for the data path
derate (estimate).

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget in and out (ps)
     - Left after uncertainty (ps)
     - Left for the path (ps)
     - Register at the port
   * - ``s_off_``, ``s_idx_``
     - west
     - 380
     - 535
     - 478
     - stream input registers, TREADY registers
   * - ``pt_in_``
     - west
     - 425
     - 490
     - 435
     - first pass-through stage
   * - ``pt_out_``
     - east
     - 425
     - 490
     - 435
     - second pass-through stage
   * - ``m_out_``
     - east
     - 380
     - 535
     - 478
     - holding registers through the beat select, TVALID register
   * - ``m_axi_``
     - south
     - 470
     - 445
     - 392
     - AR registers, AXI4 input register, RREADY register
   * - ``s_ctl_`` on ``ctl_clk``
     - north
     - 940 of 1886
     - 918
     - 843
     - AXI4-Lite engine registers
   * - ``rst_n``
     - north
     - 470
     - 445 (425 into ``ctl_clk`` registers)
     - 392
     - reset pipeline and handshake registers
   * - ``ctl_rst_n``
     - north
     - 470 of 1886
     - 1388
     - 1290
     - control reset pipeline and engine handshake registers
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - north
     - 470 (``func``), 2500 (``shift``)
     - 445, 7472
     - 392
     - first and last flip-flop of each ``clk`` chain
   * - ``scan_in[15]``, ``scan_out[15]`` on ``ctl_clk``
     - north
     - 470 of 1886 (``func``), 2500 (``shift``)
     - 1388, 7472
     - 1290
     - first and last flip-flop of the ``ctl_clk`` chain

In ``func`` mode ``scan_en`` is held at 0 and is not timed at speed. In
``shift`` mode it has the 2,500 ps budget of every port and is timed at the
scan enable of every flip-flop and the test enable of every clock gate.
Registers on port paths are kept within 5% of the period (47.15 ps) of the
mean clock arrival.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` (943 ps) clocks every unit except the AXI4-Lite engine, which runs on
``ctl_clk`` (1886 ps). ``ctl_clk`` is a divide-by-two of the core clock
source made outside the macro, and each of its rising edges coincides with a
rising edge of ``clk``. The SDC creates both clocks on their ports with
waveforms that start at 0, so paths between the domains are timed as
ordinary single-cycle paths of 943 ps. No synchronizer is used.

The chip may deliver the two clocks with up to 20 ps of skew between the
``clk`` and ``ctl_clk`` pins, in either direction. The SDC adds these 20 ps
to the uncertainty of every path between the two clocks, in both directions,
so those paths have 48 ps of setup and 28 ps of hold uncertainty.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the north edge. A ``BUFx16f`` SLVT buffer
4 um inside the pin drives the trunk, because the port's own driver
(``BUFx4`` RVT in the SDC) loses about 50 ps on the wire to the tree's roots
near the die's centre.

The gated part of the tree is planned before it is built (the flow's gates
stage, ``flow/scripts/gates.tcl``, after placement). Each of the 257 clock
gates of the RTL keeps its registers only if they are compact: the stage
halves a gate's registers across the longer side of their bounding box, at
the median, until every group has at most 8 registers and spans at most
16 um (width plus height). The first group keeps the gate and every other
group gets a clone of it, with the same clock, enable and test enable, so
each clone opens in the same cycles as the gate. Each gate then
stands at its group's centroid and is sized by its load: ``ICGx1`` LVT for
up to 4 registers and ``ICGx2`` LVT for 5 to 8. Gates and registers are
found by query (a clock gate is an instance of an ICG cell, its registers
the flip-flops on its output), and the stage stops with an error if a gate
drives anything else. On run 13's placement this made 814 gates of the
257 (557 clones), which stood at most 2.3 um from their registers' centroid
after legalization. Before it, 19 of the 257 stood more than 15 um away
(the AXI4 input register's gate, with 518 registers over about 120 um, and
lane 9's row gate, whose eight registers lay in two groups 48 um apart).

Below the trunk the tree builder makes two trees of SLVT buffers (``BUFx12``
inner, ``BUFx8`` and ``BUFx4`` leaves), which are about a fifth faster than
LVT at SS:

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - Structure
   * - register tree
     - 6,196 ungated flip-flops
     - H-tree over the core, sink clustering on (leaves of about 10
       flip-flops within 50 um)
   * - gate tree
     - the clock gates
     - H-tree to leaf buffers that each drive up to four gates within 40 um

Only the two clock nets are given to the builder, so it builds no tree below
a gate: each gate drives its group of registers itself. The builder balances
the gate tree against the register tree by the arrival at the gates' clock
pins, and on run 13's placement it put one delay buffer ahead of the gate
tree and none in the register tree. The builder's dummy loads, cells that it
hangs on light leaf buffers to even out their load, are left out
(``-dont_use_dummy_load``): on run 14's final layout they were 833 cells and
2.73 mW of the clock's 15.97 mW at TT, and without them the tree stage on
the same placement read the same insertion within 3 ps at SS (runs' record,
runs 14 to 18).

This replaced the builder's stock handling of the gates, which release 1.0.1
used: there each gate kept all its registers where placement put them, the
builder built a tree of three ``BUFx12`` below every gate, and the AXI4
input register's gate, with a tree three levels deep, set the latency that
every other branch was padded to. On run 12's final layout every ungated
register had three of the builder's delay buffers on its path and every lane
gate's registers three or four, and lane 9's row registers were the latest of
``clk`` (skew 77.8 ps at SS). The choice was made at the tree stage on run
13's placement, by the repair stage's own measure at SS after the lift
(below), and then on the routed layouts of runs 14 to 18 with sign-off's
parasitics (the runs' record):

.. list-table::
   :header-rows: 1

   * - Tree stage, run 13's placement
     - Gates
     - Insertion at SS (ps)
     - Hold buffers
     - Setup at SS (ps)
   * - release 1.0.1's tree (run 13)
     - 257
     - 313.1 to 365.6, mean 338.1
     - 3,120
     - -68.1
   * - gates split to 32 registers within 24 um, the builder's trees below
       them
     - 437
     - 280.2 to 331.2, mean 305.0
     - 2,903
     - -143.4
   * - the same split, no tree below a gate, every gate ``ICGx2``
     - 437
     - 257.7 to 325.5, mean 282.6
     - 3,067
     - -52.4
   * - 8 registers within 16 um, gates kept ``ICGx1`` RVT, leaves within
       40 um
     - 814
     - 255.8 to 314.2, mean 280.7
     - 3,058
     - -106.6
   * - 8 registers within 16 um, gates sized, leaves within 40 um (chosen)
     - 814
     - 259.8 to 312.7, mean 278.4
     - 2,856
     - -61.3
   * - as chosen, the builder's delay buffer ahead of the gate tree taken out
     - 814
     - 249.3 to 299.0, mean 274.3
     - 3,080
     - -196.8

Below a gate, its registers see the edge within about 2 ps of each other.
The spread of ``clk`` comes from the gate tree, which delivered the edge to
the gates' clock pins between 258.6 and 299.9 ps, and from the gates' own
delay, 17.5 to 41.2 ps with the sized LVT gates against 24 to 72 ps with
``ICGx1`` RVT everywhere (chosen tree, tree stage, SS). The chosen row has
the lowest latest arrival and the fewest hold buffers; the row with every
gate an ``ICGx2`` had 8.9 ps more setup at this stage but its latest register
13 ps later and 72 lift buffers. With the
builder's delay buffer taken out, the latest gated register came 13 ps
before the latest ungated one instead of 24 ps after it, but 567 registers
were then more than 25 ps early, the lift below put 229 delay buffers on
them, and the local skew that this left cost 135 ps of setup after the
tree stage's repair. That variant was not kept.

After the tree, the repair stage lifts every flip-flop that the placement
estimate puts more than 25 ps ahead of the mean at SS, because the
specification's sign-off holds every register on a port path within 5% of
the period (47.15 ps) of the mean arrival at every corner, and the port
budgets count from that mean: the early flip-flops of a leaf net (a
register leaf or a gate's output) move onto an LVT delay buffer of their own
on that net (``BUFx2`` for up to 8, ``BUFx4`` up to 24, ``BUFx8`` beyond),
placed at their centroid. Each round measures every flip-flop again, and the
rounds end when none is early, after six rounds, or with an error when a
round lifts nothing. On run 10's placement, with the stock tree, four rounds
of 22, 16, 3 and 1 buffers took the earliest flip-flop from 55.2 to 25.0 ps
before the mean; on run 13's placement with the chosen tree one buffer
lifted one flip-flop. Late flip-flops are left as built, since a later edge
cannot be made earlier without moving a leaf up a level, which run 08
showed to cost hold on the paths those registers launch. The lift comes
before the control clock is matched, so ``ctl_clk`` is matched to the
lifted mean.

The memories' clock pins are taken off the net before the tree is built,
since the builder would clock them on a macro tree of their own, well ahead
of the registers. Afterwards each pin gets a ``BUFx8`` SLVT buffer of its own
3 um from the pin, fed from the net above its nearest register leaf, so the
memory sees the edge about as early as the registers around it. Only leaves
reached from the root through buffers are candidates, so a memory never
takes a gated clock.

``ctl_clk`` has a tree of its own from its north-edge pin, and a chain of
``BUFx4`` LVT buffers ahead of its root brings its mean insertion delay
near ``clk``'s, because the domains exchange single-cycle paths. The chain
stops when the average of the slow and fast corners' gaps is within 15 ps,
and each corner's gap must stay within 30 ps, which ``make check-clocks``
checks at SS and FF. The average is used because the chain is LVT and the
core tree SLVT, so the two corners' gaps differ. Matched at SS alone, the
chosen tree on run 13's placement ended 12.2 ps apart at SS and 30.2 ps at
FF; matched on the average, -7.7 ps at SS and +17.2 ps at FF (tree stage,
``ctl_clk`` later at SS). Clock pin slew stays within the sign-off limit of 60 ps at
the typical corner, and the tree is built to meet it at SS.

The SLVT buffers and the pin buffer were chosen on run 05's placement, by
the flow's own estimate with the clock wires on M5 (stock LVT tree 418.6 ps
of mean insertion at SS, SLVT 364.6 ps, SLVT and the pin buffer 343.6 ps).
The measured figures of the current tree are given with the run that made
them in the runs' records.

Resets
~~~~~~

``rst_n`` and ``ctl_rst_n`` are synchronous and active low, because the
ASAP7 scan flip-flops have no asynchronous reset. Each passes a two-flop
``ebp_reset_pipe`` in its own domain before it is distributed. Data
registers (rows, sums, staging data, holding registers and the set mark
bits) are not reset, and the pass-through bus has no reset.

The registers that drive the handshake outputs are also reset by the raw
port, so they are low from the first edge at which the reset is sampled.
These are ``s_off_tready``, ``s_idx_tready``, ``m_out_tvalid``,
``m_axi_arvalid`` and ``m_axi_rready`` for ``rst_n``, and the AXI4-Lite
ready and valid outputs for ``ctl_rst_n``. The AXI4-Lite engine's write
state (the address and data held flags, the issue flag and the write
strobe) is reset by the raw ``ctl_rst_n`` too, so a write with its address
or data handshake at the first edge of a control reset is not issued. The
raw ``rst_n`` must reach these registers within 445 ps (943 - 470 - 28).
The AXI4-Lite engine also samples the raw ``rst_n`` at every ``ctl_clk``
edge and holds its ready outputs low until the pipelined core reset has
ended, a path with 425 ps after the inter-clock uncertainty.

A core reset alone clears the unpacker, the lookup pipeline and bypass, the
256 valid flip-flops, the queue pointers and prefetch buffer, the tracker,
the slot table, the AXI4 input register's valid, the consume stage with its
stall register and replay state, the holding registers' full flag, the
output beat counter and the register file. A control reset alone clears the
AXI4-Lite engine. The outcomes at the ports and the minimum reset lengths
are given in the Interface chapter. The core reset's minimum covers the
two-stage pipeline and at least one ``ctl_clk`` edge at which the engine
sees the reset.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - SDC
   * - ``func``
     - ``clk`` 943 ps, ``ctl_clk`` 1886 ps
     - 0
     - ``flow/sdc/ebp_func.sdc``
   * - ``shift``
     - ``clk`` and ``ctl_clk`` at 10 ns
     - 1 while shifting, timed
     - ``flow/sdc/ebp_shift.sdc``

Scan is full scan with 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``,
``scan_en``). The ports are in the RTL with the outputs tied low. Before
global placement the project's scan stage swaps every flip-flop for an
``SDFHx1`` cell, and after it the chains are stitched by location. No chain
mixes the two clocks. In run 01 chains 0 to 14 share the 10,810 ``clk``
flip-flops, 720 or 721 each, and chain 15 holds the 89 ``ctl_clk``
flip-flops, so ``scan_in[15]`` and ``scan_out[15]`` are timed on
``ctl_clk``. The ASAP7 scan flip-flops have only a QN output, so each flip-flop inverts the
shifted data and a chain of odd length returns its pattern inverted. The
macros are not on the chains.

Clock gating
~~~~~~~~~~~~

Clock gates are ASAP7 ICG cells behind ``ebp_clock_gate``, with the test
enable on ``scan_en`` so that every gated register shifts. Each lane has
four gates, for its staged row, row, accumulator and holding registers, and
the AXI4 input register has one, so there are 257 gates at 64 lanes (five
per lane at 32 lanes). Every other enabled register uses a multiplexer on
its input.
In the layout the flow splits each gate's registers into compact groups and
gives every further group a clone of the gate (section Clock tree), so the
layout has more gates than the RTL, each a copy of an RTL gate with the same
enable and test enable. Sign-off's equivalence check proves every gate of
the layout, clones included, as an enable of its registers.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle whose height is 1.25 times its width, with the
long edges east and west, sized for about 54% utilization of cells and
macros over the core. The first estimate of 6,700 um2 of standard cells
gave (6,700 + 9,362) / 0.54 = 29,745 um2, a core of 154.3 by 192.8 um, on
which the macro plan below is drawn. Run 01 set the outline from the
synthesized area of 8,144 um2, which gives (8,144 + 9,362) / 0.54 =
32,419 um2, and the floorplan script then snapped the core's width and
height separately, to 161.136 by 200.880 um in a die of 165.456 by
205.200 um: 1.240 times taller than wide, not 1.25.

The outline is fixed at the RTL freeze and is written as fixed dimensions
in the floorplan script (``flow/scripts/floorplan.tcl``), so that a later
netlist cannot move it: a die of 164.160 by 205.200 um (1.25 times its
width exactly, 33,686 um2 against the specification's 33,952 um2), a core
of 159.840 by 200.880 um inside the 2.16 um margin, whose width is a
multiple of the site and the M5 pitch (0.432 um) and whose height is a
multiple of 2.16 um, eight rows of 0.270 um and a whole number of M4
tracks. The neighbouring outlines on that grid fill 53.36% and 55.72%. The synthesized netlist
fills 54.52% of that core (run 10's floorplan log). The floorplan check
(``make check-floorplan``) fails on a die more than one row (0.270 um) away
from 1.25 times its width, and on a floorplan utilization outside 52% to
57%.

Placement
~~~~~~~~~

The data flow from west to east and from the south decides the placement.
Coordinates are in um from the core's lower-left corner, as placed in
run 01. The plan is drawn for a core of 154.3 by 192.8 um, and a larger
outline adds a third of its extra width to each lane channel and to the
east strip, and its extra height to the north strip.

.. code-block:: text

   north: s_ctl_, clocks, resets, scan
   +------------------------------------------------------------------+ 200.9
   |                      ebp_regs                                    |
   |     +-----+ +-------+ +-----+  +-----+ +-------+ +-----+         | 174.0
   | tag | D0  | | west  | | D1  |  | D2  | | east  | | D3  |         |
   | MY  | MY  |>| lanes |<| R0  |  | MY  |>| lanes |<| R0  |         |
   |     |     | | 0-31  | |     |  |     | | 32-63 | |     |         |
   |queue|     | |       | |     |  |     | |       | |     |  output |
   | MY  +-----+ +-------+ +-----+  +-----+ +-------+ +-----+         | 90.0
   |pt 1     pass-through band (M4, M6), consume stage           pt 2 |
   |unpack                                                            | 56.8
   |         +-----------+          +-----------+                     | 54.8
   |tracker  |  S0  MY   |>  slot  <|  S1  R0   |                     |
   |         +-----------+  logic   +-----------+                     | 8.0
   |              AXI4 input register, AR registers                   |
   +------------------------------------------------------------------+ 0
   south: m_axi_

.. list-table::
   :header-rows: 1

   * - Macro
     - Role
     - Orientation
     - Lower-left (um)
     - Pins face
   * - ``fakeram7_256x32``
     - tags
     - MY
     - (12.042, 129.984)
     - east, the lookup
   * - ``fakeregfile_128x64``
     - queue
     - MY
     - (12.042, 92.016)
     - east, the consume stage
   * - ``fakeram_256x128`` D0
     - elements 0 to 15
     - MY
     - (26.028, 90.0)
     - east, west channel
   * - ``fakeram_256x128`` D1
     - elements 16 to 31
     - R0
     - (69.066, 90.0)
     - west, west channel
   * - ``fakeram_256x128`` D2
     - elements 32 to 47
     - MY
     - (89.802, 90.0)
     - east, east channel
   * - ``fakeram_256x128`` D3
     - elements 48 to 63
     - R0
     - (132.840, 90.0)
     - west, east channel
   * - ``fakeram7_64x256`` S0
     - elements 0 to 31
     - MY
     - (39.312, 8.016)
     - east, slot logic
   * - ``fakeram7_64x256`` S1
     - elements 32 to 63
     - R0
     - (103.086, 8.016)
     - west, slot logic

The four cache data macros stand in the north half as two facing pairs, and
each pair's pins face a channel (24 um on the planned core, 26.3 um in
run 01) that holds the 32 lanes fed by the pair, with their holding
registers and beat selects. Only 512 wires from each channel travel east.
The staging macros stand centred below the channels that they feed and face
the column between them, which holds the staging pin registers
and the slot table. The AXI4 input register and the AR registers run along
the south edge under them, and the tracker sits toward the south-west corner.
The west strip holds the unpacker beside its pins and the tag and queue
macros with their pins facing east. The output stage and the second
pass-through stage lie in the east strip beside their pins, and the register
file lies along the north edge. The consume stage sits in the middle of the
band, between the staging column and the data macros.

Every macro has a halo of 2 um, and the macros keep at least 9 um from the
east edge and 12 um from the west edge, which carry most of the pins.
No cell row lies in a channel between two macros that is narrower than 2 um
once both halos are taken off (``EBP_MIN_CHANNEL``). The queue register file
and the tag macro stand 4.4 um apart, which left one row between their
halos; the grid generator clipped its M6 between the two macros' grids to a
piece 32 nm wide, and that row read 5.82% of static drop on ``VDD`` in
run 10. The floorplan stage now cuts that row back to the part west of the
macros. The floorplan check finds the macros in the database and fails on a
row within the halo of any of the eight, on a row in a channel under
``EBP_MIN_CHANNEL``, on a macro without a soft keep-out in front of its pins,
and on a halo or channel setting that is missing or under 2 um.

Pass-through band
~~~~~~~~~~~~~~~~~

The band between the macro rows carries the 256 data bits of the
pass-through bus and the 512 output wires of the west channel, 768 wires
besides the valid, from west to east. Its horizontal signal layers are M4
(pitch 0.048 um) and M6 (pitch 0.064 um), since M2 serves the cell rows.
They give 1 / 0.048 + 1 / 0.064 = 36.5 tracks per um of height. With 25% of
the tracks left for power straps, local wiring and detours, the band needs
768 / (0.75 x 36.5) = 28.1 um. On M6 alone the same wires would need 49.2 um
even at full use. The placement above leaves 31.2 um between the halos of
the macro rows. Standard cells in the band are limited by a partial
placement blockage, so the through wires keep their tracks.

The east channel's 512 wires pass cache macro D3 on M6, where about 984 of
the 1,312 tracks over its 84 um remain usable.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - west
     - ``s_off_``, ``s_idx_``, ``pt_in_``
     - 367
     - M4, M6
   * - east
     - ``pt_out_``, ``m_out_``
     - 773
     - M4, M6
   * - south
     - ``m_axi_``
     - 568
     - M5, M7
   * - north
     - ``s_ctl_``, ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``, ``scan_``
     - 131
     - M5, M7

``pt_in_data[i]`` and ``pt_out_data[i]`` are placed at the same height, as
are ``pt_in_valid`` and ``pt_out_valid``, all within the band. Along each
edge the pins alternate between the edge's two layers, each on a track of
its layer. ``flow/scripts/pins.tcl`` writes the pin order to
``build/ebp/reports/pin_order.txt``, which is handed to both neighbors. The ``m_axi_r`` pins lie
under the staging macros, beside the AXI4 input register.

Vt plan
~~~~~~~

The design is synthesized and placed with LVT cells. The clock trees are
built of SLVT buffers, timing repair may use SLVT cells from placement on,
and the routed-database repair swaps the cells of its last setup misses to
their SLVT twins. At most 28% of the cells may be SLVT. Taps and fillers
follow the LVT library, and the project's own check counts the SLVT share in
the final netlist.

Timing estimates
~~~~~~~~~~~~~~~~

Every repair before routing works on estimated parasitics, so the estimates
are calibrated against sign-off's extraction. On run 05's routed database
the 50 worst setup paths read 25 ps more slack on the global routes and
82 ps more on the placement estimate than on sign-off's parasitics, most of
it in the data paths. The layer values of the global route are therefore
raised by 10% in resistance and 5% in capacitance, and the placement's wire
values by 43% and 22%, which brings both estimates to sign-off's on those
paths on average. The clock wires keep M5's values. After detailed routing
the flow extracts with sign-off's cut resistances and reads the result into
each corner on its own, as sign-off does. Extraction drops the detailed
router's patch wires from the database in memory, so each extraction of the
repair stage runs in a session that writes only the SPEF, and the next
session reads the routed database with that SPEF (``flow/scripts/eco.sh``).

Power grid
~~~~~~~~~~

The design has one supply, ``VDD``, and its ground, ``VSS``. Signals use M1
to M7, and M8 and M9 carry only the grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over cells and macros, joined to the macros' M4 stripes
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - straps
   * - M7
     - vertical
     - 0.288
     - 10.8
     - straps
   * - M8
     - horizontal
     - 1.5
     - 5.0
     - mesh, VDD at y = 20 + 5j, VSS 2.5 um above each
   * - M9
     - vertical
     - 1.5
     - 5.0
     - mesh and pins, VDD at x = 10 + 5i, VSS 2.5 um right of each

The M6 and M7 straps take about 7% of those layers' tracks. M8 and M9
positions are in um from the die's lower-left corner. The macros' M4 supply
stripes are joined by M5 straps over each macro at the core's 5.4 um pitch,
and at 1.08 um over the queue register file, whose few stripes otherwise
took the block's worst drop.

M8 and M9 carry no signal, so their straps are as wide as the deck allows
(2 um at most, and 1 um of spacing between wide straps) at a pitch that
leaves 60% of each layer metal. With the earlier 1 um straps every 40 um,
run 05 dropped 7.19% on VDD and 7.54% on VSS, worst at the queue register
file. Liberty gives that macro 5.84 mW, and the drop analysis adds the
specification's 1.0 mW, on 8.36 um of width that the 5.4 um memory grid
crossed with one VDD strap. Made ideal one group at a time, M5 to M7 took
91% of the VDD drop there, M8 16%, the macro pins and V4 16%, and M9, the
source model and the rails under 4% each. The mesh shortens M7's runs
between M8 straps from 40 um to 5 um, and the register file's straps
carry its current to M6. On run 05's layout the two give 1.46% on VDD and
1.61% on VSS.

For the drop analysis each net is fed where the chip's bumps would feed it.
The chip is assumed to carry 16 um square pads every 40 um per rail over
each copy, VDD at (10 + 40i, 20 + 40j) and VSS at (30 + 40i, 40 + 40j), and
each pad feeds the M9 straps of its own rail that lie entirely under it, at
four points along the pad. ``tools/bump_sources.py`` writes these points
into ``signoff/ebp.toml`` (240 for VDD and 160 for VSS on the frozen outline,
including the VSS pads at y = 0 and 200 that the edges cut).

The static drop must stay within 3% of the supply on each rail, 21 mV at the
typical corner's 0.70 V. The macros are counted at 3.0 mW for each
``fakeram_256x128`` and ``fakeram7_64x256`` and 1.0 mW for
``fakeram7_256x32`` and ``fakeregfile_128x64``, 20 mW in all, and the
standard cells at the power of the sustained run.

Verification
------------

The reference model in ``model/`` computes the pooled sums, marks, status
bits and counter values bit for bit from offsets, indices, table contents and
register writes, and writes the project's test inputs and expected outputs
to ``tests/cases/``. Where a counter depends on the timing of read responses
(merges and refetches after an error), the model says so and the testbench
checks only the exact figures.

The self-checking testbench drives the ports with stream sources, an output
sink, an AXI4 read subordinate (latency, out-of-order returns, back-pressure
and error responses) and an AXI4-Lite driver, and checks every vector,
status bit and counter against the model. It runs on RTL and netlists.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic and checks
   * - ``test=workload``
     - The sustained run. 80% of indices come from a hot set loaded before
       the measured window, the hot rows in sets 0 to 199 and the cold rows
       in sets 200 to 255, so the measured hit rate is the drawn one. Bags
       of 32 rows, 100 cycles from AR handshake to R beat, out-of-order
       returns. Prints ``FIGURE rows_per_cycle`` and ``FIGURE hit_rate``,
       fails on a repeated beat, and gives the activity for power.
   * - ``test=random``
     - Random traffic with back-pressure on every port, random latency,
       order and ``MISS_CAP``, random bases and strides (0 among them),
       duplicate indices, set conflicts, error responses and TLAST
       mismatches. Run with seeds 1 and 2.
   * - ``test=extremes``
     - Empty, one-row, two-row and 65,536-row bags with rows at both INT8
       extremes, and an oversize bag with ``SIZE_ERR`` and its clearing.
   * - ``test=stalls``
     - Eviction and return in one set with and without a merge, a hit and a
       fill of one set with output back-pressure timed to each of 64 cycles,
       misses P, N and X with N returning 1 to 48 cycles late, and one-row
       and two-row bags under random ``m_out_tready``.
   * - ``test=errors``
     - Batches of empty bags only, malformed offsets, TLAST mismatches in
       both directions, error responses on rows that are then hit, and a
       core reset inside a batch.
   * - ``test=registers``
     - Reset values, every register and unmapped addresses, ``MISS_CAP``
       clamping, ``STATUS`` clearing, counter read pairs, and changes of base
       and stride between batches and under traffic.
   * - ``test=resets``
     - Each reset alone and both together at their minimum lengths, from
       random states, in mid-traffic, in each cycle of a control transfer,
       with a read pending and with an access in the first cycle after each
       reset.
   * - ``test=cases``
     - The 15 directed cases in ``tests/cases/``.

The protocol between the lookup, the tracker, the memory and the consume
stage, and the consume stage's stall and replay, are model-checked in
Murphi (chapter Protocol and pipeline models). Scenarios 1 to 3 that the
models found are driven by ``test=stalls``.

Further checks of the project's own:

- a scan shift simulation through every chain, which shifts a pattern in and
  out and counts the inversions
- a short four-state Icarus simulation in which no control output is unknown
  after reset
- the SLVT share of the final netlist
- the stall's worst slack and buffer depth at SS and FF, and each clock's
  insertion delay and skew, from the routed database
- the floorplan and scan targets of the placed design (utilization,
  keep-outs, pin sides, macro orientation, rows clear of halos and narrow
  channels, chains and routing layers)

Timing is signed off in both modes at SS and FF with extracted parasitics,
5% OCV and the 10% derate on the macros.
