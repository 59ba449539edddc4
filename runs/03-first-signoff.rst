Run 03: first whole ``make signoff`` from a clean checkout
==========================================================

``make signoff`` was run once on a clean clone of commit f231076 (RTL
d1bea50), 8 threads, with an empty ``build/``. It rebuilt synthesis, the
floorplan, scan, placement, both clock trees, global and detailed routing,
fill, GDS and the hand-off views, then ran ``signoff run signoff/ebp.toml
--out build/signoff-full -j 8`` and the project's checks on the final
database with sign-off's parasitics of each corner. The whole run took about
2 hours 20 minutes. ``make`` ended with status 2 because the sign-off verdict
was SIGNOFF FAIL; every project check passed.

The machine that held this run's build folder was replaced afterwards, so
its databases and reports are gone. The figures below were copied from the
run's logs and ``report.json`` while they existed; the same commit rebuilds
them (runs repeat exactly at a fixed thread count).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 3
   * - global placement
     - 18
   * - clock trees
     - 1.5
   * - repair after the tree
     - 15
   * - global route
     - 3.5
   * - detailed route (0 markers at the end)
     - 47
   * - fill, final database and GDS
     - 3.5
   * - sign-off run
     - 37 (2,198 s)

Clock trees and repair
----------------------

The control clock's delay chain came out at 14 BUFx4 cells, leaving
``ctl_clk`` 3.5 ps ahead of ``clk``'s mean insertion. Mean arrivals after
repair: ``clk`` 413.4 ps (SS) and 241.5 ps (FF), ``ctl_clk`` 425.5 ps and
247.8 ps. Setup repair after the tree took 379 endpoints from -48.3 ps to
+34.2 ps (the resizer's estimate) and hold repair added 9,377 buffers; after
legalization the estimate read +17.7 ps setup and +2.4 ps hold.

Global route left an overflow of 76, which the detailed router cleared; on
the global routes the flow read setup -46.6 ps at SS and hold -8.2 ps at FF.
The final database has 74,698 cells (LVT 74,151, SLVT 290 or 0.4%, RVT 257),
19,804 um2 of cells and 61% utilization.

Sign-off
--------

Verdict: **SIGNOFF FAIL**.

Passed: lock, size, design, grid, bench (0.8334 rows per cycle at a hit rate
of 0.8), coverage, lvs, corners, routing, macros, drc (72 of 357 windows
judged; the deck's 28,232 markers of the kit's own cells are not judged by
the check), mutants, exceptions, constrained, sdc, goals. Nothing to judge
(N/A): frozen, rebuilt, antenna (the kit has no antenna rules), levels,
faults.

.. list-table::
   :header-rows: 1

   * - Check
     - Failing items
   * - slack
     - setup/func/SS -88.3 ps, 54 endpoints, TNS -1.247 ns
       (``lookup.result_match[20]`` to ``tracker.slot_readers[57][6]``);
       hold SS -10.2 ps (``scan_in[10]`` to ``tracker.request_fifo[15][0]``
       SI, 2 endpoints), TT -7.8 ps (5 endpoints), FF -16.5 ps
       (``lookup.row_address.address[31]`` to ``tracker.response_id[1]`` SI,
       49 endpoints, TNS -0.208 ns), in both modes
   * - electrical
     - slew over 320 ps on 77 pins at SS (worst
       ``tracker.slot_readers[0][5]/SI``, 356 ps), 49 at TT and 65 at FF
   * - clocks
     - clock slew 79.2 ps at TT against 60 ps on 11 pins (worst
       ``accumulate.lane[0].unit.beat[0]/CLK``), both modes
   * - ir
     - VDD 7.19% (50.3 mV) and VSS 7.54% (52.7 mV) against 3%, worst at the
       queue register file, (18.4, 111.1) um
   * - structure
     - the constant outputs and unread inputs that the interfaces leave,
       since listed under ``[[allow]]`` with their reasons
   * - crossings
     - 1,290 paths between ``clk`` and ``ctl_clk`` with no listed scheme,
       since the clocks are declared related (one source, coincident edges)
   * - record
     - ``runs/signoff.csv`` did not exist yet
   * - pending
     - rows of ``tb/pending`` left from run 02 under which nothing failed

Figures: power 86.8 mW (47.2 mW in the macros), 62,407 synthesized cells,
die 33,952 um2, core 32,369 um2, 693 mm of wire, 48,144 timed endpoints.

The setup miss is the same path as in run 02: the lookup's match result
feeds the slot readers' select across the tracker. The hold misses are scan
inputs and shift paths into the tracker's scan inputs, which the flow
repaired on global-route estimates. These are repaired on the routed
database in run 04 and later.
