Releases
========

Release 1.1.2
-------------

Release 1.1.2 hands over release 1.1.1's layout and views unchanged, with
the Interface chapter's Control reset section amended: a handshake at the
first ``ctl_clk`` edge at which ``ctl_rst_n`` is sampled low does not count
as completed, so a write with its address or data handshake at that edge
is not performed. The design already behaved so. A directed bench
(``tests/control_reset_tb.sv``) now checks each placing of the two
handshakes around that edge, beside the testbench in sign-off's coverage
and mutants checks, and two planted faults of the write channel fail it.

Run 22, ``make signoff`` of a55f7ea in run 21's build folder (only the
sign-off run and the project's checks redone), ended in **SIGNOFF PASS**
with 30 checks, every project check passing. The release run,
``signoff run signoff/ebp.toml -D layout=build/ebp/eco --release`` at
a55f7ea on the same layout (22:12 to 22:43 UTC), ended in **SIGNOFF PASS**
with 31 checks passed, among them ``rebuilt`` (7 of 7 views), ``faults``
(13 of 13, with ``control_reset_edge_write`` and ``late_write_issue``) and
``record`` (19 figures within 2% of ``runs/signoff.csv``). See
``runs/22-control-reset.rst``.

Release 1.1.1
-------------

Release 1.1.1 hands over release 1.1's layout with an amended shift-mode
view. The shift constraints no longer hold ``scan_en`` at a constant, so
in shift mode its paths to the scan enable of every flip-flop and the test
enable of every clock gate are timed with the 2,500 ps budget of every port,
in the macro's sign-off and in ``views/ebp_shift.sdc``. No stage of the
layout changed, and the other views are release 1.1's.

Run 19, a clean ``make signoff`` of b209a3f (release 1.1's views commit
with documents on top) on another machine, rebuilt every text view byte for
byte and ended in **SIGNOFF PASS** by itself with 30 checks. Run 20 then
ran ``make signoff EBP_RECORD=--record`` of b738044 in run 19's build
folder, where make redid only the shift views, the sign-off and the
project's checks: **SIGNOFF PASS** with 29 checks, every project check
passing. Shift-mode setup is +5.08 ns at SS, at a scan enable (+6.98 ns
with ``scan_en`` held), hold is unchanged at +8.3 ps at FF, and ``make
check-scan-enable`` times all 11,713 enables with at least 19.2 ps of hold
at FF (``runs/19-scan-enable.rst``). Commit 0f93626 adds run 20's record
of figures.

The release run, ``signoff run signoff/ebp.toml -D layout=build/ebp/eco
--release`` on run 19's layout at b0f58be (18:44 to 19:10 UTC), ended in
**SIGNOFF PASS** with 31 checks passed, among them ``rebuilt`` (7 of 7
views), ``faults`` (11 of 11, with the new ``restored_channel_row`` of the
floorplan check) and ``record`` (19 figures within 2% of
``runs/signoff.csv``). Run 21, a clean ``make signoff`` of b0f58be with
an empty ``build/`` at 8 threads (18:44 to 20:45 UTC, beside the release
run for its first 26 minutes), gave every stage fingerprint equal to run
19's, the final database's included, and ended in **SIGNOFF PASS** by
itself with 30 checks, every project check passing.

Release 1.1
-----------

Release 1.1 of ``ebp`` hands over the layout and views of run 17, a
``make signoff EBP_RECORD=--record`` from a clean clone of commit 8280a5c
with an empty ``build/`` at 8 threads, started at 2026-12-26 07:07 UTC,
into which no commit was pulled while it ran (see
``runs/14-gates.rst``). The release commit is ce4bcb0: since 8280a5c
it adds run 17's seven text views and the record of its sign-off figures
(``runs/signoff.csv``), neither an input of a stage that builds the layout,
and documents.

What changed from release 1.0.1: the gated part of the clock tree is
planned before the tree is built. A new stage after placement
(``flow/scripts/gates.tcl``) splits every clock gate's registers into
groups of at most 8 within 16 um, gives each further group a clone of the
gate with the same enable and test enable (257 gates of the RTL, 814 in the
layout), stands each gate at its group's centroid and sizes it by its load
(``ICGx1`` or ``ICGx2`` LVT). The tree builder then builds only the
register tree and the tree to the gates, with no tree below a gate and no dummy loads.
The repair's first hold round may no longer cost setup, its rounds also
run while a pin is over the slew limit, and its final SLVT swap allows for
the offset of the port delays' reference pin (run 15's record).

Verdict
~~~~~~~

Sign-off of run 17's final layout in its own ``make signoff`` (with
``--record``) passed 28 checks and failed only ``rebuilt``, which compared
the views that 8280a5c held, release 1.0.1's; ``frozen``, ``antenna``,
``levels``, ``faults`` and ``record`` had nothing to judge. Among them:

- ``slack``: setup and hold at every corner in both modes, setup +25.3 ps
  at SS, hold +8.3 ps at FF;
- ``clocks``: port skew 43.0 ps at SS (37.1 at TT, 34.2 at FF) against
  47.15 ps, clock slew 37.9 ps at TT;
- ``routing`` (0 markers), ``drc`` (no deck marker), ``lvs`` (clean, no GDS
  wire missing) and ``ir`` (1.46% on ``VDD``, 1.51% on ``VSS``);
- ``equiv`` and ``gatesim`` with the 557 clock gate clones.

The project's own checks (clock trees, stall path, SLVT share,
utilization, timing models) passed on the same database and parasitics.

Figures against release 1.0.1 (run 12) and the aims for 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 17
     - Aim
   * - ``clk`` mean insertion at SS
     - 340.6 ps
     - 272.0 ps
     - at most 300 ps: met
   * - ``clk`` skew at SS
     - 77.8 ps
     - 68.8 ps
     - at most 50 ps: missed
   * - ``clk`` skew at FF
     - 34.8 ps
     - 54.8 ps
     - at most 40 ps: missed
   * - clock tree and gates power at TT
     - 17.1 mW
     - 12.85 mW
     - at most 14.0 mW: met
   * - total power at TT
     - 88.76 mW
     - 84.48 mW
     - no higher: met
   * - hold buffers
     - 3,631
     - 3,121
     - no more: met

The two skew misses are listed in ``tb/pending`` with the trials made and
their cause; run 17's record has the whole comparison.

The release run, ``signoff run signoff/ebp.toml -D layout=build/ebp/eco
--release`` on run 17's layout at ce4bcb0 (10:10 to 10:44 UTC), ended in
**SIGNOFF PASS** with 31 checks passed: the 28 above, ``rebuilt`` (7 of 7
views equal to the committed ones), ``faults`` (each of the 10 planted
faults of ``tests/faults`` failed the check or test that it targets, and
each passed without it) and ``record`` (19 figures within 2% of
``runs/signoff.csv``). Run 21, a clean ``make signoff`` of b0f58be with
an empty ``build/`` at 8 threads (18:44 to 20:45 UTC, beside the release
run for its first 26 minutes), gave every stage fingerprint equal to run
19's, the final database's included, and ended in **SIGNOFF PASS** by
itself with 30 checks, every project check passing.

The views are the same set as release 1.0.1's (below), built from run
17's final layout; the text views are committed at ce4bcb0.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- A clean ``make signoff`` of ce4bcb0 itself was not run; run 19, of
  b209a3f (ce4bcb0 with documents on top), passed by itself.
- ``clk``'s skew misses its aims (68.8 ps at SS against 50 ps, 54.8 ps at
  FF against 40 ps); ``tb/pending`` lists both with their cause.
- Port skew passes with 4.1 ps of margin at SS.
- The repair's slew round has not been exercised, since no pin was over
  the limit after the first round in runs 15, 17 and 18.

Rebuilding release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0.1 stays buildable from its commit, 2e2da00 (the release
commit; run 12's layout was built from 29f85c9). To rebuild it, clone the
repository, check out e7e5b35, leave ``build/`` empty (or link it to an
empty folder) and run ``make signoff``. e7e5b35 differs from 2e2da00 only
in writing each Liberty pin's timing groups in a fixed order (and in the
committed Liberty views put in that order, same entries); run 13 rebuilt it
so, with every stage's fingerprint equal to run 12's and SIGNOFF PASS by
itself. A clean run of 2e2da00 itself builds the same layout, but its
``rebuilt`` check can fail on the Liberty order alone, as run 12b's did.
Both releases use the same tools and platform on this machine.

Release 1.0.1
-------------

Release 1.0.1 of ``ebp`` hands over the layout and views of run 12, a
``make signoff`` from a clean clone of commit 29f85c9 with an empty
``build/`` at 8 threads, started at 2026-12-25 18:35 UTC, into which no
commit was pulled while it ran (see ``runs/12-rebuild.rst``). The release
commit is 2e2da00: since 29f85c9 it adds run 12's seven text views
(bd21e8d) and the record of run 12's sign-off figures
(``runs/signoff.csv``); neither is an input of a stage that builds the
layout. A second clean run of 29f85c9 beside it (run 12b) gave the same
fingerprint at every stage, the final database's hash included.

Release 1.0.1 replaces release 1.0 (run 11), which was not a whole clean
run: later commits were pulled into its clone between stages, and a clean
run of the commit after it parted from it at the global route and stopped
in the repair's route. Run 12's record gives the three causes that were
found and what now keeps the verdict.

Verdict
~~~~~~~

**SIGNOFF PASS.** Sign-off of run 12's final layout at bd21e8d
(``signoff run signoff/ebp.toml -D layout=build/ebp/eco --record``, 20:07
to 20:27 UTC) passed 29 checks; ``frozen``, ``antenna``, ``levels``,
``faults`` and ``record`` had nothing to judge in that run. Among them:

- ``slack``: setup and hold at every corner in both modes, setup +6.6 ps
  at SS, hold +7.4 ps at FF;
- ``clocks``: port skew 27.0 ps at SS, clock slew 34.0 ps at TT;
- ``routing`` (0 markers), ``drc`` (no deck marker), ``lvs`` (clean, no GDS
  wire missing) and ``ir`` (1.47% on ``VDD``, 1.85% on ``VSS``);
- ``rebuilt`` (7 of 7 views) and ``goals``.

The project's own checks all passed on the same layout, in run 12's
``make signoff``.

The release run, ``signoff run signoff/ebp.toml -D layout=build/ebp/eco
--release`` on the same layout at 2e2da00 (from 20:33 UTC): ended in **SIGNOFF PASS** at 20:53 with 31 checks passed: the 29 above, ``faults`` (each of the 10 planted faults of ``tests/faults`` failed the check or test that it targets, and each passed without it) and ``record`` (19 figures within 2% of ``runs/signoff.csv``). Run 21, a clean ``make signoff`` of b0f58be with
an empty ``build/`` at 8 threads (18:44 to 20:45 UTC, beside the release
run for its first 26 minutes), gave every stage fingerprint equal to run
19's, the final database's included, and ended in **SIGNOFF PASS** by
itself with 30 checks, every project check passing.

``make signoff`` itself did not end in SIGNOFF PASS in either clean run of
29f85c9: run 12's sign-off run was killed by the kernel's out-of-memory
killer while three sign-off runs shared the machine, and run 12b's failed
only ``rebuilt``, since 29f85c9 held release 1.0's views; a commit cannot
hold the views of a layout before that layout exists.

Run 13, a clean ``make signoff`` of e7e5b35 (the release commit's flow,
with the Liberty timing groups put in a fixed order and the committed
Liberty views ordered so) with nothing pulled in, started at 20:34 UTC,
ended in **SIGNOFF PASS** by itself at 22:16 with 30 checks passed, and
the project's checks all passed. Every stage's fingerprint equals run
12's, final database included, and its views equal the committed ones.
The release run on its layout at e7e5b35 (from 22:26): **SIGNOFF PASS** at 22:44, 31 checks passed, with 10 of 10 planted faults caught and 19 of 19 recorded figures within 2%.

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Where
     - Size (bytes)
   * - GDS
     - ``build/ebp/views/ebp.gds``
     - 113,637,078
   * - Netlist
     - ``build/ebp/views/ebp.v``
     - 22,547,400
   * - SPEF, SS and FF
     - ``build/ebp/views/ebp_SS.spef``, ``ebp_FF.spef``
     - 121,417,513 each
   * - LEF
     - ``views/ebp.lef``
     - committed
   * - Liberty, SS and FF
     - ``views/ebp_slow.lib``, ``views/ebp_fast.lib``
     - committed
   * - SDC, ``func`` and ``shift``
     - ``views/ebp_func.sdc``, ``views/ebp_shift.sdc``
     - committed
   * - Pin order, west and east
     - ``views/ebp_west.pins``, ``views/ebp_east.pins``
     - committed

The built views come from ``make views`` on ``build/ebp/eco/6_final.odb``,
which ``make signoff`` runs, and are not committed. The committed text
views at 2e2da00 are the ones that run 12 built. From e7e5b35 on, the
committed Liberty views are the same views with each pin's timing groups
in the fixed order that the flow now writes (same entries), since run 12b
wrote one pin's arcs in the other order. The memories appear in the GDS
as empty cells of their names, since the kit's memory models have no
layout.

Open items
~~~~~~~~~~

No sign-off check is open. Two closure aims that no check judges stand in
``tb/pending`` with their figures, and the README gives their cause:
``clk``'s mean insertion (340.6 ps against 300 ps) and its skew (77.8 ps
against 50 ps) at SS.
