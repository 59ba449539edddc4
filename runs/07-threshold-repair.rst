Run 07: threshold-only repair of run 05's layout (taken out again)
=================================================================

Run 05's repaired layout missed setup by 3.8 ps on 4 endpoints. A stage that
swaps cells between the kit's LVT and SLVT masters on the routed layout,
without moving a cell or a wire, was added at commit 4d64221
(``flow/scripts/eco_vt.tcl``): it read sign-off's parasitics of the
repaired layout (a second, partial sign-off run, ``--only
lock,parasitics,slack,electrical``) and ran ``repair_timing -setup
-sequence vt_swap`` with every other move left out. In the clone of run 05,
``make signoff EBP_RECORD=--record`` at 4d64221 rebuilt only the new
stages: the extraction, the swap (7 cells to SLVT, setup -3.8 to +5.6 ps at
SS by the stage's own timing, no cell moved or resized in outline), the
GDS, the views and the whole sign-off run.

Sign-off's verdict was SIGNOFF FAIL, 23 checks passed; failed: routing,
ir, lvs, parasitics, slack. It showed that the swap broke the layout::

    FAIL  lvs          6 of 7 items passed
            fail opens: 21 of 76173 nets open: _032516_ (place9122/A on M1 at 57.547 70.002 um
                 does not reach _076794_/Y), net9278 (_077410_/B on M1 at 56.619 134.847 um does
                 not reach place9275/A), ...
    FAIL  parasitics   0 of 3 items passed
            fail SS: 21 of 76107 loaded nets have no or partial parasitics (unrouted or open?)
    FAIL  routing      4 of 6 items passed
            fail opens: 21 of 76171 signal nets open
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.004132 ns (at least 0), ...; 6 of 23204 endpoints miss

Setup passed at every corner, but 21 nets, three pins for each of the 7
swapped cells, no longer reach their wires: the SLVT masters' pin shapes on
M1 do not lie where the LVT masters' did. The stage was taken out of the
chain again (the final layout is run 05's), and its script removed; a
threshold swap on a routed layout needs its nets routed again.

Two further trials in the same stage: a hold repair that gave cells on the
short paths their RVT twins crashed OpenSTA (a graph table index out of
range after the resizer's swaps), and the resizer's swaps crashed the
global router's callback (signal 11 in ``addDirtyNet``) until its
incremental mode was opened.
