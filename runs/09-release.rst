Run 09: release run
===================

Run 09 is ``make signoff EBP_RECORD=--record`` on a clean clone of commit
1576c79 with an empty ``build/`` at 8 threads, started at
2026-12-24 22:29 UTC and ended at 02:27 UTC on 2026-12-25 (3 hours 57 minutes). Three later commits were pulled
into the clone before the stages they touch began, and no stage ran twice:
08ad44a (the tree stage without the input ports' leaf move, pulled at the
end of global placement), 549d9f5 and a5a40d4 (the views' extraction and
their derate, pulled during detailed routing), and 2958d09 (sign-off's
release-only faults and the pending list). Every stage's inputs therefore
equal those of a clean run of 2958d09. The flow is that of runs 03 and 05
with the changes of run 08: SLVT clock buffers, a buffer at the clock pin
and a buffer of its own for each memory clock pin, calibrated estimates, the
flow's extraction with sign-off's cut resistances, the M8 and M9 mesh and
the register file's dense M5, and the repair stage's larger margins and
threshold swaps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to placement
     - 22:53
     - 62,407 cells synthesized; floorplan and scan check passed
   * - tree and its repair
     - 23:08
     - 7,777 hold buffers (run 05: 9,377); setup -76.5 ps, hold +8.6 ps
       on the calibrated placement estimate
   * - global route
     - 23:11
     - 156 overflows, all at the south edge (run 05: 76); setup -191.9 ps
       on the calibrated estimate
   * - detailed route
     - 00:02
     - 0 markers after 5 passes; setup -231.0 ps, hold -14.0 ps
       at FF on the flow's own extraction
   * - sign-off of the routed database
     - 00:40
     - setup -231 ps at SS (19 endpoints), hold -14.0 ps at FF (48), slew
       over on 24 to 30 pins, port skew 49.3 ps at SS against 47.15 ps
   * - repair
     - 01:31
     - setup +20.0 ps and hold +10.0 ps on the estimate; 846 cells added, resized or moved, 998 nets routed again, 0 markers
   * - views
     - 01:37
     - all views built; pin order checked against the LEF
   * - sign-off
     - 02:20
     - SIGNOFF FAIL: 26 passed; failed slack (hold -6.3 ps at FF on one scan input), clocks (port skew 49.4 ps against 47.15 ps at SS) and rebuilt (the committed views were run 05's)
   * - project checks
     - 02:27
     - scan shift, four-state reset, SLVT share 3.98%, stall, clocks, utilization and pin order pass; the model check fails (16 of 30 checks at SS, 3 at FF, up to 7.4 ps)

The flow's own extraction after routing read -231.0 ps of setup slack at
SS, and sign-off -231 ps on the same database, so the routed stage's
figures now agree with sign-off's (run 02 had +94.7 ps against -92.2 ps).
The placement and global-route estimates did not: the worst path, again
``lookup.result_match`` to ``tracker.slot_readers``, read -76.5 ps after the
tree stage and -191.9 ps at global route. Its cells are small (an
``SDFHx1`` into 11 fF, ``AND2x2`` cells into 21 and 32 fF with 105 and
155 ps edges) and the placement estimate did not ask for their sizing,
which the repair stage then did with 29 cells (9 larger, 20 SLVT).

Clock tree
----------

On sign-off's parasitics of the final layout (``make check-clocks``),
``clk``'s flip-flops see 352.6 ps of mean insertion at SS (run 05: 402.4 ps)
and 233.5 ps at FF, from 264.7 to 383.2 ps at SS, a skew of 118.5 ps
(run 05: 80.8 ps). The earliest are the row registers of lane 9 and other
lanes behind their gates, about 88 ps before the mean: the gate tree was
padded to its deepest branch, the AXI4 input register's gate, less evenly
than before (review item D4). The same registers put the port skew 2.3 ps
over sign-off's 47.15 ps at SS. The memories see 366 to 385 ps. ``ctl_clk``
is 6.4 ps above ``clk`` at SS and 20.9 ps below at FF, and the clock slew at
TT is 46.6 ps (run 05: 57.2 ps). The register tree kept four delay buffers
at its root, so the SLVT buffers and the pin buffer bought 50 ps rather
than the 75 ps that the trials on run 05's placement showed.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Run 05, tree stage
     - Run 09, tree stage
   * - scan inputs
     - 2,222
     - 1,663
   * - macro inputs
     - 2,960
     - 2,526
   * - input ports, ``m_axi_``
     - 1,907
     - 1,615
   * - input ports, ``pt_in_``
     - 1,144
     - 961
   * - input ports, ``s_ctl_``
     - 111
     - 79
   * - input ports, others
     - 488
     - 371
   * - flip-flop to flip-flop
     - 57
     - 123
   * - ``scan_en`` and shared
     - 488
     - 439
   * - total
     - 9,377
     - 7,777

The repair reached the estimate's margins (setup +20.0 ps at SS with 29 cells
resized, 9 larger and 20 to SLVT; hold +10.0 ps at FF with 565 buffers), the
threshold swaps found nothing left to do, and the detailed route of the
998 touched nets ended with 0 markers. On sign-off's parasitics of the
repaired layout setup passes at every corner, and hold misses at FF by
6.3 ps on a single scan input (``tracker.response_id[0]``), in both modes.
The 10 ps margin was lost in the rerouting of that pin's neighbourhood, as
5 ps were in run 05.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 05
     - Run 09
   * - VDD
     - 7.19% (50.3 mV)
     - 2.04% (14.3 mV)
   * - VSS
     - 7.54% (52.8 mV)
     - 2.07% (14.5 mV)

The drop was judged by sign-off's ``ir`` with the pad model's 240 and 160
source points. The mesh and the register file's straps cost no overflow
that the global route showed: its 156 overflows all lie at the south edge,
beside the AXI4 read data pins, as run 05's 76 did.

Power by group at TT (``flow/scripts/power_groups.py`` on sign-off's table,
without the specification's 20 mW that sign-off adds for the memories):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Run 05 (mW)
     - Run 09 (mW)
   * - clock tree and gates
     - 2,969 / 2,918
     - 14.1
     - 17.1
   * - flip-flops
     - 10,899
     - 13.6
     - 13.5
   * - hold buffers
     - 9,603 / 8,342
     - 1.7
     - 1.5
   * - other repair buffers
     - 5,156 / 6,372
     - 3.9
     - 4.5
   * - other logic
     - 46,308 / 46,318
     - 6.4
     - 6.3
   * - memories (Liberty)
     - 8
     - 27.2
     - 27.2

The SLVT tree costs 3 mW more than run 05's LVT tree.

With run 09's views copied into ``views/``, ``signoff run --only
lock,rebuilt`` on its build passed all 7 views.

What the misses call for
------------------------

- Hold at FF, -6.3 ps on ``tracker.response_id[0]/SI``: a second repair
  round on sign-off's parasitics of the final layout, or a larger hold
  margin where the repair's own reroute moves a scan input.
- Port skew and insertion: the AXI4 input register's gate tree of 518
  registers across the south edge sets the gate tree's depth. Cloning that
  gate by region, or building its tree first, would let the lane gates and
  the register tree go without padding. A trial of the second crashed the
  tree builder (run 08).
- Overflow at the south edge: the AXI4 read data's hold buffers (1,622).
  Skew at the input registers is what sets their count.
- Timing models: a symmetric offset of about 5.5 ps remains on the output
  arcs.

Not checked
-----------

Shift-mode Liberty models were not written or compared. The DRC deck's
stock M1.S.2 markers inside SDFH cells are not judged by sign-off (run 03).
The clock tree's skew was not traced to each gate branch beyond the lane
gates named above.

