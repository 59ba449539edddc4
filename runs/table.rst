Runs
====

One row for each run that reached a stage worth recording. Slack is in
picoseconds at the slow corner (SS, 0.63 V, 100 C) unless the column says
otherwise. A dash means the figure does not exist at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS (FF)
     - Overflow
     - DRC
     - Cells
     - Core area (um2)
     - Record
   * - 01
     - 39734d2 (RTL cfdc8f2)
     - detailed placement
     - +12.6
     - 0
     - not analysed
     - 0 (estimate)
     - -
     - 62,559 + 5,098 taps
     - 32,369
     - 01-first-placement.rst
   * - 02
     - aa161af (RTL cfdc8f2)
     - detailed route
     - -92.2 (sign-off)
     - -1,515 (sign-off)
     - passes (sign-off); -1.7 at SS
     - 108
     - 0 (router)
     - 75,101 + 5,098 taps (after the tree)
     - 32,369
     - 02-first-route.rst
   * - 03
     - f231076 (RTL d1bea50)
     - ``make signoff`` from a clean checkout: GDS and the whole sign-off run
     - -88.3 (sign-off)
     - -1,247 (sign-off)
     - -16.5 (sign-off; SS -10.2)
     - 76
     - 0 (router); drc passes
     - 74,698
     - 32,369
     - 03-first-signoff.rst
   * - 04
     - 0af42c1 (RTL d1bea50)
     - repair of run 03's routed database; its sign-off run did not finish
     - +5.2 (estimate)
     - -
     - +5.0 (estimate)
     - -
     - 1 (router)
     - -
     - 32,369
     - 04-first-repair.rst
   * - 05
     - 7b0a634, repair stage 487ff1b (RTL d1bea50)
     - ``make signoff`` from a clean checkout through the routed-database repair: whole sign-off run on the repaired layout
     - -3.8 (sign-off)
     - -7.7 (sign-off)
     - -4.1 (sign-off; SS +14.0)
     - 76
     - 1 (router and sign-off)
     - 74,935
     - 32,369
     - 05-repaired-signoff.rst
   * - 06
     - 487ff1b with trial grids (RTL d1bea50)
     - power grid trials: drop and global route only
     - -70.7 to -100.5 (global route)
     - -
     - -
     - 411 to 1,017
     - -
     - -
     - 32,369
     - 06-grid-trials.rst
   * - 07
     - 4d64221 (RTL d1bea50)
     - threshold-only repair of run 05's layout; 21 nets left open
     - passes (sign-off)
     - 0
     - -4.1 (sign-off)
     - -
     - 1, and 21 opens
     - 74,935
     - 32,369
     - 07-threshold-repair.rst
   * - 08
     - 55bb08d to 1576c79 (RTL d1bea50)
     - single-stage trials on run 05's databases: clock tree, estimates, hold report, grids (drop only), threshold swaps
     - +7.5 (threshold swaps on run 05's layout, sign-off's parasitics)
     - 0
     - -
     - -
     - -
     - -
     - 32,369
     - 08-closure-trials.rst
   * - 09
     - 1576c79, with 08ad44a, a5a40d4 and 2958d09 pulled ahead of their stages (RTL d1bea50)
     - ``make signoff`` from a clean checkout: release run
     - +23.4 (sign-off)
     - 0
     - -6.3 (sign-off, one scan input; SS +17.5)
     - 156
     - 0 (router and sign-off); drc passes
     - 74,849
     - 32,369
     - 09-release.rst
   * - 10
     - ce21bbb, with the flow of 26a4f8c to 34acfc5 pulled ahead of its stages (RTL d1bea50)
     - ``make signoff`` from a clean checkout: closure and release run
     - +7.5 (sign-off)
     - 0
     - +2.9 (sign-off; SS +4.8)
     - 0
     - 0 (router, each route); 29,408 (sign-off) and 17,201 (drc) on the final layout without patch wires
     - 70,531
     - 32,109
     - 10-release.rst
   * - 11
     - d8dfce9, with the flow of 48921e8 and the views of a370e8e pulled ahead of their stages (RTL d1bea50)
     - ``make signoff`` from a clean checkout: closure and release run, SIGNOFF PASS
     - +5.6 (sign-off)
     - 0
     - +4.9 (sign-off; SS +11.4)
     - 0
     - 0 (router, each route, and sign-off); drc and lvs pass
     - 70,141
     - 32,109
     - 11-release.rst
   * - 12
     - 29f85c9, clean clone, nothing pulled in (RTL d1bea50); 12b the same beside it
     - ``make signoff`` from a clean checkout: release 1.0.1; sign-off of its layout at bd21e8d SIGNOFF PASS
     - +6.6 (sign-off)
     - 0
     - +7.4 (sign-off; SS +10.8)
     - 0
     - 0 (router, each route, and sign-off); drc and lvs pass
     - 70,123
     - 32,109
     - 12-rebuild.rst
   * - 13
     - e7e5b35, clean clone, nothing pulled in (RTL d1bea50)
     - ``make signoff`` from a clean checkout: SIGNOFF PASS by itself, every fingerprint equal to run 12's
     - +6.6 (sign-off)
     - 0
     - +7.4 (sign-off; SS +10.8)
     - 0
     - 0 (router, each route, and sign-off); drc and lvs pass
     - 70,123
     - 32,109
     - 12-rebuild.rst (Run 13)
   * - 14
     - 575ba0c, clean clone, nothing pulled in (RTL d1bea50)
     - ``make signoff``: gates planned before the tree; sign-off FAIL on slack and electrical, both from the repair
     - -42.4 (sign-off, a clock-gating check)
     - 27 endpoints
     - passed (figure not kept)
     - 0
     - 0 (router); drc not read
     - not kept
     - 32,109
     - 14-gates.rst
   * - 15
     - ac2ed36, clean clone, nothing pulled in (RTL d1bea50)
     - ``make signoff``: sign-off FAIL on one input path (and ``rebuilt``); the project's checks passed
     - -3.6 (sign-off)
     - -3.6
     - +6.9 (sign-off)
     - 0
     - 0 (router, each route, and sign-off); drc and lvs pass
     - 69,620
     - 32,109
     - 14-gates.rst
   * - 16
     - 78890f0, clean clone, nothing pulled in (RTL d1bea50)
     - repair's first round, stopped by hand
     - -73.9 (sign-off, before the repair)
     - -123.9
     - -5.4 (sign-off, before the repair)
     - 0
     - 0 (router)
     - -
     - 32,109
     - 14-gates.rst
   * - 17
     - 8280a5c, clean clone, nothing pulled in (RTL d1bea50)
     - ``make signoff``: release 1.1; all but ``rebuilt`` passed, release run at ce4bcb0
     - +25.3 (sign-off)
     - 0
     - +8.3 (sign-off; SS +25.9)
     - 0
     - 0 (router, each route, and sign-off); drc and lvs pass
     - 68,638
     - 32,109
     - 14-gates.rst
   * - 18
     - b20c459 (ac2ed36 with 8280a5c's change; not on main), clean clone, nothing pulled in (RTL d1bea50)
     - ``make signoff``: run 17 with the dummy loads kept; all but ``rebuilt`` passed
     - +7.7 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0 (router, each route, and sign-off); drc and lvs pass
     - -
     - 32,109
     - 14-gates.rst
   * - 19
     - b209a3f (ce4bcb0 with documents), clean clone on another machine, nothing pulled in (RTL d1bea50)
     - ``make signoff``: SIGNOFF PASS by itself, 30 checks, every view as committed; the project's checks passed
     - +25.3 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0 (router, each route, and sign-off); drc and lvs pass
     - 68,638
     - 32,109
     - 19-scan-enable.rst
   * - 20
     - b738044, in run 19's clone and build (shift views, sign-off and checks redone)
     - ``make signoff EBP_RECORD=--record``: ``scan_en`` timed in shift; SIGNOFF PASS, 29 checks; the project's checks passed
     - +25.3 (sign-off; shift +5.08 ns)
     - 0
     - +8.3 (sign-off; scan enables +19.2)
     - 0
     - 0 (run 19's layout)
     - 68,638
     - 32,109
     - 19-scan-enable.rst
   * - 21
     - b0f58be, clean clone, nothing pulled in (RTL d1bea50)
     - ``make signoff``: SIGNOFF PASS by itself, 30 checks; every stage fingerprint as run 19's; the project's checks passed
     - +25.3 (sign-off; shift +5.08 ns)
     - 0
     - +8.3 (sign-off; scan enables +19.2)
     - 0
     - 0 (router, each route, and sign-off); drc and lvs pass
     - 68,638
     - 32,109
     - 19-scan-enable.rst
   * - 22
     - a55f7ea, in run 21's build (sign-off and checks redone)
     - ``make signoff``: Control reset wording, directed control-reset bench; SIGNOFF PASS, 30 checks; release run SIGNOFF PASS, 31 checks, 13 of 13 faults; the project's checks passed
     - +25.3 (sign-off; shift +5.08 ns)
     - 0
     - +8.3 (sign-off; scan enables +19.2)
     - 0
     - 0 (run 19's layout)
     - 68,638
     - 32,109
     - 22-control-reset.rst
   * - 23
     - a55f7ea's layout (run 21's first repair round), ``make probe-slew-round``
     - repair rounds 2 to 4 under a 240 ps slew limit: 162 pins over, then 15, then 0; probe pass
     - +8.0 (flow's estimate)
     - -
     - +8.5 (flow's estimate)
     - -
     - 0 (router, rounds 2 and 3)
     - 73,752 in the database (round 1: 73,744)
     - 32,109
     - 23-slew-probe.rst
