Run 11: closure and release run
===============================

A clean rebuild did not reproduce this run: a release check of b428f43
parted from it at the global route and stopped in the repair's route, and
run 12 found three causes (the checkout's path in net names, settings that
followed the make goal, and detailed placement giving two flip-flops
another orientation on the same input); see "Run 12: clean rebuild and
release 1.0.1", section "Where earlier runs parted".

Run 11 is ``make signoff-pre`` on a clean clone of commit d8dfce9 with an
empty ``build/`` at 8 threads, started at 2026-12-25 07:49 UTC, followed
in the same clone by ``make views`` and ``make signoff
EBP_RECORD=--record``. Later commits were pulled into the clone before the
stages that they touch began:

- 48921e8 (the repair in sessions of its own, the hold rounds' threshold in
  ps, the GDS stream's short end segments) and 999c2f1 (pending list) at
  08:41, after sign-off's report of the routed database and before the
  repair;
- a370e8e (the views that the run had just built), b5c02c0 (plan and
  pending list) and 06c4640 (pending list) before the sign-off run.

No stage ran twice, so every stage's inputs equal those of a clean
``make signoff`` of 06c4640. The sign-off run was started twice on the
same final layout: at 09:27, when it ended in SIGNOFF FAIL only because the
pending list still held the rows ``ebp:routing:*`` and ``ebp:drc:*`` that
the run had closed ("nothing fails under the pending row ... remove the
row", 27 checks passed), and at 09:59 on 06c4640, which ended in
**SIGNOFF PASS** at 10:24 and recorded ``runs/signoff.csv``. The project's
checks ended at 10:31, all passing. A third start with ``--record
--release`` together was refused by sign-off (a release compares with the
record, which must be written by a run of its own) and stopped during its
project checks; ``signoff run --release`` then ran on its own three times
on the same layout (see Release runs below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to placement
     - 08:01
     - 62,407 cells and 8 macros synthesized; die 164.160 x 205.200 um,
       54.52% at the floorplan; the channel rule cut row ``ROW_473_1``
       between the queue register file and the tag macro back to 9.99 um
       west of them. The floorplan and scan check (``make
       check-floorplan``) was not part of ``make signoff`` then; run by hand
       on the run's placement at 11:45, it passed (54.52%, 16 chains), and
       the project's checks now include it
   * - tree and its repair
     - 08:07
     - 9 lift buffers in two rounds (63 and 1 flip-flops); 3,120 hold
       buffers (run 10: 3,336); mean insertion 338.1 ps at SS on the
       placement estimate, 313.1 to 365.6 ps
   * - global route
     - 08:08
     - 0 overflows; setup -35.4 ps at SS, hold -3.8 ps at FF on the
       calibrated estimate (run 10: -142.8 and -5.8 ps)
   * - detailed route and GDS
     - 08:27
     - 0 markers; setup -38.1 ps at SS, hold -11.4 ps at FF on the flow's
       extraction
   * - sign-off of the routed database
     - 08:41
     - setup -38.1 ps at SS (3 endpoints), hold -11.4 ps at FF (57
       endpoints); clocks passed
   * - repair, first round
     - 09:08
     - on sign-off's parasitics: 13 cells resized (11 to SLVT), 3 hold
       buffers ahead of single pins, +17.1 ps setup at SS and +4.7 ps hold
       at FF on the estimate; 1,365 cells added, resized or moved and
       1,503 nets routed again; 0 markers
   * - repair, extraction and rounds
     - 09:13
     - the flow's extraction of round 1 in a session of its own: setup
       +1.2 ps at SS, hold +6.1 ps at FF, so no hold endpoint under 6 ps
       and no further round; one SLVT swap (``AND4x1``) on
       ``tracker.slot_readers[17][4]``, +16.6 ps; fill; the stream took out
       no short end segment (24 seen, each a whole path that the DEF reader
       reads as written)
   * - views
     - 09:17
     - all views built; pin order checked against the LEF; committed as
       a370e8e before the sign-off run
   * - sign-off
     - 10:24
     - **SIGNOFF PASS**: 29 passed; frozen, antenna, levels, faults and
       record not applicable
   * - project checks
     - 10:31
     - all pass: scan shift through 16 chains, four-state reset, SLVT
       share 3.83%, stall at SS and FF, clocks at SS and FF, utilization
       61.1%, the model check (worst 2.56 ps at SS, 2.08 ps at FF) and the
       pin order

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, ``func``
     - SS +5.6 ps, TT +161.3 ps, FF +206.4 ps
   * - hold, ``func`` and ``shift``
     - SS +11.4 ps, TT +12.9 ps, FF +4.9 ps
   * - setup, ``shift``
     - SS +7.08 ns
   * - port skew
     - 27.4 ps at SS, 20.7 ps at TT, 21.9 ps at FF (limit 47.15 ps)
   * - clock slew at registers
     - 35.1 ps at TT (limit 60 ps)
   * - router markers, DRC deck, LVS
     - 0, 0, clean (0 GDS wires missing, 0 opens, 0 shorts)
   * - static drop
     - ``VDD`` 1.47% (10.3 mV at the queue register file), ``VSS`` 1.85%
       (12.9 mV); run 10: 5.82% and 2.37%
   * - power at TT
     - 88.75 mW with the specification's 20 mW for the memories
   * - cells
     - 62,407 synthesized, 70,141 final standard cells (SLVT 2,687, RVT
       257 clock gates), 61.1% of the core

Repair in separate sessions
---------------------------

Run 10's final database had lost the router's patch wires: its DEF held 11
``RECT`` patch shapes where the routed database held 113,468, because
``extract_parasitics`` ran in the sessions that went on to write the
database. ``flow/scripts/eco.sh`` now runs each extraction in a session
that writes only the SPEF (``eco_extract.tcl``), and each round
(``eco_round.tcl``) or the SLVT swap and fill (``eco_setup.tcl``) in a
session that reads the last routed database with that SPEF. A trial of the
committed scripts on run 10's routed database (a scratch clone of
48921e8, 6 threads) ran three rounds: 31 endpoints under 6 ps (worst
-6.8 ps at FF) took 40 buffers, then 3 (worst -5.7 ps) took 4, then the
worst endpoint had 4.5 ps and the loop ended; two SLVT swaps took setup
from -5.7 to +13.7 ps on the estimate. Its databases kept 112,697,
112,795 and 112,877 patch shapes after rounds 1, 2 and 3. Run 11 itself
needed only the first round.

GDS wire ends
-------------

Run 10's record blamed 11 M2 paths that end in a 3 nm segment with no
extension, such as ``( 152973 * ) ( 152760 * ) ( 152757 * 0 )``. Read from
the database (``dbWirePathItr`` on ``_005125_``), each segment is a
rectangle of its own with half a width of extension at each end that gives
none, so the metal there ends at 152751, half a width past 152760, and the
short segment lies inside it. KLayout's DEF reader joins such a path into
one ("Joining path ... because of short-edged begin or end segments") that
ends at 152757, 6 nm short. ``flow/scripts/def_ends.py`` writes the DEF
for the stream without those short end segments, which gives the
database's shape. Streamed so, run 10's final layout passed sign-off's
``lvs`` (``--only lock,lvs``, ``gds/wires`` included). Run 11's layout had
no such end; its 24 short segments are whole paths (a via and a 3 nm
stub), which the reader takes as written.

Clock tree
----------

On the final layout (``make check-clocks``), ``clk``'s 10,810 flip-flops see
341.2 ps of mean insertion at SS, from 317.0 to 394.4 ps (skew 77.3 ps),
and 227.5 ps at FF (skew 38.2 ps). ``ctl_clk`` is 6.9 ps below ``clk`` at
SS and 28.9 ps below at FF (limit 30 ps). The memories see 344.9 to
355.6 ps at SS and 225.1 to 236.7 ps at FF.

The skew is set by lane 9's row gate. Placement left the lane's eight row
registers in two groups 48 um apart: three at x = 64.6 um in the west lane
channel and five at x = 113 um in the east one, beside the gate at
(110.5, 119.1) um. The tree builder put the root buffer of the gate's tree
at (67.7, 119.1) um, 43 um from the gate, and the east group's leaf buffer
at (67.7, 107.7) um, 45 um from its registers. The gate's ``ICGx1`` drives
the first wire with 199 ps of slew and 101 ps of delay at SS, so the east
group sees the edge at about 419 ps in the flow's own timing of the final
database, against about 394 ps for the next latest registers. The hold
path from the lane's staging registers into them was the worst hold path at
SS before the repair (-9.0 ps); the repair buffered it. Of the 257 gates,
19 stand more than 15 um from the centroid of their registers at placement,
the AXI4 input register's gate (518 registers) 120 um. Keeping each lane's
registers together, or building the small gated trees from the gate's own
position, was not tried.

Hold buffers
------------

The final layout holds 3,649 hold buffers (``make hold-report`` on it with
the views' parasitics): 1,441 on scan inputs, 823 on macro inputs, 748 on
the AXI4 inputs, 257 on the pass-through inputs, 131 on the other inputs
(47 of them ``s_ctl_``), 39 between flip-flops and 210 on ``scan_en`` and
shared nets (run 10: 3,856; run 09: 8,342). 3,120 were placed at the tree
stage.

Power by group
--------------

``flow/scripts/power_groups.py`` on sign-off's instance table, at TT with
the activity of the sustained run:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - clock tree and gates
     - 2,933
     - 17.1
   * - flip-flops
     - 10,899
     - 13.5
   * - hold buffers
     - 3,649
     - 0.4
   * - other repair buffers
     - 6,352
     - 4.5
   * - other logic
     - 46,308
     - 6.1
   * - memories (Liberty)
     - 8
     - 27.2

The total is 68.7 mW, and 88.7 mW with the specification's 20 mW for the
memories.

Stall path
----------

``make check-stall``: setup +137.9 ps at SS and +477.5 ps at FF, hold
+37.4 ps at SS and +12.7 ps at FF, at most 5 buffers and inverters on a
worst path.

Release runs
------------

``signoff run signoff/ebp.toml -D layout=build/ebp/eco --release --out
build/signoff-release -j 8`` in the same clone:

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Verdict
     - What failed
   * - 10:35
     - bf936ba
     - SIGNOFF FAIL, 30 passed
     - ``faults``: 8 of 10 planted faults caught; ``stall_multicycle`` and
       ``added_delay_buffer`` erred, because their commands read
       ``build/signoff-full/parasitics/*.spef``, which the project's copy
       did not hold, so they failed on the clean copy too. d1fa5b2 gives
       them the views' SPEF, which is the same extraction (``make
       check-clocks`` read the same figures with either).
   * - 11:07
     - d1fa5b2
     - SIGNOFF FAIL, 30 passed
     - ``faults``: 9 of 10 caught. ``added_delay_buffer`` (one more
       ``BUFx4`` at the control clock's root) moved ``ctl_clk`` from
       6.9 ps below ``clk`` to 17.0 ps above at SS, within the check's
       30 ps, so the check passed. Run 10's control clock stood 11.3 ps
       above ``clk``, where one buffer was enough. 1885672 plants three
       buffers (65.0 ps at SS, the check fails, tried by hand on a copy of
       the final database).
   * - 11:41
     - 1885672
     - **SIGNOFF PASS**, 31 passed (12:10)
     - nothing: ``faults`` caught 10 of 10 planted faults, ``record`` found
       19 of 19 figures within 2% of ``runs/signoff.csv``; ``frozen``,
       ``antenna`` and ``levels`` not applicable

Not checked
-----------

Shift-mode Liberty models were not written or compared. The DRC deck ran
on the windows that sign-off draws. The repair's own timing after the SLVT swap was not read
again in a new session; sign-off's worst setup endpoint is
``tracker.slot_readers[17][7]`` at +5.6 ps. 