Run 05: ``make signoff`` through the repair of the routed database
==================================================================

``make signoff EBP_RECORD=--record`` was run on a clean clone of commit
7b0a634 (RTL d1bea50), 8 threads, with an empty ``build/``, starting at
14:44. Its chain: synthesis to GDS as in run 03, sign-off's extraction of
the routed database (``build/signoff-pre``, ``--only
lock,parasitics,slack,electrical,clocks``), the routed-database repair on
those parasitics (``build/ebp/eco``), the views, the whole sign-off run on
the repaired layout (``build/signoff-full``) and the project's checks. Two
commits that change only the repair stage's scripts, 74b5fb8 (clock
leaves) and 487ff1b (slew patch), were pulled into the clone while it
placed and routed, before the repair stage began; every earlier stage has
the same inputs at 7b0a634 and 487ff1b.

The flow repeated run 03 exactly: the same overflow (76), the same slack on
the global routes (-46.6 ps setup at SS, -8.2 ps hold at FF), 74,698 cells
and sign-off's same figures on the routed database (setup -88.3 ps, hold
-16.5 ps at FF, slew over the limit on 77 pins at SS, clock slew 79.2 ps
at TT). The run reached GDS at 16:18 (1 hour 34 minutes); the sign-off run
on the routed database took 32 minutes, 26 of them in the clocks check.

The repair
----------

From ``build/ebp/logs/6_eco.log``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - clock leaves over 75 ps at SS
     - ``clkbuf_leaf_274_clk_regs`` (the queue register file's two clock
       pins and nine flip-flops, 103.5 ps) to BUFx12f;
       ``clkbuf_leaf_540_clk_regs`` (two cache memories' clock pins, 113.7
       ps) to BUFx12f and then BUFx16f
   * - slew (``repair_design -slew_margin 10``)
     - 15 violations: 10 buffers, 3 cells resized
   * - slew patch
     - 12 scan-enable pins of ``tracker.response_data`` (one BUFx24 net of
       72 loads) behind a buffer of their own; 0 pins left over the limit
   * - setup, margin 5 ps
     - 63 endpoints, 42 cells resized (33 threshold swaps): -88.3 to +5.2 ps
   * - hold, margin 5 ps
     - 226 buffers: +11.9 ps at SS and +5.0 ps at FF (estimates)
   * - legalization and routing
     - 428 cells added, resized or moved, 588 nets routed again; 30 router
       passes left 1 marker, M2 spacing of ``net10329`` to
       ``cache[0].memory.ram`` at (44.908, 149.652) um, as in run 04

Sign-off of the repaired layout
-------------------------------

Verdict: **SIGNOFF FAIL**, 25 checks passed; failed: slack, routing, ir.
Not applicable: frozen, antenna (the kit has no antenna rules), rebuilt,
levels, faults; record wrote 17 figures to ``runs/signoff.csv``.

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, lvs, drc, corners,
parasitics, clocks (worst clock slew 57.2 ps at TT), electrical (no pin over
the slew limit), sdc, constrained, exceptions, power, goals. Failed
items::

    FAIL  slack        33 of 36 items passed, 501 s
            fail setup/func/SS: -0.003767 ns (at least 0), lookup.result_match[9]$_DFF_P_/QN to
                 tracker.slot_readers[13][5]$_SDFF_PP0_/D; 4 of 23204 endpoints miss, by 0.007689 ns in all
            fail hold/func/FF: -0.00411 ns (at least 0), tracker.slot_readers[31][5]$_SDFF_PP0_/QN to
                 tracker.response_data[27]$_DFF_P_/SI; 6 of 23204 endpoints miss, by 0.01243 ns in all
            fail hold/shift/FF: the same
    FAIL  ir           0 of 2 items passed, 1247 s
            fail drop/VDD: 7.1896 % (at most 3), 50.3 mV at queue_memory.regfile (18.382, 111.12)
            fail drop/VSS: 7.5359 % (at most 3), 52.8 mV at queue_memory.regfile (18.382, 110.736)
    FAIL  routing      5 of 6 items passed, 1839 s
            fail rules/Metal_Spacing/M2: 1: inst:cache[0].memory.ram and net10329 at 44.916 149.661 um

Slack at every corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -0.0038
     - +0.1453
     - +0.2094
     - +0.0140
     - +0.0104
     - -0.0041
   * - shift
     - +7.0296
     - +7.1723
     - +7.2364
     - +0.0140
     - +0.0104
     - -0.0041

Figures: 74,935 placed cells, 10,311 um2 of cells, 61.2% utilization,
692.7 mm of wire, 806,488 vias, power 86.8 mW at TT (47.2 mW in the
macros), rows per cycle 0.8334 at a hit rate of 0.8, coverage 99.2% of
lines and 99.0% of branches, mutants 90% and 80% in control.

Project checks (all passed): scan shift through 16 chains (no bit wrong);
no control output unknown after reset; SLVT 0.43% (322 of 74,935 cells);
stall path +22.6 ps setup at SS and +24.4 ps hold at FF, at most 5 buffers
and inverters and 6 cells on a worst path; ``clk`` insertion mean 402.4 ps
at SS (skew 80.8 ps over 10,810 flip-flops) and 238.7 ps at FF,
``ctl_clk`` 21.1 ps (SS) and 8.6 ps (FF) later, against the plan's 30 ps;
utilization 61.2% of the core.

The whole ``make signoff`` ended at 18:30, 3 hours 46 minutes after it
started, with status 2 for the sign-off verdict.

What the misses call for
------------------------

- Setup: 4 endpoints within 4 ps, all on the slot readers' select. A
  threshold-only repair on sign-off's parasitics of this layout swapped 7
  cells to SLVT and read +5.6 ps at SS, but left the 21 nets of the swapped
  cells open. The global router's incremental update deleted their wires
  and no detailed route followed (run 07). A plain swap of the masters
  keeps every wire, since the LVT and SLVT pins are identical, and in a
  trial it gave +7.5 ps at SS with no net open (run 08); the repair stage
  now ends with such swaps.
- Hold: 6 scan-input endpoints at FF within 4.1 ps. Hold repair at a 5 ps
  margin on the first parasitics lost it again in the rerouting; a
  threshold-only hold repair (RVT cells on the short paths) crashed OpenSTA
  after the resizer's swaps and is not in the flow.
- Routing: the one marker sits between a net and the obstruction of
  ``cache[0].memory.ram`` on M2, and 25 router passes did not clear it.
- IR drop: see the grid trials in run 06.
