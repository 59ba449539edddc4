Run 12: clean rebuild and release 1.0.1
=======================================

Run 12 is ``make signoff EBP_RECORD=--record`` on a clean clone of commit
29f85c9 (a clone of its own, with an empty ``build/``) at 8 threads, started at 2026-12-25 18:35 UTC. No commit
was pulled into the clone while it ran. A second clean clone of the same
commit (run 12b) ran ``make signoff`` beside it at the
same thread count, at the lowest scheduling priority (``nice -n 19``), to
show whether two runs of one commit agree. They did: every stage's
fingerprint, the final database's hash included, is the same in both
(``runs/12-fingerprints.txt``).

Earlier starts
--------------

Five clean starts of earlier commits of this work were stopped, each
before the repair, and left their stage fingerprints:

.. list-table::
   :header-rows: 1

   * - Commit
     - Clones
     - Reached
     - Why it stopped
   * - bcc6094
     - one
     - detailed route
     - stopped by hand: placement's settings still followed the make goal
   * - c1e127c
     - two, side by side
     - global route
     - stopped by hand: the repair's error handling could not name a pin
       (OpenROAD's Tcl error holds only the message's number)
   * - ffa8da5
     - two, side by side
     - detailed route
     - the stage fingerprint failed after the routed database was written
       (``dbWire::getLength`` reaches Tcl only as a pointer); fixed in
       29f85c9

Their fingerprints agree with run 12's at every stage that they reached,
but for the database hash of c1e127c's first clone at the tree stage and
the global route (see Stage fingerprints).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 18:37
     - 62,415 cells with the 8 macros (Yosys's count); the netlist, with
       the checkout's path taken out, is the same in both clones
   * - floorplan to placement
     - 18:48
     - die 164.160 x 205.200 um, 54.52% at the floorplan; 253 buffers of
       electrical repair at placement (both corners loaded)
   * - tree and its repair
     - 18:55
     - 9 lift buffers in two rounds (63 and 1 flip-flops), 3,120 hold
       buffers; mean insertion 338.1 ps at SS on the placement estimate,
       313.1 to 365.6 ps
   * - global route
     - 18:56
     - 0 overflows; setup -35.4 ps at SS, hold -3.8 ps at FF on the
       calibrated estimate
   * - detailed route, fill and GDS
     - 19:19
     - 0 markers
   * - sign-off of the routed database
     - 19:33
     - setup -36.8 ps at SS (3 endpoints); hold -11.4 ps at FF (52
       endpoints) and -10.4 ps at SS (3 endpoints, ``accumulate.lane[9].unit.row[4]``)
   * - repair, first round
     - 19:58
     - on sign-off's parasitics: 12 cells resized (11 to SLVT), 3 hold
       buffers ahead of single pins; +15.3 ps setup at SS and +5.9 ps hold
       at FF on the estimate; legalization mirrored 25,538 cells back; every
       signal pin had an access point before routing (one analysis);
       1,307 cells added, resized or moved, 1,437 nets routed again (2,490
       nets without wires before routing); 0 markers after 7 iterations
   * - repair, extraction, SLVT swap and fill
     - 20:02
     - the flow's extraction of round 1: setup -3.9 ps at SS, hold +7.4 ps
       at FF, so no hold endpoint under 6 ps and no second round; one SLVT
       swap (``OR3x1`` on ``tracker.slot_readers[17][7]``, -3.9 to +8.6 ps)
   * - views
     - 20:06
     - all views built, pin order checked against the LEF
   * - sign-off
     - 20:33
     - run 12's own sign-off run was killed by the kernel's out-of-memory
       killer at 20:27, while three sign-off runs and a compiler ran at once
       on this machine (see Sign-off); run 12b's ended in SIGNOFF FAIL
       with 29 checks passed and only ``rebuilt`` failed; sign-off of run
       12's final layout at bd21e8d, which holds run 12's views, ended in
       **SIGNOFF PASS**, 29 checks passed, and recorded
       ``runs/signoff.csv``
   * - project checks
     - 20:31
     - all pass on run 12's final layout: floorplan and scan (54.52%, 16
       chains), scan shift through 16 chains, four-state reset, SLVT share
       3.83%, stall at SS and FF, clocks at SS and FF, utilization 61.1%,
       the model check (worst 2.56 ps at SS, 2.07 ps at FF) and the pin
       order

Where earlier runs parted
-------------------------

A release check of b428f43 (the commit after release 1.0), a clean clone at
8 threads, did not rebuild run 11: it synthesized the same cells and ended
the tree stage with the same figures, but read -37.3 ps of setup at the
global route against run 11's -35.4 ps, and its repair's detailed route
stopped in its second iteration with ``[ERROR DRT-1231] Pin
accumulate.lane\[39\].unit.holding\[0\]$_DFF_P_/SI does not have access
point``. That build is not on this machine, so the pin's neighbourhood
could not be read. Three causes of parting were found on run 11's own
databases, which are on this machine.

1. **The checkout's path in net names.** Yosys names some nets after the
   source file's absolute path (``compress$func$CHECKOUT/rtl/
   ebp_address.v:40$15029.$result``, where CHECKOUT stood for the clone's path, 806 lines of run 11's netlist). Run
   10's and run 11's netlists differ only there. The stages read names:
   run 11's detailed placement stage, run on run 11's scan-stitched
   database and on the same database built from a netlist without the
   path, gave different placements (8 threads, the slow corner alone; each
   repeated itself exactly). The flow now takes the checkout's path out of
   the netlist (``flow/flow.mk``), so clones at any path read one netlist.
2. **Settings that followed the make goal.** The tree stages set
   ``EBP_CORNERS`` for their own targets, and the global route set its GUI
   session; make passes a target's settings on to every prerequisite built
   for it. Under ``make signoff`` every stage therefore ran with both
   corners (and in the GUI session); under ``make place``, which CI runs,
   placement ran with the slow corner alone. On run 11's scan-stitched
   database the two gave 253 and 230 buffers of electrical repair. Every
   stage now loads both corners, and the GUI session is private to the
   global route. The GUI session itself changed nothing: the detailed
   placement stage gave the same placement with it and without it.
3. **OpenROAD's detailed placement at a fixed thread count.** Run on run
   11's own scan-stitched database with run 11's settings (both corners,
   8 threads), the detailed placement stage gave one placement four times
   (with and without the GUI session, from the working checkout and from a
   clone of d8dfce9 at run 11's checkout path; name-free placement hash
   ``3489af0a051b3191``). Run 11's own database differs from it in two
   flip-flops' orientation only (``accumulate.lane[17].unit.staged[3]``
   and ``tracker.entry_address[30][17]``, MY in run 11, R0 in the four
   runs); every cell's location is the same. The stage's last step that
   sets orientation is ``optimize_mirroring``. Run 11 ran on this machine
   (uptime shows one boot since before it), beside other work; the four
   runs did too. Which step and what condition gave run 11 its two
   orientations was not found. The flow cannot pin this: the repair must
   reach the verdict on whatever placement the stage gives, which is why
   the repair runs its hold rounds to a slack, not a count, and now checks
   pin access before it routes.

After a fingerprint of the netlist and of every stage's database was added
(``NAME.fingerprint`` beside each database; ``tools/compare_fingerprints.sh``
compares two build folders), a clone of bcc6094 (path taken out, the
goal's settings still inherited) matched run 11's name-free placement
through the scan stitch and parted at detailed placement in one
flip-flop's orientation (``lookup.front_index[24]``, R180 in run 11, MX
there).

The repair's route and pin access
---------------------------------

The release check's repair stopped in its detailed route's second
iteration on ``accumulate.lane[39].unit.holding[0]``'s scan input
(DRT-1231, "does not have access point"), a pin whose net the repair had
not asked to route. Its database is not on this machine, so which
neighbour took the pin's access (a cell that the legalizer moved, a buffer
inserted at its load's location, or a cell mirrored back) was not found.
What was found on run 11's final layout (``make probe-pin-access``,
``checks/pin_access_probe.tcl``):

- the router's pin access analysis (``pin_access``) gives every one of
  its 247,797 signal pins a preferred access point as written;
- a second copy of that flip-flop placed on it, a mirrored copy placed on
  it, and the flip-flop moved half a row off its row took none of its
  access points away: the analysis works on each kind of cell in its
  orientation and offset to the tracks, not on its neighbours;
- a cell whose only pin no via or wire can reach stops the analysis itself
  with DRT-0073, which names the pin only in the log.

The repair (``flow/scripts/eco_hold.tcl``) now runs that analysis after
its legalization and before it routes. A pin without a preferred access
point, or the pin that DRT-0073 names, is reported with its cell's row
neighbours (changed or not by the repair, master, orientation, gap); that
cell gets one site more than the placement stages' padding on each side
and is legalized again, and after three placements the stage stops before
routing. Should the detailed route still stop on DRT-1231, the named
cell's and its row neighbours' nets are routed globally and in detail
again and the route runs once more; a second stop ends the stage. Both
read the pin from the router's log, since OpenROAD's Tcl error holds only
the message's number. Run 12 needed neither: its one analysis found every signal pin reachable,
and its route ended with 0 markers.

Padding every cell during the repair's legalization, as the placement
stages do, was tried and left out: on run 11's final layout, 24 buffers
ahead of scan inputs moved 3,457 cells with it (28 without it), and the
incremental global route of the 5,725 nets that it opened had not ended
after 30 minutes.

Sign-off
--------

- **Run 12's own sign-off run** (``make signoff``'s last stage, from
  20:07) was killed by the kernel's out-of-memory killer at about 20:12,
  while it, run 12b's sign-off run, the sign-off run below and a C++
  compile of sign-off's simulator ran at once in 47 GB. That load was
  this run's own scheduling, not the flow's. ``make`` went on to the
  project's checks, which all passed (20:17).
- **Run 12b's** ``make signoff`` ran to its end: **SIGNOFF FAIL**, 29
  checks passed and only ``rebuilt`` failed. The commit's committed views
  were release 1.0's (run 11's layout), so its Liberty and SDC views
  differed from the ones that the run built (2,498 and 2,616 Liberty
  entries). A commit cannot hold the views of a layout that has not been
  built yet, so a clean run of the commit that first builds a layout fails
  ``rebuilt`` by construction. Its project checks all passed.
- **Sign-off of run 12's final layout at bd21e8d** (that commit adds only
  run 12's seven text views; ``signoff run signoff/ebp.toml -D
  layout=build/ebp/eco --record``, 20:07 to 20:27): **SIGNOFF PASS**, 29
  checks passed (``rebuilt`` 7 of 7), and ``runs/signoff.csv`` renewed
  (2e2da00).
- **The release run** at 2e2da00: **SIGNOFF PASS**, 31 checks passed (20:33 to 20:53): ``faults`` caught 10 of 10 planted faults and ``record`` found 19 of 19 figures within 2% of ``runs/signoff.csv``; ``frozen``, ``antenna`` and ``levels`` not applicable.

Run 12b's built views against the committed ones (``signoff run --only
lock,rebuilt`` on run 12b's build at bd21e8d): 6 of 7 passed. The slow
Liberty view listed ``rst_n``'s four constraint arcs against ``clk`` and
``ctl_clk`` in the other order (the same 12 values), and the check
compares entries in order. Every other view was byte-equal, the SPEF
differed only in its date line and the GDS only in its header's time.
e7e5b35, after the release commit, puts each pin's timing groups in a
fixed order (``flow/scripts/lib_order.py``), which makes the two runs'
Liberty views byte-equal, and orders the committed views so (same
entries).

An accident during the release run: ``make units-picture`` in a new clone
whose ``build/`` pointed at run 12's build found every stage older than
its sources (the clone's files carried the clone's time) and rebuilt
synthesis to the scan swap in run 12's build folder from 20:35 until it
was stopped at 20:38, during global placement. Each rewritten file has the
fingerprint that it had before (and that run 12b's has, database hashes
included); the repair's, the views' and the final files were not
touched. The release run was reading that folder at the time (see the
release run's result above).

Sign-off figures
----------------

From the sign-off run at bd21e8d on run 12's final layout; run 11's in
brackets.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, ``func``, register endpoints
     - SS +6.6 ps (+5.6), TT +157.6 ps (+161.3), FF +191.3 ps (+206.4)
   * - setup, ``func``, outputs
     - SS +49.5 ps (+39.4), TT +160.7 ps (+152.5), FF +222.0 ps (+213.8)
   * - hold, ``func`` and ``shift``
     - SS +10.8 ps (+11.4), TT +13.9 ps (+12.9), FF +7.4 ps (+4.9)
   * - setup, ``shift``
     - SS +7.05 ns (+7.08)
   * - port skew
     - 27.0 ps at SS, 20.4 ps at TT, 18.3 ps at FF (27.4, 20.7, 21.9;
       limit 47.15 ps)
   * - clock slew at registers
     - 34.0 ps at TT (35.1; limit 60 ps)
   * - router markers, DRC deck, LVS
     - 0, 0, clean (0 GDS wires missing, 0 opens)
   * - static drop
     - ``VDD`` 1.47% (10.3 mV at the queue register file), ``VSS`` 1.85%
       (12.9 mV), as in run 11
   * - power at TT
     - 88.76 mW with the specification's 20 mW for the memories (88.75)
   * - cells
     - 62,407 synthesized, 70,123 final standard cells (70,141): SLVT
       2,687 (3.83%), RVT 257 clock gates; 61.1% of the core
   * - wire length
     - 581,707 um (581,305)

``make check-clocks``: ``clk`` mean insertion 340.6 ps at SS, 315.9 to
393.7 ps (skew 77.8 ps), and 226.9 ps at FF (skew 34.8 ps); ``ctl_clk``
5.9 ps below ``clk`` at SS and 28.3 ps below at FF (limit 30 ps). The
stall check: setup +141.1 ps at SS and +478.9 ps at FF, hold +38.1 ps at
SS and +13.1 ps at FF, at most 5 buffers and inverters on a worst path.
Hold buffers on the final layout (``make hold-report`` with the views'
parasitics): 3,631, of which 1,439 on scan inputs, 823 on macro inputs,
731 on the AXI4 inputs, 257 on the pass-through inputs, 132 on the other
inputs, 39 between flip-flops and 210 on ``scan_en`` and shared nets.
Power by group (``flow/scripts/power_groups.py``): clock tree and gates
17.1 mW, flip-flops 13.5, hold buffers 0.35, other repair buffers 4.5,
other logic 6.2, memories (Liberty) 27.2; 68.8 mW, and 88.8 mW with the
specification's 20 mW.

Stage fingerprints
------------------

``runs/12-fingerprints.txt`` holds every stage's fingerprint line of run
12, of run 12b and of run 13, copied from their build folders. ``tools/compare_fingerprints.sh``
on the two folders reports every stage the same, from the netlist to the
final database (17 stages, database hashes included).

Against the stopped starts (their fingerprint lines printed the wire
length field in an older form, so only the other fields are compared):
ffa8da5's two clones, c1e127c's second clone and run 12 agree on every
field through the global route, database hashes included. c1e127c's first
clone agrees on every
field but the database hash of the tree stage and the global route, whose
placement, names and slacks are the same: the tree's repair wrote a
database of the same content in other bytes once in the six runs of these
commits that reached it. Against run 11, whose
databases have no fingerprint of their own (``flow/scripts/fingerprint_db.tcl``
wrote theirs, without timing), the name-free placement is the same through
the scan stitch and parts at detailed placement.

Run 12 against run 11:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 12
     - Run 11
   * - synthesis
     - 62,415 cells (Yosys), netlist without the checkout's path
     - 62,415 cells, path in the names of 4 net buses (806 lines)
   * - placement
     - 253 electrical buffers; name-free placement ``c06ca753`` after the tree
     - 253; ``20c270aa`` after the tree
   * - tree
     - mean 338.1 ps at SS on the estimate, 9 lift and 3,120 hold buffers
     - the same
   * - global route
     - setup -35.4 ps at SS, hold -3.8 ps at FF
     - the same
   * - sign-off of the routed database
     - setup -36.8 ps (3 endpoints), hold -11.4 ps at FF (52)
     - -38.1 ps (3), -11.4 ps (57)
   * - repair
     - 3 buffers ahead of single pins, 1,307 cells changed, 1,437 nets
       routed again; one SLVT swap
     - 3, 1,365, 1,503; one SLVT swap
   * - sign-off
     - setup +6.6 ps at SS, hold +7.4 ps at FF
     - +5.6 ps, +4.9 ps

Run 13
------

Run 13 is ``make signoff`` on a clean clone of e7e5b35 (a clone of its own,
empty ``build/``, 8 threads), started at 20:34 UTC with nothing pulled in,
beside the sign-off and release runs above and a CI run. e7e5b35's
committed views are run 12's, with the Liberty timing groups ordered.

- Every stage's fingerprint equals run 12's, from the netlist to the final
  database (17 stages, database hashes included).
- Its views are byte-equal to the committed ones; ``rebuilt`` passed 7 of 7.
- ``make signoff`` ended in **SIGNOFF PASS** at 22:16 with 30 checks passed
  (``record`` 19 of 19 within 2% of run 12's record; ``frozen``,
  ``antenna``, ``levels`` and ``faults`` not applicable), and the project's
  checks all passed at 22:22. Its sign-off figures equal run 12's.
- Stage times: synthesis 20:36, placement 20:49, tree 20:56, global route
  20:57, detailed route and GDS 21:18, sign-off of the routed database
  21:31, repair 21:57, views 22:00; 1 hour 48 minutes in all.
- The release run on its layout at e7e5b35 (``signoff run --release``, from
  22:26): **SIGNOFF PASS** at 22:44, 31 checks passed: faults caught 10 of 10 planted faults and record found 19 of 19 figures within 2% of runs/signoff.csv; frozen, antenna and levels not applicable.

Not checked
-----------

The release check's database, and so the neighbourhood of the pin on
which its repair stopped, was not on this machine. Which step of the
detailed placement stage gave run 11 its two orientations was not found.
The pictures are drawn from run 12's layout; run 13's, whose fingerprint is
the same, was not drawn.
