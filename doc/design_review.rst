Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show, R1 to R8 below.
A second review of the plan added cases 1 to 4. Each fix is now part of the
specification. The status column gives what has run. The testbench runs
``test=workload``, ``test=random`` (seeds 1 and 2), ``test=extremes``,
``test=stalls``, ``test=errors``, ``test=registers``, ``test=resets`` and
``test=cases`` all passed on the RTL at commit 716bc0a, with line coverage
of 99.2% and branch coverage of 99.0%. The four-state reset run
(``make check-xprop``) passed on the same RTL. The Murphi results are given in the
chapter Protocol and pipeline models.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The platform's macro models OR each write into the old word and drive
       unknown outputs after an idle cycle. Index 0x100 and then 0x300 in set
       0 leave row A|B in the data macros and tag 1|3 in the tag word, so a
       later hit sums a wrong row, and a four-state run gives an unknown hit
       flag after the first tag write.
     - serious
     - The project models all four macro types with a plain write and outputs
       that hold, and the RTL captures a macro output only in the cycle after
       its read.
     - ``test=cases`` (evict set 0 and hit it again), ``test=stalls``
       (eviction and return in set 0), ``test=random`` (set conflicts), the
       four-state Icarus run
     - testbench and four-state run passed
   * - R2
     - A staging row is read one cycle ahead of its slot. If the stall rises
       for that slot, the capture is held, a returning row is written into
       another slot, and when the stall drops the staging outputs no longer
       show the row, so a wrong row is summed and filled. Hit and tag reads
       have the same hazard.
     - serious
     - While stalled, the cache pins are idle and no staging read is
       issued. When the cause clears, two replay cycles repeat the read whose
       data was not captured and the staging read of the miss that was cut
       off, then issue that miss's fill, so every macro output is captured
       in the cycle after its read. The missing-row stall is decided at the
       head, before its staging read is issued, and a slot is freed when its
       last reader's row is captured.
     - ``model/murphi/ebp_pipeline.m`` (runs ``pipeline-replay`` and
       ``scenario1-replay`` to ``scenario3-replay``), ``test=stalls`` (stall
       starting in each cycle after a read)
     - passed
   * - R3
     - With the holding registers full and the stall reaching every output
       register, the beat counter freezes with TVALID high and the sink takes
       the same beat every cycle. With one-row bags the holding registers
       never empty and the unit hangs. Holding the AXI4 input register would
       also stop the row that ends a missing-row stall.
     - serious
     - The stall reaches the row registers, the accumulators and the holding
       registers' load enable only. The beat counter and TVALID advance on
       TREADY alone, and the AXI4 input register, staging write, tracker and
       queue are outside the stall.
     - ``test=stalls`` (one-row and two-row bags under random TREADY),
       ``test=extremes`` (one-row bags), ``test=workload`` (no repeated
       beat)
     - passed
   * - R4
     - Behind a two-flop reset pipeline, ARVALID and ``m_out_tvalid`` can be
       high at the first two edges with ``rst_n`` low while the subordinate
       and the sink are already in reset. An AXI4-Lite write that completes
       at the first ``ctl_clk`` edge of a core reset is answered OKAY and
       lost. Gating the outputs with the pin fails the 470 ps budgets
       (470 + 470 + 28 > 943).
     - serious
     - The handshake registers are reset by the raw port as well, within
       445 ps. The AXI4-Lite engine holds its ready outputs low from the raw
       core reset until the pipelined one ends. Each reset has a minimum
       length (Interface, Clocks and resets).
     - ``test=resets`` (read pending, AXI4-Lite write at the reset's first
       edge, access in the first cycle after each reset)
     - passed
   * - R5
     - After a core reset alone the stream sources are not reset, so offset
       128 closes the first bag after 128 rows and every later batch stays out
       of step.
     - serious
     - The stream sources and the output sink are reset with ``rst_n``. When
       the two TLASTs do not fall together, the unpacker drops the longer
       stream up to its TLAST and counts the event.
     - ``test=cases`` (cases 05 and 06, mismatched TLASTs both ways),
       ``test=random`` (mismatched batches), ``test=errors`` and
       ``test=resets`` (core reset in mid-batch)
     - passed
   * - R6
     - Row 7 of table 1 is cached, software writes a new base, and the next
       bag [7] hits and sums table 1's row. A half-written 40-bit base and
       merges with reads of the old table fail as well.
     - serious
     - A change of base or stride takes effect between two lookups and
       clears the valid flip-flops. Tracker entries keep the address computed
       at lookup and are flagged stale, so no miss merges across the change.
       The base takes effect when ``BASE_HI`` is written.
     - ``test=registers`` (changes between batches and under traffic),
       ``test=random`` (a new base and stride in every phase)
     - passed
   * - R7
     - A row returned with SLVERR is summed and filled into the cache, and
       every later hit on it sums the bad row with nothing reported.
     - serious
     - RRESP travels with the staging slot. The vector is marked on all three
       beats, in ``STATUS`` and in ``READ_ERR_COUNT``. The set's mark bit
       follows the error row in the data macros, so queued hits that read it
       are marked, and the set's valid bit is cleared so that later lookups
       fetch the row again.
     - ``test=cases`` (case 11, error responses with later hits),
       ``test=random`` (error responses), ``test=errors`` (error response on
       a row that is then hit)
     - passed
   * - R8
     - With the holding registers in the east strip, 1,536 sum wires must
       pass cache macro D3, which blocks M1 to M4 and leaves about 984
       usable M6 tracks over its 84 um.
     - minor
     - The holding registers and beat selects sit in the lane channels, so
       each channel sends 512 wires east, and the pass-through band is at
       least 28.1 um tall to carry the west channel's wires beside the bus.
     - global route estimate of run 01 on the placed design: 0 overflow,
       23% of the tracks used (M2 34%, M3 43%, M6 10%)
     - met at placement, routed run planned
   * - 1
     - Misses P, N and X are at the head of the queue, P and X staged and N
       still outstanding. P's staging read is issued, the stall rises for N,
       and the stall repeats a staging read every cycle with priority over
       writes. N's row waits in the AXI4 input register with RREADY low, the
       port is never free and the unit hangs.
     - serious
     - No staging read is issued while the stall is high, so a returning
       row takes the staging port in every stalled cycle. The staging read
       that the stall cut off is issued again in the first replay cycle, and
       the stall ends only when its row is back on the staging outputs.
     - ``test=stalls`` (P, N, X with N returned 1 to 48 cycles late),
       ``model/murphi/ebp_protocol.m`` and ``model/murphi/ebp_pipeline.m``
       (deadlock, run ``scenario1-replay``)
     - passed
   * - 2
     - Hit A and then miss B fall in set 5. A's read is on the data macros'
       pins in one cycle and B's fill in the next. A stall that rises while
       A's row is on the outputs leaves A uncaptured, and holding the pins
       repeats B's fill, so set 5 is overwritten and the bag sums B twice or
       an undefined row. The sustained run never shows it, because its hot
       and cold rows never share a set.
     - serious
     - No fill is written while the stall is high. The first replay cycle
       repeats A's read and the second issues B's fill, so A's row is
       captured before set 5 is overwritten.
     - ``test=stalls`` (hit and fill in one set with output back-pressure
       timed to each of 64 cycles), ``model/murphi/ebp_pipeline.m`` (run
       ``scenario2-replay``)
     - passed
   * - 3
     - ``clk`` and ``ctl_clk`` arrive on separate pins from separate chip
       branches, one through a divider, and the SDC assumes their edges
       coincide. A crossing closed at zero hold slack fails hold by 12 ps in
       silicon if ``ctl_clk`` arrives 20 ps late, whatever the frequency,
       and macro sign-off with ideal pins cannot see it.
     - serious
     - The integration notes allow at most 20 ps of skew between the
       ``clk`` and ``ctl_clk`` pins, and the SDC adds it to the setup and
       hold uncertainty of every path between the two clocks, in both
       directions (48 ps setup, 28 ps hold).
     - ``flow/sdc/ebp_func.sdc`` carries the 20 ps (48 ps setup and 28 ps
       hold between ``clk`` and ``ctl_clk``), timing sign-off in ``func`` at
       SS and FF
     - in the SDC, sign-off planned
   * - 4
     - A batch of one empty bag sends offset 0 with TLAST and, naturally, no
       index beat. An unpacker that pairs one TLAST of each stream per batch
       takes the next batch's indices as this batch's longer stream, drops
       them and counts a mismatch, and every later batch is wrong. A null
       beat with TKEEP 0 and TLAST is the other natural reading.
     - serious
     - The framing rule of the Interface chapter (section Batches). Every
       batch carries exactly one index beat with TLAST, a batch without
       indices sends one beat with TKEEP bits 0 and 4 low and TLAST high,
       and a batch that ends in empty bags is well formed.
     - ``test=cases`` (cases 02 and 07, batches of empty bags only, each
       followed by a normal batch), ``test=errors`` (the same at the start
       of the run)
     - passed

The first review also worked through the following and found them sound:
tag and data ordering (eviction in one set, A-B-A merging, duplicates in one
beat), row order within a bag, the 24-bit range at the INT8 extremes, the
three-beat packing, the throughput arithmetic, the 32-lane case, the outline
and pin counts, the macro path budgets, the stall fan-out, the pass-through
budget and the paths between ``clk`` and ``ctl_clk``. It did not judge the
IR drop or the SLVT cap.

Closure review
--------------

Run 05, the first complete ``make signoff``, was read for the causes behind
its misses (items C1 to C7). The changed parts of the specification (Clock
tree, Vt plan, Timing estimates and Power grid) were then given, with the
requirements alone, to one reader who had no part in them, who reported
items D1 to D9 with their failing cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The clock tree used stock settings: 402.4 ps of mean insertion at SS
       and 80.8 ps of skew, so the 5% derate on the unshared clock path cost
       every path at SS and FF.
     - serious
     - SLVT tree buffers, a ``BUFx16f`` at the pin, and a buffer of its own
       for each memory clock pin (Clock tree in the specification).
     - run 08 trials, ``make check-clocks`` in runs 09 and 10
     - run 11: 341.2 ps mean insertion at SS, skew 77.3 ps (lane 9's row registers split across the two lane channels, their gated tree rooted 43 um from the gate), port skew 27.4 ps; run 10: 348.6 and 38.6 ps; insertion and skew open against 300 and 50 ps
   * - C2
     - About 9,600 hold buffers: 3,650 on input ports, 2,960 on macro
       inputs and 2,222 on scan inputs (run 08).
     - serious
     - The memories' clock pins no longer hang at the end of register
       leaves, and hold repair may use the HB delay cells, which give about
       three times a ``BUFx2``'s delay for its area. Moving the input ports'
       leaves earlier was tried and taken back (D2), and reordering the
       chains saved 7% for 47% more scan wiring and was not adopted.
     - ``make hold-report`` in runs 09 to 11, trials A and B in run 10
     - run 11: 3,120 at the tree stage and 3,649 in the final layout (run 10: 3,336 and 3,856; run 09: 7,777 and 8,342); hold passes at every corner in both modes
   * - C3
     - Static drop 7.19% and 7.54%, worst at the queue register file, with
       a grid laid before the current was known.
     - serious
     - M8 and M9 as a dense mesh under a stated pad model, the register
       file's M5 straps five times denser, source points from the pad model
       (Power grid in the specification, Power in the integration notes).
     - sign-off ``ir``: 1.46% and 1.61% on run 05's layout, runs 09 to 11
     - run 11: VDD 1.47%, VSS 1.85%, passed, after the floorplan stopped leaving rows in channels under 2 um between macros (run 10: VDD 5.82% on the one row between the queue register file and the tag macro)
   * - C4
     - Setup read +12.6 ps at placement, -46.6 ps at global route and
       -88.3 ps at sign-off, and the flow's own extraction +94.7 ps against
       sign-off's -92.2 ps.
     - serious
     - Estimates calibrated to sign-off's extraction on the 50 worst paths,
       sign-off's cut resistances in the flow's extraction, one SPEF read
       into each corner, SLVT swaps in the repair stage, larger repair
       margins. The worst path's slow edges are sizing, so the RTL stays.
     - run 08 trials, runs 09 and 10
     - run 11: -35.4 ps at global route, -38.1 ps after routing by the flow and by sign-off; the repair's first round and one SLVT swap closed setup at every corner (+5.6 ps at SS)
   * - C5
     - Run 07's record blamed the SLVT pin shapes for 21 open nets, which
       are identical to LVT's.
     - minor
     - The incremental global route deleted the swapped cells' wires. Plain
       master swaps keep them, and the record is corrected.
     - sign-off ``lvs`` and ``parasitics`` on the trial layout
     - passed
   * - C6
     - The README named a threshold-only stage that the flow no longer had.
     - minor
     - The README describes the committed flow, with a run and commit for
       every figure.
     - reading
     - done
   * - C7
     - 76 global-route overflows, all at the south edge beside the AXI4 read
       data pins and their hold buffers, and one marker beside
       ``cache[0].memory.ram`` after the repair.
     - minor
     - Fewer hold buffers at the south edge (C2): the HB delay cells took
       the AXI4 inputs' hold buffers from 1,615 to 706 at the tree stage.
       The marker was not analysed further.
     - run 11's global route, router, repair and sign-off ``routing`` and ``drc``
     - run 11: 0 overflows; 0 markers after each route and on the final layout, deck clean, since each extraction of the repair now runs in a session that writes no database (run 10 lost the patch wires: 29,408 markers)
   * - C8
     - The die was 165.456 by 205.200 um, 1.240 times taller than wide,
       because the floorplan script snapped the width and height apart.
     - minor
     - The floorplan script fixes the die at 164.160 by 205.200 um (core
       159.840 by 200.880 um), and the floorplan check fails on a die more
       than one row from 1.25.
     - ``make check-floorplan`` and its planted fault
     - runs 10 and 11: die 1.2500 times its width, 54.52% at the floorplan, passed
   * - C9
     - The choice of 64 lanes rested on a misread throughput goal (0.4 rows
       per cycle at 32 lanes, not 0.8).
     - minor
     - Synthesis at 32 lanes measured 52,575 cells against 62,415, all of
       the difference in the accumulator. 64 lanes stays, as planned and
       as the limits' 0.8 rows per cycle holds, with the choice left to
       the architects (Cells in the specification).
     - the flow's synthesis at 32 lanes in run 10
     - open for the architects
   * - C10
     - The stall report gave setup and hold at SS only.
     - minor
     - ``make check-stall`` reports setup and hold at SS and FF, and the
       README gives all four.
     - ``make check-stall`` in runs 10 and 11
     - run 11: setup +137.9 ps at SS and +477.5 ps at FF, hold +37.4 ps at SS and +12.7 ps at FF, at most 5 buffers and inverters
   * - D1
     - The tree was chosen on placement estimates whose skew was 52.0 ps
       where the extracted layout read 80.8 ps, so the candidates' small
       differences are within the estimate's error.
     - serious
     - The tree's figures are taken from sign-off's parasitics after
       routing, and the routed-database repair fixes hold on them.
     - ``make check-clocks`` and sign-off in run 09
     - run 09: skew 118.5 ps on sign-off's parasitics
   * - D2
     - Registers moved one level early launch one buffer early as well, so
       the hold that they gain at the ports is lost on paths with no logic
       after them (pass-through stage 1 to stage 2).
     - serious
     - The move was taken out of the flow.
     - trial on run 05's placement
     - done
   * - D3
     - A memory could take its clock from a gated or moved leaf.
     - minor
     - Memories take only leaves reached from the root through buffers, so
       never a gated one, and no leaf is moved.
     - ``make check-clocks`` (macro insertion) in run 09
     - run 09: memories at 366 to 385 ps against a mean of 352.6 ps at SS
   * - D4
     - Lane gates drive one level and the AXI4 input register's gate
       three, so padding only at the register tree's root leaves the lane
       registers early.
     - minor
     - The tree builder pads the gate tree's shorter branches too (three
       delay buffers on a lane's path in run 05's tree). The padding and
       its cost are in the Clock tree section.
     - ``make check-clocks`` skew in run 09
     - run 09: lane 9's row registers at 264.7 ps, open
   * - D5
     - ``ctl_clk`` is matched at SS only, and the two trees share no path.
     - minor
     - The check compares the means at SS and FF, and the inter-clock
       uncertainty carries the chip's 20 ps. The chain is LVT while the
       tree is SLVT, so the FF difference is reported, not assumed.
     - ``make check-clocks`` at SS and FF in run 09
     - run 09: +6.4 ps at SS, -20.9 ps at FF, passed
   * - D6
     - The clock slew limit was stated at the typical corner only.
     - minor
     - The limit of 60 ps is the specification's and sign-off judges it at
       TT. The tree stage and the repair build to 75 ps at SS.
     - sign-off ``clocks``
     - run 09: 44.5 ps at TT, passed
   * - D7
     - The SLVT share has no stated denominator.
     - minor
     - ``make check-vt`` counts every cell with a signal pin (fill, taps
       and macros aside) on the final netlist.
     - ``make check-vt``
     - run 09: 3.98%, passed
   * - D8
     - The wire values fitted to setup also serve hold repair, where larger
       values hide short paths.
     - minor
     - Hold is repaired again on sign-off's parasitics of the routed
       database with a 10 ps margin.
     - sign-off ``slack`` hold at FF in run 09
     - run 09: one scan input at -6.3 ps at FF, open
   * - D9
     - The drop analysis counts each macro at its Liberty power plus the
       specification's figure (6.84 mW for the register file against
       1.0 mW).
     - minor
     - Sign-off adds the two, so the drop figures are pessimistic for the
       macros. The grid meets 3% with that count.
     - sign-off ``ir``
     - open, noted in the integration notes

Run 09 was read again for the misses that it left, with three items added
to the closure (C8 to C10). The changed parts of the specification
(Outline, and the Clock tree's lift of early flip-flops) were given, with the
requirements alone, to one reader who had no part in them, who reported
items E1 to E13.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The outline's utilization was not derived on its grid.
     - minor
     - The Outline section gives 54.52% and the neighbouring outlines'
       53.36% and 55.72%, and the floorplan check's window of 52% to 57%.
     - ``make check-floorplan``
     - done
   * - E2
     - The height grid was called the row; the row is 0.270 um. The 33,952 um2
       area was said to be the requirements', which give no area.
     - minor
     - The grid is 2.16 um, eight rows and whole M4 tracks. The area is the
       specification's goal in its limits, run 09's die, and the fixed die
       stays under it (33,686 um2).
     - reading
     - done
   * - E3
     - The macro plan is drawn on the first estimate's core of 154.3 by
       192.8 um.
     - minor
     - The placement script adds the extra width to the channels and the
       east strip, as the Placement section says. The drawing was not redone.
     - ``make check-floorplan`` (macro sides, channels, band)
     - open
   * - E4
     - The port-skew rule and its reference were not stated, and a late
       port register is not bounded by the lift.
     - serious
     - The rule (every register on a port path within 5% of the period of
       the mean at every corner) is stated. Late flip-flops are not moved,
       so the late side is measured, not built to a bound.
     - sign-off ``clocks`` in run 10
     - run 10: 24.2 ps at SS, passed
   * - E5
     - No delay was given for a lift buffer, and a flip-flop just over the
       threshold can land late.
     - minor
     - Each round measures the result, so a flip-flop that lands late is
       seen in the figures. Run 10 lifted the earliest from 55.2 to 25.0 ps
       early in four rounds.
     - the tree stage's log in run 10
     - done
   * - E6
     - Flip-flops left on a lightened leaf can become early, and the rounds
       were said to repeat on the new nets only.
     - serious
     - Each round measures every flip-flop again (the text said less than
       the script does), and the text is corrected.
     - the tree stage's log in run 10
     - done
   * - E7
     - The lift works on the placement estimate, whose skew differed from
       the extraction's by more than the margin to the limit.
     - serious
     - Port skew is judged by sign-off on the extracted layout at every
       corner, before and after the repair.
     - sign-off ``clocks`` in run 10
     - run 10: 24.2, 18.9 and 16.2 ps at SS, TT and FF, passed
   * - E8
     - A lifted flip-flop takes hold from paths out of unlifted neighbours.
     - minor
     - Hold repair runs after the lift at both corners with the scan enable
       free, and again on the routed database in two rounds.
     - sign-off ``slack`` in both modes in run 10
     - run 10: hold +2.9 ps at FF in both modes, passed
   * - E9
     - The control clock's match had two numbers (15 ps and 30 ps).
     - minor
     - 15 ps is the tree stage's aim at SS, and 30 ps the plan's limit that
       ``make check-clocks`` applies at SS and FF.
     - ``make check-clocks``
     - run 10: +11.3 ps at SS, -18.5 ps at FF, passed
   * - E10
     - The memories' clock pins against the lifted mean were not given.
     - minor
     - ``make check-clocks`` reports each memory's insertion against the
       mean.
     - ``make check-clocks`` in run 10
     - run 10: memories at 364.8 to 378.3 ps against a mean of 348.6 ps at SS
   * - E11
     - Clock slew was held at TT only, and leaf sizes were not stated.
     - minor
     - The limit is the specification's at TT, and the tree stage and the
       repair build to 75 ps at SS. A leaf holds up to 24 flip-flops. Run 10
       found one flip-flop left on a branch net (136 ps at TT), which the
       repair now moves to a leaf.
     - sign-off ``clocks``
     - run 10: 44.1 ps at TT, passed
   * - E12
     - No insertion or skew aim was set for the lifted tree.
     - minor
     - The closure's aims (300 ps and 50 ps at SS) stand, and run 10's
       figures are given against them.
     - ``make check-clocks`` in run 10
     - run 10: 348.6 ps (open) and 38.6 ps of skew
   * - E13
     - Both sections narrate runs.
     - minor
     - The history stays in the runs' records. The sections keep the run
       that each figure came from.
     - reading
     - open

Clock tree review (release 1.1)
-------------------------------

Release 1.1 plans the gated part of the clock tree before the tree is built
(the gates stage). The changed parts of the specification (Clock tree, Clock
gating, and the integration notes' Scan and timing-model paragraphs) were
given, with the requirements alone, to one reader who had no part in them,
who reported items F1 to F10 with their failing cases. Run 14, the first
clean ``make signoff`` with the gates stage, failed sign-off on two items
that the repair caused (F11 and F12).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The clones multiply the loads of the stall's four AND gates (a lane
       gate's enable now reaches up to three gates), and the Stall path
       section still counted 256 enables.
     - serious
     - The stall stays a single-cycle path, measured on the routed layout at
       SS and FF; the section says that the enables are the gates' and
       their clones'.
     - ``make check-stall`` with sign-off's parasitics
     - run 17: setup +124.0 ps at SS and +463.4 ps at FF, hold +39.8 and +13.9 ps, over 1,707 endpoints with 733 gate enables; passed
   * - F2
     - Matching ``ctl_clk`` on the average of the two corners' gaps could
       leave one corner past the 30 ps limit unnoticed.
     - serious
     - Each corner's gap stays within 30 ps, which ``make check-clocks``
       checks at SS and FF; the average only sets where the chain stops.
     - ``make check-clocks``
     - run 17: +12.8 ps at SS, -15.4 ps at FF; passed
   * - F3
     - With no tree below a gate the gated registers are the latest of
       ``clk``, and late flip-flops are not bounded by the lift, so a port
       register behind a late gate can pass the 5% port-skew limit.
     - serious
     - Port skew is judged by sign-off on the extracted layout at every
       corner, before and after the repair; the margin is reported with the
       run.
     - sign-off ``clocks``
     - run 17: 43.0, 37.1 and 34.2 ps at SS, TT and FF against 47.15 ps, passed; the margin at SS (4.1 ps) is listed in the README
   * - F4
     - A register's bits can fall into groups of different clones, so one
       RTL register is clocked by several gates.
     - minor
     - Every clone has the gate's clock, enable and test enable, so all
       bits of a register open in the same cycles; the Clock gating section
       says so and sign-off's equivalence proves it on the layout's netlist.
     - sign-off ``equiv`` and ``gatesim``
     - run 17: sign-off ``equiv`` (6 of 6) and ``gatesim`` (18 of 18) passed with the 557 clones
   * - F5
     - A gate now drives its registers itself, and no clock slew was given
       for a gate output.
     - minor
     - Gates are sized by load (``ICGx1`` up to 4 registers, ``ICGx2`` up
       to 8); the sign-off limit on clock pin slew covers the gates'
       outputs.
     - sign-off ``clocks``
     - run 17: 37.9 ps at TT against 60 ps, passed
   * - F6
     - The flow changes the netlist after synthesis, which the plan did not
       tie to an equivalence check.
     - serious
     - The Clock gating section names sign-off's equivalence as the check
       of the clones.
     - sign-off ``equiv``
     - run 17: sign-off ``equiv`` (6 of 6) and ``gatesim`` (18 of 18) passed with the 557 clones
   * - F7
     - The integration notes gave no shift-mode timing models and no scan
       port budgets for a chip's scan timing.
     - minor
     - The integration notes say that no shift-mode Liberty is written,
       what a chip's scan timing should use instead, and the shift-mode
       port delay (2,500 ps in the 10 ns period).
     - reading
     - done
   * - F8
     - The text beside the candidate table quoted differences (setup,
       latest register, lift buffers) that did not all follow from the
       table's rows.
     - minor
     - The text gives only differences between rows of the table, each with
       its stage and placement.
     - reading
     - done
   * - F9
     - A comment of the flow and the plan disagreed on how the gates are
       sized and when the lift runs.
     - minor
     - The gates stage's comment and the plan give the same sizing rule
       (``ICGx1`` up to 4 registers, ``ICGx2`` for 5 to 8) and the lift after
       the tree.
     - reading
     - done
   * - F10
     - Limits quoted in the Clock tree section and the integration notes'
       port-margin sentence were out of date (the lowest margins named, 37.2
       and 4.0 ps, were not the table's).
     - minor
     - Limits are named as the specification's, and the lowest margins are
       read from the table of the run that it names.
     - reading
     - done
   * - F11
     - Run 14: the repair's first hold round put an ``HB4`` on
       ``m_axi_rvalid``, ahead of the enables of the AXI4 input register's
       81 gates, and their clock-gating check missed by 42.4 ps at SS
       (27 endpoints).
     - serious
     - Hold buffers of the first round may not cost setup, and a
       single-pin hold buffer needs 40 ps of setup room at SS.
     - sign-off ``slack``
     - run 15: this miss gone, one input path at -3.6 ps left by the reference pin's offset (run 15's record), fixed in the final swap; run 17: setup +25.3 ps at SS, hold +8.3 ps at FF, passed
   * - F12
     - Run 14: the first round's buffers and routing took the scan enable
       pins of 9 of those gates from 284.5 to 330.4 ps at FF, over the
       320 ps limit.
     - serious
     - The repair's rounds run while a pin is over the slew limit on the
       flow's extraction, which read the same 330.4 ps, and put those pins
       behind a buffer before routing again.
     - sign-off ``electrical``
     - runs 15, 17 and 18: no pin over the limit after the first round, so the new round was not exercised; run 17: worst pin 288.6 ps at FF, passed
