Run 07: threshold-only repair of run 05's layout
================================================

Run 05's repaired layout missed setup at SS by 3.8 ps on 4 endpoints (7.7 ps
in all), all on the slot readers' select. Because every LVT cell of the kit
has an SLVT twin of the same outline, such a miss can be repaired on the
routed layout without moving a cell or a wire. A stage that did this was
added at commit 4d64221 and taken out again at afc92fb, since it left nets
open.

The stage of 4d64221
--------------------

The stage read sign-off's parasitics of the repaired layout (a partial
sign-off run, ``--only lock,parasitics,slack,electrical``) and ran
``repair_timing -setup -sequence vt_swap`` with every other move left out.
The resizer's swaps crashed the global router's callback (signal 11 in
``GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``), so the
repair was wrapped in ``global_route -start_incremental``, and the
incremental mode was never closed. The resizer swapped 7 cells to SLVT, and
the stage's own timing read +5.6 ps at SS. Sign-off's verdict on the result
was SIGNOFF FAIL, 23 checks passed, failed: routing, ir, lvs, parasitics,
slack::

    FAIL  lvs          6 of 7 items passed
            fail opens: 21 of 76173 nets open: _032516_ (place9122/A on M1 at 57.547 70.002 um
                 does not reach _076794_/Y), net9278 (_077410_/B on M1 at 56.619 134.847 um does not
                 reach place9275/A), ...
    FAIL  parasitics   0 of 3 items passed
            fail SS: 21 of 76107 loaded nets have no or partial parasitics (unrouted or open?)
    FAIL  routing      4 of 6 items passed
            fail opens: 21 of 76171 signal nets open

Cause
-----

The 21 open nets are exactly the nets on every pin of the 7 swapped cells
(5 + 3 + 5 + 2 + 2 + 2 + 2), and each of them lost its whole wire. The
masters are not at fault. In the kit's LEF files
(``asap7sc7p5t_28_L_1x_220121a.lef`` and ``asap7sc7p5t_28_SL_1x_220121a.lef``)
the two twins of every swapped master differ only in their names and in
the implant layer of the obstruction (``LVTN``/``LVTP`` against
``SLVTN``/``SLVTP``). Their sizes, pins and pin shapes are identical.

The wires of the 21 nets were counted in the database and in the DEF before
and after the stage:

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets with a wire
     - Route segments in the DEF
   * - run 05 (``eco/6_final.odb``)
     - 21 of 21
     - 3,362
   * - stage of 4d64221 (``eco_vt/6_final.odb``)
     - 0 of 21
     - 0

The route guides of the 21 nets were still in the database. The step that
deletes the wires was found on copies of run 05's layout, with the same 7
swaps:

.. list-table::
   :header-rows: 1

   * - Swap
     - Global router's incremental mode
     - Nets of the swapped cells with a wire
   * - ``dbInst swapMaster``
     - closed
     - 21 of 21
   * - ``dbInst swapMaster``
     - open, before ``-end_incremental``
     - 21 of 21
   * - ``dbInst swapMaster``
     - open, after ``-end_incremental``
     - 0 of 21
   * - ``repair_timing -sequence vt_swap``
     - open, right after ``repair_timing``
     - 0 of 21
   * - ``repair_timing -sequence vt_swap``
     - closed
     - crash (signal 11 in ``addDirtyNet``)

A swap marks the nets of its cell for the global router. The router's
incremental update, which ``-end_incremental`` runs and the resizer also
runs during ``repair_timing``, routes those nets again in global routing
only and deletes their detailed wires. The routed-database repair
(``flow/scripts/eco.tcl``) follows it with a detailed route, which the stage
of 4d64221 did not have. A plain swap with the incremental mode closed
leaves every wire in place.

Fix
---

``flow/scripts/eco_vt.tcl`` holds the proc ``eco_vt_repair``, which takes
a setup margin in ps. For every endpoint within the margin at SS, it tries
the SLVT twin of each cell on the worst data path, keeps the swap with the
best gain, and repeats until the endpoint meets the margin. The swap is a
plain ``swapMaster``, so the global router's incremental mode must be closed
when the proc runs on its own. A swap is taken back when it opens or
deepens a hold miss at the cell. Inside ``eco.tcl`` the proc can be called
before the detailed route, where the swapped cells count as resized and
their nets are routed again with the others.

In a trial on a copy of run 05's layout, on the same parasitics and with a
5 ps margin, the proc swapped 7 cells (``_091584_``, ``_094656_``,
``_078371_``, ``_094620_``, ``_094658_``, ``place9280`` and ``place9251``)
in 78 s. One swap, the scan flip-flop ``tracker.response_id[0]``, was taken
back because its own hold check at FF fell to -5.8 ps. No cell moved, and
the NETS section of the DEF is identical to run 05's. All 26 nets of the
swapped cells keep their wires, with 2,304 route segments before and after,
and no signal net in the block is without a wire. The result was timed
again in a new session on the same parasitics:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup SS
     - Endpoints below 0 (SS)
     - Hold FF
     - Hold TNS (FF)
     - Open nets
   * - run 05
     - -3.8 ps
     - 4
     - -5.3 ps
     - -22.1 ps
     - 0
   * - stage of 4d64221
     - +5.6 ps
     - 0
     - -5.3 ps
     - -22.1 ps
     - 21
   * - ``eco_vt_repair`` trial
     - +7.5 ps
     - 0
     - -5.3 ps
     - -22.1 ps
     - 0

OpenSTA's total negative slack was wrong in the session that made the swaps
(-6,116 ps against 0 ps in the new session), so the stage's own report after
the proc is not used.

A partial sign-off run on the trial's layout (``--only lock,lvs,parasitics``)
gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 213 s
    PASS  parasitics   3 of 3 items passed, 659 s

LVS found 0 of 76,173 nets open, and every loaded net has full parasitics at
SS, TT and FF. The new SS and FF extractions differ from run 05's only in
their date and in the master names of the 26 swapped pins, so the trial was
timed on the parasitics that sign-off extracts from it.

Not checked
-----------

The proc is not yet called from ``eco.tcl`` or from the make rules, so the
final layout is still run 05's. The slack above comes from the stage's own
timing of the func mode. Sign-off's slack, routing, DRC and electrical
checks were not run on the trial's layout. Hold at FF is unchanged, because
the proc only guards it. The proc was not run inside ``eco.tcl``, where its
nets would be routed again, since that detailed route takes about 14
minutes a pass on 8 threads.
