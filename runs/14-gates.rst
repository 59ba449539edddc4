Runs 14 to 18: clock gates planned before the tree (release 1.1)
=================================================================

Release 1.1 changes the clock tree: a new stage after placement
(``4_0_gates``, ``flow/scripts/gates.tcl``) splits every clock gate's
registers into compact groups of at most 8 within 16 um, gives each further
group a clone of the gate, and stands each gate at its group's centroid,
sized by its load; the tree builder then builds only the register and gate
trees, with no tree below a gate (Clock tree in the specification). Every
run below is ``make signoff`` on a clean clone of one commit with an empty
``build/`` at 8 threads, with nothing pulled in while it ran; run 15 ran
beside run 16 and the dummy-load trial, runs 17 and 18 side by side. Figures are sign-off's
unless a line names the flow's estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it changed
     - Ended
   * - 14
     - 575ba0c
     - the gates stage and the tree built above the gates
     - sign-off FAIL: slack and electrical, both caused by the repair
       (below), and ``rebuilt`` (release 1.0.1's views)
   * - 15
     - ac2ed36
     - the repair's first hold round may not cost setup; the slew patch
       moved into the rounds on the flow's extraction
     - sign-off FAIL: slack, setup -3.6 ps at SS on one input path, and
       ``rebuilt``; every other check passed
   * - 16
     - 78890f0
     - the tree without the builder's dummy loads
     - stopped by hand in the repair's first route, once run 15's cause
       was found (its commit did not have the fix)
   * - 17
     - 8280a5c
     - run 16's commit and the final swap's margin widened by the port
       reference pin's offset
     - sign-off: every check passed but ``rebuilt`` (release 1.0.1's
       views); the project's checks passed; release 1.1
   * - 18
     - b20c459 (ac2ed36 with 8280a5c's change, a branch not kept on main)
     - run 15's commit and the same widened margin (dummy loads kept)
     - sign-off: every check passed but ``rebuilt``; stopped by hand in the
       project's checks, once run 17 had passed

Run 14
------

The stages up to the global route gave the same fingerprints as the
trials of the gates stage on run 13's placement, whose figures are in the
specification's Clock tree section: 814 gates (557 clones, 165 ``ICGx1``
and 649 ``ICGx2`` LVT), every gate at most 2.3 um from its registers'
centroid after legalization (19 of the 257 had stood more than 15 um away),
one lift buffer, ``clk`` from 259.8 to 312.7 ps at SS (mean 278.4 ps) on
the tree stage's estimate, 2,856 hold buffers, and 0 overflows at the
global route. The detailed route ended with 0 markers.

Sign-off of the routed database before the repair (``signoff-pre``):
``clk`` mean insertion 270.0 ps at SS, 213.5 ps at TT, 183.1 ps at FF;
clock skew 69.9 ps; port skew 46.59 ps at SS against 47.15 ps (the AXI4
input register's ``tracker.response_data[64]`` at 316.6 ps), 40.3 ps at
TT and 37.4 ps at FF; clock slew 38.5 ps at TT; setup -35.9 ps at SS (2
endpoints), hold -7.9 ps at FF (11 endpoints).

The final sign-off failed two checks that 1.0.1 had passed, both caused by
the repair's first round on the new layout:

- ``slack``: setup -42.4 ps at SS at the clock-gating check of
  ``tracker.response_gate.gate_split79/ENA`` from ``m_axi_rvalid``, 27
  endpoints. The first round's hold repair, allowed to cost setup, had put
  an ``HB4`` on ``m_axi_rvalid`` ahead of the NAND, inverter and three
  ``BUFx16f`` that drive the enables of the AXI4 input register's 81 gates.
  Those gates now stand at their registers, so their clock pins see the
  edge late in the tree (232.7 ps at SS), and the enable has that much less
  time.
- ``electrical``: slew up to 330.4 ps at FF against 320 ps on the scan
  enable pins of 9 of those gates (``scan_en``'s ``BUFx24`` net of 52 loads
  over 77 um). Before the repair they read 284.5 ps; the first round's
  buffers and routing raised them, and the flow's extraction of that round
  read the same 330.4 ps, which the rounds did not check.

Everything else that sign-off judged passed, among it equivalence and the
gate-level simulation with the clones. Power at TT (sign-off power, the
project's ``flow/scripts/power_groups.py`` on its instance table): clock
tree and gates 15.97 mW (17.11 mW in run 13), registers 13.47 mW, hold
buffers 0.31 mW for 3,267 cells, total 87.60 mW. Of the clock's 15.97 mW,
the builder's 833 dummy loads took 2.73 mW and its 947 leaf buffers
9.29 mW; the gates 1.47 mW.

Run 15
------

Fixes for run 14: the first round's hold repair runs without
``-allow_setup_violations``, and its single-pin hold buffers need 40 ps of
setup room at SS, as the later rounds' do; a round also runs while a pin is
over the slew limit on the flow's extraction, with ``scan_en`` free, and
puts those pins behind a buffer before routing again. (A first try, a
288 ps margin in the first round, caught only a tie cell's net and was
taken out before it ran whole.)

Every figure of sign-off before the repair equalled run 14's. The first
round put 412 hold buffers and 40 resized cells in, and took setup to
+40.1 ps and hold to +10.0 ps on sign-off's parasitics before routing; on
the flow's extraction of its routing setup read -7.4 ps at SS
(``m_axi_rvalid`` to ``tracker.m_axi_rready``) and hold +6.9 ps at FF, and
no pin was over the slew limit, so no further round ran. The final swap
gave 2 cells their SLVT twins and left that path at +8.3 ps.

Sign-off read it at -3.6 ps, its only miss; every other check passed but
``rebuilt``, which compares the committed views of release 1.0.1. The
cause is the port delays' reference pin. ``at_mean_arrival`` in the SDC
picks the register nearest the mean clock arrival at every loaded corner.
The repair's sessions load both corners, so they got
``accumulate.lane[0].unit.beat[1]``, 9.2 ps from the mean at SS and 6.1 ps
at FF, while sign-off, one corner a session, got a register at the SS
mean, whose late edge came 11.9 ps after the flow's. Release 1.0.1's
repair used the same sessions; its offset was not measured. The final swap's margin now grows by 1.5
times the largest offset (18.8 ps on run 15's round): on run 15's first
round it swapped 5 cells and left the path at +19.7 ps on the flow's
extraction. Sign-off read that trial layout (run 15's first-round database
with the new final session run on it by hand) at +7.7 ps of setup at SS on
the same path and +6.9 ps of hold at FF, 36 of 36 slack items passed
(``signoff run --only lock,parasitics,slack``, a folder of its own).

Power of run 15's final layout at TT: 87.60 mW in all, 15.96 mW of clock.

The builder's dummy loads
-------------------------

A trial from synthesis to the global route, with
``-dont_use_dummy_load`` on the same commit, gave the tree stage 256.8 to
312.1 ps at SS (mean 277.1 ps) against 259.8 to 312.7 ps (mean 278.4 ps),
2,794 hold buffers against 2,856, 897 cells fewer in all, and at the global
route 0 overflows with setup -72.8 against -42.6 ps at SS. The worst path
(``lookup.result_match`` to ``tracker.slot_readers[17][4]``) had the same
clock edges within 3 ps in both; its data path ran 37 ps longer through
cells placed otherwise. Run 16 (78890f0) gave the same fingerprint at every
stage to the global route, and before the repair setup -73.9 ps at SS (3
endpoints) and hold -5.4 ps at FF; the repair's first round took setup to
+15.8 ps with 10 resized cells and 327 hold buffers on sign-off's
parasitics. It was stopped there.

Runs 17 and 18
--------------

Both started at 07:07 UTC side by side. Each gave the same fingerprint as
its pair (run 17 as run 16, run 18 as run 15) at every stage up to the
routed database and the same sign-off figures before the repair; run 18's
repair equalled run 15's first round and, in its final session, the trial
above (same database fingerprint).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Run 12 (release 1.0.1)
     - Run 17 (release 1.1)
     - Run 18 (dummy loads kept)
   * - setup at SS
     - +6.6 ps
     - +25.3 ps
     - +7.7 ps
   * - hold at FF
     - +7.4 ps
     - +8.3 ps
     - +6.9 ps
   * - port skew at SS, TT, FF (limit 47.15 ps)
     - 27.0, 20.4, 18.3 ps
     - 43.0, 37.1, 34.2 ps
     - 46.2 ps at SS
   * - clock slew at TT (limit 60 ps)
     - 34.0 ps
     - 37.9 ps
     - -
   * - ``clk`` mean insertion at SS (``make check-clocks``)
     - 340.6 ps (315.9 to 393.7)
     - 272.0 ps (246.2 to 315.1)
     - -
   * - ``clk`` skew at SS, FF (``make check-clocks``)
     - 77.8, 34.8 ps
     - 68.8, 54.8 ps
     - 68.9 ps (sign-off's at SS)
   * - ``ctl_clk`` against ``clk`` at SS, FF (limit 30 ps)
     - -5.9, -28.3 ps
     - +12.8, -15.4 ps
     - -
   * - clock tree and gates power at TT
     - 17.1 mW
     - 12.85 mW
     - 15.96 mW
   * - total power at TT
     - 88.76 mW
     - 84.48 mW
     - 87.60 mW
   * - hold buffers in the final layout
     - 3,631
     - 3,121 (2,794 at the tree, 327 in the repair)
     - 3,268
   * - standard cells, cell area
     - 70,123, 10,113.4 um2
     - 68,638, 9,954.3 um2
     - -
   * - SLVT share (``make check-vt``)
     - 3.83%
     - 1.81%
     - -
   * - static IR drop, VDD and VSS
     - 1.47%, 1.85%
     - 1.46%, 1.51%
     - -
   * - timing models against flat timing (``make check-model``)
     - 2.56 ps at SS, 2.07 ps at FF
     - 2.57 ps at SS, 2.03 ps at FF
     - -

Run 17's repair: 327 hold buffers and 10 resized cells in the first round;
on the flow's extraction setup +12.5 ps at SS and hold +8.3 ps at FF and no
pin over the slew limit, so no further round; the port reference pin 5.2 ps
from the SS mean, so the final swap worked to 12.8 ps and gave 1 cell its
SLVT twin. Sign-off of the final layout (``make signoff``'s own run, with
``--record``): 28 checks passed, ``rebuilt`` failed on release 1.0.1's
committed views as expected, and ``runs/signoff.csv`` was written. The
project's checks in run 17's ``make signoff`` then all passed on its final
database with sign-off's parasitics (floorplan and scan targets, scan
shift through 16 chains, four-state reset, SLVT share, stall path, clock
trees, utilization, timing models, pin order). Stall path: setup +124.0 ps at SS and +463.4 ps at FF, hold
+39.8 ps and +13.9 ps, 1,707 endpoints with 733 gate enables.

Run 17's views and record were committed in ce4bcb0, where the release
run was made on its layout (release notes). A clean ``make signoff`` of
ce4bcb0 itself, which would show a run passing by itself as run 13 did for
1.0.1, was not run in this session.

Aims of release 1.1 against run 17: mean insertion at SS met (272.0 ps
against 300 ps), clock tree and gates power met (12.85 mW against 14.0
mW), total power met (84.48 mW), hold buffers met (3,121 against 3,631);
skew at SS missed (68.8 ps against 50 ps) and skew at FF missed (54.8 ps
against 40 ps, worse than run 12's 34.8 ps). Both misses are in
``tb/pending`` with their attempts and cause. The port-skew margin is
4.1 ps at SS (43.0 against 47.15 ps), against 20.2 ps in run 12: the AXI4
input register's gated registers (``tracker.response_data``) are the port
registers furthest from the mean.
