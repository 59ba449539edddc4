Runs 19 to 21: release 1.1 rebuilt, and scan_en timed in shift mode
===================================================================

Run 19
------

Run 19 is ``make signoff`` on a clean clone of b209a3f with an empty
``build/`` at 8 threads, alone on the machine, started at 2026-12-26 15:54
UTC. b209a3f is release 1.1's views commit (ce4bcb0) with documents only on
top, so its committed views are run 17's. The machine held none of run
17's build folders, so its stage fingerprints could not be compared; they
are kept in ``runs/19-fingerprints.txt``. Run 17 is matched instead through
its committed views and its recorded figures: every text view that run 19
built (LEF, both Liberty views, both SDC views and both pin order files) is
byte for byte the committed one, and sign-off found every recorded figure
within 2%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - synthesis
     - 15:59
     - 62,415 cells (Yosys), netlist fingerprint as in run 12
   * - floorplan to placement
     - 16:15
     - the floorplan and scan check passes
   * - gates, tree and its repair
     - 16:23
     -
   * - global route, detailed route and GDS
     - 16:48
     - 0 markers
   * - sign-off of the routed database
     - 17:26
     - setup -73.9 ps at SS (3 endpoints), hold -5.4 ps at FF, as in runs
       16 and 17; ``clocks`` took 999 s
   * - repair (one round), views
     - 17:37
     - setup +25.3 ps at SS, hold +8.3 ps at FF on the flow's extraction
   * - sign-off and the project's checks
     - 18:09
     - SIGNOFF PASS, 30 checks passed (``frozen``, ``antenna``,
       ``levels`` and ``faults`` not applicable), ``rebuilt`` 7 of 7 and
       ``record`` 19 of 19; every project check passed

The whole run took 2 hours 15 minutes. Its sign-off figures are run 17's:
setup +25.3 ps at SS, hold +8.3 ps at FF, power 84.48 mW, clock tree and
gates 12.85 mW, static drop 1.51%, 68,638 cells.

Scan enable in shift mode
-------------------------

The shift constraints held ``scan_en`` at 1 by case analysis. OpenSTA then
treats the port as a constant, so its input delays constrained nothing and
no path started at it in either mode (functional mode holds it at 0). The
scan enable of every flip-flop and the test enable of every clock gate were
timed nowhere, although the scan enable reaches its furthest flip-flop through 24 buffers in series
across the die. The case analysis is now taken out of the shift SDC and of
the shift view, so ``scan_en`` has the 2,500 ps budget of every port at
100 MHz, and ``make check-scan-enable`` lists every scan and test enable
with its setup and hold slack in shift mode at SS and FF and fails when one
is not timed.

On run 19's final layout with sign-off's parasitics, the old constraints
(b209a3f) find no path:

.. code-block:: text

   corner ss, parasitics: extracted (build/signoff-full/parasitics/SS.spef), clocks: propagated
   No paths found.
   ss flip-flop: no scan enable timed
   ss gate: no scan enable timed
   Error: scan_enable.tcl, 71 11713 of 11713 scan enable and test enable pins are not timed from scan_en at ss

and the same at FF. The new ones time all of them:

.. code-block:: text

   ss flip-flop: 10899 of 10899 timed, worst setup 5083.5 ps at tracker.entry_address[17][20]$_DFFE_PP_/SE
   ss flip-flop: 10899 of 10899 timed, worst hold 59.7 ps at accumulate.lane[60].unit.sum[23]$_DFF_P_/SE
   ss gate: 814 of 814 timed, worst setup 5176.2 ps at tracker.response_gate.gate_split79/SE
   ss gate: 814 of 814 timed, worst hold 104.2 ps at accumulate.lane[39].unit.holding_gate.gate_split2/SE
   ff flip-flop: 10899 of 10899 timed, worst setup 5642.6 ps at tracker.entry_address[16][5]$_DFFE_PP_/SE
   ff flip-flop: 10899 of 10899 timed, worst hold 19.2 ps at accumulate.lane[60].unit.sum[23]$_DFF_P_/SE
   ff gate: 814 of 814 timed, worst setup 5714.4 ps at tracker.response_gate.gate_split79/SE
   ff gate: 814 of 814 timed, worst hold 41.3 ps at accumulate.lane[39].unit.holding_gate.gate_split2/SE

The tables of every pin, written by run 20's ``make check-scan-enable``,
are ``runs/20-scan-enable-ss.tsv`` and ``runs/20-scan-enable-ff.tsv``. The
worst hold path at FF runs from the pin through its hold buffer and the
first buffer of the chain:

.. code-block:: text

                        170.4  170.4   clock network delay (propagated)
                          0.0  170.4 v input external delay
       1    0.8    6.7    0.7  171.1 v scan_en (in)
       1    1.1   16.1   36.5  207.6 v hold14547/Y (HB4xp67_ASAP7_75t_L)
      62   74.3   42.4   22.9  230.5 v scan_en_buffer/Y (BUFx12_ASAP7_75t_L)
                  58.6   12.3  242.8 v accumulate.lane[60].unit.sum[23]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                        212.4  212.4   clock network delay (propagated)
                          8.0  220.4   clock uncertainty
                          3.1  223.6   library hold time
                                19.2   slack (MET)

The worst setup path at SS passes 24 buffers and a hold buffer and reaches its flip-flop
2,297 ps after the pin. No endpoint misses, so the layout needed no change.
The repair had already held these pins to hold with ``scan_en`` free in
the functional constraints.

Run 20
------

Run 20 is ``make signoff EBP_RECORD=--record`` of b738044 in run 19's
clone and build folder, started at 18:09 UTC. Between the two, only the
shift constraints, the shift view, the project's checks and documents
changed, so make ran again only the two shift-mode view sessions, the
sign-off and the project's checks; the layout is run 19's. The shift view
that it built equals the committed one (``rebuilt`` 7 of 7).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Run 19 (old constraints)
     - Run 20
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks (``record`` not applicable, since the run
       wrote it)
   * - Setup in shift at SS, TT, FF
     - +6.98, +7.09, +7.15 ns
     - +5.08, +5.45, +5.64 ns (the scan enables)
   * - Hold in shift at SS, TT, FF
     - +25.9, +16.5, +8.3 ps
     - +25.9, +16.5, +8.3 ps
   * - Functional setup and hold
     - +25.3 ps at SS, +8.3 ps at FF
     - the same
   * - Timed endpoints
     - 49,258
     - 60,971 (the 11,713 enables added)
   * - Exceptions
     - 2 (the case analysis in each mode)
     - 1
   * - ``crossings``
     - 2 items; shift mode not searched
     - 4 items; shift mode searched, 0 crossings
   * - Scan and test enables timed (``make check-scan-enable``)
     - 0 of 11,713
     - 11,713 of 11,713; hold +19.2 ps at FF

The release run, ``signoff run signoff/ebp.toml -D layout=build/ebp/eco
--release`` in the same clone at b0f58be (18:44 to 19:10 UTC), ended in
SIGNOFF PASS with 31 checks: ``rebuilt`` 7 of 7, ``record`` 19 of 19 against
run 20's record, and ``faults`` 11 of 11. The new fault
``restored_channel_row`` printed ``FAIL row ROW_473_1 lies in the 0.368 um
channel between queue_memory.regfile and tag_memory.ram`` from the mended
floorplan check. The check as it stood before passed on the same faulted
placement, and the mended check passes on the unfaulted one.

Run 21
------

Run 21 is ``make signoff`` on a clean clone of b0f58be with an empty
``build/`` at 8 threads, started at 18:44 UTC beside the release run and
ended at 20:45 UTC (2 hours 1 minute). Every stage fingerprint equals run
19's, the final database's included (``tools/compare_fingerprints.sh``, 18
of 18 stages the same). Its sign-off ended in SIGNOFF PASS with 30 checks,
``rebuilt`` 7 of 7 and ``record`` 19 of 19 against run 20's record, and
every project check passed; its ``make check-scan-enable`` tables are byte
for byte run 20's. Its figures are run 20's but the testbench's simulation
time.
