Run 04: repair of the routed database on sign-off's parasitics
==============================================================

The routed database of run 03 was repaired by ``make eco`` (commit 0af42c1,
``flow/scripts/eco.tcl``, 8 threads), reading sign-off's SPEF of the slow
and the fast corner from run 03 (``read_spef -corner``), with ``scan_en``
free for slew and hold and held at 0 for setup.

What the stage did, from its log:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - slew and capacitance (``repair_design -slew_margin 10``)
     - 15 violations: 10 buffers inserted, 3 cells resized
   * - setup (``repair_timing -setup -setup_margin 5 -skip_buffer_removal``)
     - 63 endpoints, 42 cells resized (33 Vt swaps); estimate +5.2 ps at SS
   * - hold (``repair_timing -hold -hold_margin 5``)
     - 226 buffers; estimate +11.9 ps at SS, +5.0 ps at FF
   * - legalization and rerouting
     - 419 cells added, resized or moved, 803 nets routed again
   * - detailed route, 30 passes at most
     - 1 marker left after pass 30: M2 metal spacing of ``net10329``
       beside ``cache[0].memory.ram`` at (44.908, 149.652) um

The stage's first form also ran buffer removal, which crashed the resizer
(signal 11 in ``stitchTrees``) on extracted parasitics, so it is skipped.
The legalizer un-mirrored about 28,000 cells that it left in place, which
would have rerouted most of the design; the stage gives them back their
orientation.

The sign-off run of the repaired layout was started but stopped with the
machine, and the build folder was lost with it, so run 04's figures above
are the resizer's estimates and nothing in it was judged by sign-off. Run 05
repeats the flow and this repair from a clean checkout.

A separate trial on run 03's final database re-ran the power grid
(``pdngen -ripup``) with M8 and M9 straps of 2 um centred on the bump lines
and the memories' M5 straps at a 1.08 um pitch, and judged it with
``signoff run --only power,ir``: the drop fell from 7.19% to 4.29% on VDD
and from 7.54% to 5.16% on VSS, still at the register file, with the worst
VSS drop otherwise in the west strip and the bottom rows (no VSS bump or M8
strap below y = 40 um). That is still over the 3% limit, and the grid was
neither routed nor checked for DRC, so it is not in the flow; the core grid
needs more than wider top straps.
