Run 01: first placement of the full design
==========================================

The first run of the whole design through synthesis, floorplan, pins,
macros, taps, grid, scan swap, global placement, scan stitch and detailed
placement, with ``make place`` at flow commit 39734d2 on the RTL of commit
cfdc8f2, 8 threads.

Synthesis gave 62,415 cells: 10,899 flip-flops, 257 clock gates, 8
macros, 4,976 buffers, 6,325 inverters and 39,948 other gates. That is
well over the 48,000 estimate of the plan, mainly because the flip-flop
count (10,899) is above the planned 8,500: the tracker's 32 entries and the
lanes' row, sum and holding registers account for most of it. ``LANES``
stays at 64, because the locked throughput goal (0.8 rows per cycle) cannot
be reached at 32 lanes, where every row takes two cycles. The count is
within the specification's ceiling of 96,000 cells.

The outline came from the synthesized area at 54% utilization: a core of
161.136 by 200.880 um (54.08% at the floorplan, 8,144 um2 of cells and
9,362 um2 of macros).

From ``build/ebp/reports/3_place.rpt``::

    cells: 62559 without taps and macros (macros 8 flops 10899 gates 257 buffers 11453 logic 39950 taps 5098)
    threshold: LVT 62302, SLVT 0 (0.0%), RVT 257
    utilization: 57.5% of 32369 um2 (cells, taps and macros)
    worst slack max 12.55
    tns max 0.00
    stall register consume.stall$_SDFF_PP0_: worst slack 89.3 ps to tracker.slot_credit[4]$_SDFF_PP0_/D through 14 cells, 2 of them buffers or inverters
    stall register consume.stall$_SDFF_PP0_: to the clock gate enables 353.2 ps to accumulate.lane[22].unit.holding_gate.gate/ENA through 6 cells, 5 of them buffers or inverters

The worst path runs from a lane's beat-select register through the 3:1
beat mux to ``m_out_tdata[197]`` on the east edge (+12.6 ps with ideal
clocks). The next are the read address of the tracker (+24 ps), the slot
credit (+31 ps) and the lane accumulate loop (+46 ps). On the RTL before
cfdc8f2 the slot credit missed by 190 ps, and that commit split the free
slot pick and the row address add.

``signoff run --early`` on this database gave SIGNOFF PARTIAL with lock,
taps, exceptions, constrained and sdc passed in both modes.

Not analysed in this run: hold (the fast corner joins after the clock tree)
and shift-mode timing in the flow. Two global placements of the same
netlist during development gave -96 ps and -158 ps before repair, so the
placer's result is not yet known to repeat.
