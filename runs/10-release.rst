Run 10: closure and release run
===============================

Run 10 is ``make signoff EBP_RECORD=--record`` on a clean clone of commit
ce21bbb with an empty ``build/`` at 8 threads, started at
2026-12-25 02:40 UTC. It stopped after placement for the tree-stage trials
below, and later commits were pulled into the clone before the stages that
they touch began: 26a4f8c (the tree stage's lift and delay cells, the
repair's second round) before the tree stage, 4255838 (the repair's move of
a flip-flop off a branch net) and 9515ab0 before the repair, cf7d129 (the
timing models) before the views, e33242f (the repair's further hold
rounds) before the repair's last start, 34acfc5 (the SLVT swap after the
rounds) before that command, 3310a6f (the views that the run had just
built) and cc3ff12 (the pending list) before the sign-off run. The repair
stage was started three times: at 03:59, stopped at 04:02 when sign-off's
report of the routed database showed the clock slew miss; at 04:05,
stopped after its views at 04:55 when its second round had left -4.0 ps of
hold at FF; and at 04:57 on e33242f, whose ``eco.tcl`` ended at 06:12. The
stage's second command (``eco_setup.tcl``, added by 34acfc5) was then run
by hand with the recipe's own command line, and ``make signoff`` went on
from the GDS. Apart from the repair no stage ran twice, so every stage's
inputs equal those of a clean run of 34acfc5. The sign-off run ended at
06:59 and the project's checks at 07:05.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to placement
     - 02:52
     - 62,407 cells and 8 macros synthesized; die 164.160 x 205.200 um,
       54.52% at the floorplan; floorplan and scan check passed
   * - tree and its repair
     - 03:17
     - 42 lift buffers in four rounds; 3,336 hold buffers (run 09: 7,777);
       setup -178.0 ps, hold +7.0 ps on the calibrated placement estimate
   * - global route
     - 03:18
     - 0 overflows (run 09: 156); setup -142.8 ps on the calibrated estimate
   * - detailed route
     - 03:43
     - 0 markers; setup -177.3 ps, hold -18.9 ps at FF on the flow's own
       extraction
   * - sign-off of the routed database
     - 03:59
     - setup -177.3 ps at SS (16 endpoints), hold -18.9 ps at FF (26, the
       staging memory's data pins), port skew 24.2 ps at SS against
       47.15 ps, clock slew 136.3 ps at TT on one flip-flop
   * - repair
     - 06:16
     - setup +16.4 ps at SS and hold +0.7 ps at FF on the estimate, 102
       cells resized (81 to SLVT), 1,427 cells added, resized or moved and
       1,614 nets routed again; three hold rounds on the flow's extraction
       (21 and 2 buffers); one SLVT swap for setup; 0 markers after each
       route
   * - views
     - 06:22
     - all views built; pin order checked against the LEF; committed as
       3310a6f before the sign-off run
   * - sign-off
     - 06:59
     - SIGNOFF FAIL: 25 passed; failed routing (29,408 markers), drc
       (17,201 markers and 11 missing wire ends) and ir (VDD 5.82%); lvs
       open (the 11 wire ends)
   * - project checks
     - 07:05
     - all pass: scan shift through 16 chains, four-state reset, SLVT share 3.81%, stall at SS and FF, clocks at SS and FF, utilization 61.2%, the model check (worst 2.31 ps at SS, 2.85 ps at FF) and the pin order

Tree-stage trials
-----------------

Both trials ran the committed tree stage with the lift on run 10's
placement, and differed only in the hold repair's cells:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Setup at the tree stage (ps)
     - Overflow
     - Setup at global route (ps)
     - Hold at global route, FF (ps)
   * - A: BUFx2 and up, as in run 09
     - 7,959
     - -126.1
     - 270
     - -127.6
     - -10.0
   * - B: the HB delay cells as well
     - 3,336
     - -178.0
     - 0
     - -142.8
     - -5.8

B went into the flow. The HB cells give about 30 ps at FF for the area of a
``BUFx2``, which gives 11 ps, so the south edge's AXI4 read data, whose
hold buffers had crowded the pins, now routes without overflow.

Clock tree
----------

The lift moved the flip-flops that the estimate put more than 25 ps ahead
of the mean at SS onto 42 delay buffers in four rounds (169, 128, 8 and 5
flip-flops), so the earliest went from 295.1 to 326.0 ps against a mean of
351.0 ps. On sign-off's parasitics of the routed database the port skew
was 24.2 ps at SS (run 09: 49.4 ps), 25.4 ps at TT and 28.9 ps at FF. The
tree builder had left ``tracker.response_data[3]`` on the AXI4 input
register's branch net, 46 um from the branch buffer, at 136.3 ps of clock
slew at TT. The repair moves such a flip-flop to the nearest leaf below
that branch (18.4 um away here) and routes both nets again.

On the final layout (``make check-clocks``), ``clk``'s 10,810 flip-flops
see 348.6 ps of mean insertion at SS, from 324.2 to 362.8 ps (skew
38.6 ps), and 230.9 ps at FF (skew 28.6 ps). Run 09 read 352.6 ps and
118.5 ps of skew at SS. The memories see 364.8 to 378.3 ps at SS.
``ctl_clk`` is 11.3 ps above ``clk`` at SS and 18.5 ps below at FF. The
mean insertion stays above the closure's aim of 300 ps, because the register
tree is padded with four delay buffers at its root to match the gate tree,
whose deepest branch is the AXI4 input register's gate (an ``ICGx1`` RVT
behind a 53 ps wire from the pin buffer).

Hold buffers
------------

By the kind of endpoint, at the tree stage (``make hold-report``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Run 09
     - Run 10
   * - scan inputs
     - 1,663
     - 1,228
   * - macro inputs
     - 2,526
     - 789
   * - input ports, ``m_axi_``
     - 1,615
     - 706
   * - input ports, ``pt_in_``
     - 961
     - 262
   * - input ports, ``s_ctl_``
     - 79
     - 43
   * - input ports, others
     - 371
     - 97
   * - flip-flop to flip-flop
     - 123
     - 26
   * - ``scan_en`` and shared
     - 439
     - 185
   * - total
     - 7,777
     - 3,336

The repair's first round on sign-off's parasitics of the routed database
closed setup and hold on its estimate (+16.4 ps at SS, +0.7 ps at FF), but
the routing of its 1,614 nets moved both. Its later rounds time the
flow's own extraction, which equalled sign-off's on run 09:

.. list-table::
   :header-rows: 1

   * - After
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold endpoints patched
   * - first round, routed
     - -5.1
     - -6.8
     - 12, with 21 buffers (staging memory 0's data pins and two lane scan inputs)
   * - second round, routed
     - -2.4
     - -4.3
     - 1, with 2 buffers (``wd_in[39]``)
   * - third round, routed
     - -2.7
     - +2.9
     - none
   * - SLVT swap (``eco_setup.tcl``)
     - +7.5
     - +2.9
     - one ``OA21x2`` on ``tracker.slot_readers[57][6]``

The rounds were meant to take every endpoint under 6 ps, but
``eco_hold_endpoints`` passes its threshold to ``find_timing_paths`` in
seconds while the session's time unit is the picosecond, so each round
took only the endpoints under 0 ps. The loop still ended at +2.9 ps. The
threshold is a defect of the committed flow, left as run so that the record
matches the scripts.

The final layout holds 3,856 hold buffers (``make hold-report`` on it with
the views' parasitics, which equal sign-off's): 1,533 on scan inputs, 822
on macro inputs, 822 on the AXI4 inputs, 284 on the pass-through inputs,
141 on the other inputs, 42 between flip-flops and 212 on ``scan_en`` and
shared nets (run 09: 8,342).

Synthesis at 32 lanes
---------------------

The flow's synthesis with only the default of ``LANES`` in ``rtl/ebp.v``
set to 32 (a copy of ce21bbb, ``make synth EBP_THREADS=4``) gave 52,575
cells with 10,904 flip-flops, 161 clock gates and the 8 macros, against
62,415 at 64 lanes in the same way. Hierarchical runs of the same synthesis
(``SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0``) put the whole
difference in the accumulator (17,923 cells against 28,802); the table by
unit is in the specification (Cells). The 32-lane design was synthesized
only, not placed or simulated.

Sign-off
--------

Setup and hold pass at every corner in both modes (setup +7.5 ps at SS,
hold +2.9 ps at FF), and so do port skew (24.2 ps at SS), clock slew
(44.1 ps at TT), the rebuilt views and the goals. Three checks fail:

.. code-block:: text

   fail rules/Min_Area/M2: 21657 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 152.754 55.503 um, ...
   fail drop/VDD: 5.8237 % (at most 3), 40.8 mV at clkbuf_6_36__f_clk_regs (22.896, 129.87)

The router ended every detailed route with 0 markers, but the repair's
hold rounds extract parasitics in the session that goes on to write the
database (``eco_extract`` in ``eco_hold.tcl``, and ``eco_setup.tcl`` after
its SLVT swap), and extraction drops the router's patch wires. Run 09's
repair never extracted, so its layout kept them. Each extraction needs a
session of its own that writes nothing, and the swaps and buffers it
decides are then applied to the routed database in the next session. The
GDS stream's DEF reader warned on 11 M2 paths that end in a 3 nm segment
with no extension (``( 152760 * ) ( 152757 * 0 )`` on ``_005125_``) and
joined them away; those are the 11 wire ends. (Corrected after run 11:
the database reads the segment before each short one with half a width of
extension, so its metal ends 6 nm further out than the joined path that
the reader made; the short segment itself lies inside that metal. See
runs/11-release.rst, GDS wire ends.) A trial that routed the 11
nets again on the final database was stopped unfinished, because the
router found 936,599 markers on its first pass over a database without
patches.

The ``VDD`` drop is worst on the row at y = 129.87 um from x = 19 to
26 um, in the 4.4 um gap between the queue register file (top at
127.78 um) and the tag macro (bottom at 132.14 um). Read from the final
database, that row's ``VDD`` rail reaches the grid only through M3 and M5
stubs at x = 16.8 and 22.2 um into an M6 piece 32 nm wide, which the grid
generator clipped between the two macros' grids. ``VSS`` reads 2.37%. Run
09's wider die read 2.04% and 2.07%; why the same gap fed its row there
was not compared. Rows in the gap need a full-width strap or no cells.

Not checked
-----------

The hold rounds were meant to take every endpoint under 6 ps, but their
threshold reaches ``find_timing_paths`` in seconds while the session counts
in picoseconds, so they took only the endpoints under 0 ps. The rounds
still ended at +2.9 ps at FF. Shift-mode Liberty models were not written
or compared. The DRC deck ran on 72 of the die's 357 windows, as sign-off
draws them.
