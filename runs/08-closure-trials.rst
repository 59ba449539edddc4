Run 08: closure trials on run 05's databases
=============================================

Run 05 ended in SIGNOFF FAIL on setup (-3.8 ps at SS), hold (-4.1 ps at FF
on six scan inputs), static drop (7.19% and 7.54%) and one router marker.
The trials below took run 05's databases (``3_place``, ``4_cts``,
``5_1_grt``, the routed ``6_final`` and the repaired ``eco/6_final``) and
sign-off's parasitics of them, changed one stage at a time, and judged the
change at the stage it touches. Every change that held went into commits
55bb08d to 1576c79, which run 09 builds from a clean checkout.

Clock tree
----------

Run 05's tree had 402.4 ps of mean insertion at SS and 80.8 ps of skew on
sign-off's parasitics. Its clock paths show where the time goes: the port's
``BUFx4`` driver took 59 ps on the wire to the roots near the die's centre,
the register tree had seven H-tree levels of ``BUFx12`` at 30 to 39 ps each,
and both trees carried three delay buffers. The gate tree's delay buffers
balance its branches to the deepest one, the AXI4 input register's gate
with 518 registers along the south edge and three levels below it, and the
register tree's balance it against the gate tree. Each trial rebuilt the tree
on run 05's placement (``clock_tree_synthesis`` alone, the flow's estimate,
SS):

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean (ps)
     - Skew (ps)
     - Kept
   * - stock, LVT (run 05's settings)
     - 418.6
     - 52.0
     -
   * - leaves of 30 within 60 um
     - 430.7
     - 64.2
     - no
   * - ``BUFx8`` to ``BUFx24`` LVT, root ``BUFx24``
     - 430.8
     - 69.5
     - no
   * - no level balancing
     - 418.6
     - 52.0
     - no effect
   * - SLVT buffers
     - 364.6
     - 45.2
     - yes
   * - SLVT, ``-delay_buffer_derate`` 0 or 0.5
     - 364.6
     - 45.2
     - no effect
   * - SLVT, ``BUFx16f`` buffers
     - 345.4
     - 58.1
     - no
   * - SLVT and a ``BUFx16f`` at the pin
     - 343.6
     - 56.3
     - yes
   * - ``-no_insertion_delay``
     - 361.4
     - 192.1
     - no
   * - root buffer placed at the pin before the tree
     - 502.9
     - 99.0
     - no

A trial that built the AXI4 input register's gate tree first and hung the
gate higher on the register tree crashed the tree builder in its dummy-load
step (signal 11 in ``TritonCTS::placeDummyCell``), and a second
``clock_tree_synthesis`` in one session stops with CTS-0065, so the deep
branch still sets the gate tree's latency. Hanging each memory on a buffer
from a tree net picked by its arrival, up to 80 um away, loaded upper
tree nets and raised the skew to 172 ps, so the memories take the net above
their nearest leaf instead. With that, and the input-port leaves moved up,
the tree measured 340.3 ps of mean insertion and flip-flops from 299.0 ps
(the input registers, early by design) to 382.6 ps at SS on the flow's
estimate.

Estimates
---------

The 50 worst setup endpoints of run 05 (``6_final`` on sign-off's SS
parasitics) were timed on the same netlist with the flow's estimates:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Slack minus sign-off's (ps)
     - Arrival minus sign-off's (ps)
     - Capture clock minus sign-off's (ps)
   * - placement (``4_cts``), platform wire values
     - +82.2
     - -68.6
     - +11.8
   * - placement, wire R x1.6, C x1.3
     - -31.9
     - +54.4
     - +12.5
   * - global route (``5_1_grt``), platform layer values
     - +25.1
     - -4.4
     - +20.5
   * - global route, layer R x1.3, C x1.15
     - -54.3
     - +102.9
     - +47.8

Interpolated to zero on average, the flow's wire values become R x1.43 and
C x1.22 and its layer values R x1.10 and C x1.05 (``flow/scripts/open.tcl``).
The spread on single paths stays at about +-30 ps. The flow's own extraction
after routing read +94.7 ps where sign-off read -92.2 ps in run 02. It now
sets sign-off's cut resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5,
8.2 on V6 and V7, 6.3 on V8) before extracting and reads the result into
each corner on its own.

The worst path of run 05, ``lookup.result_match[9]`` to
``tracker.slot_readers[13][5]`` (-3.8 ps), read cell by cell on sign-off's
parasitics: the launching ``SDFHx1`` takes 108.5 ps into 9.0 fF with a
122 ps edge, the one-hot merge's ``OR4x1`` pair 134 ps, the slot decode's two
``AND2x2`` cells 170 ps into 18 and 28 fF with edges of 91 and 137 ps, a
``NAND2x1`` 84 ps, and the count update's eight small cells 250 ps. The
launch clock is 47 ps later than the capture clock. The slow edges on the
decode's fan-out are sizing that the placement estimate did not ask for, so
the calibrated estimate and not the RTL is the fix.

Hold buffers by kind
--------------------

``make hold-report`` follows every hold buffer forward through buffers (and
up to four gates) to the endpoints that it serves:

.. list-table::
   :header-rows: 1

   * - Kind
     - Buffers (endpoints), ``4_cts``
     - Buffers (endpoints), ``eco/6_final``
     - Skew on the worst 20 at FF, mean (ps)
   * - scan inputs
     - 2,222 (1,756)
     - 2,332 (1,785)
     - 36.8
   * - macro inputs
     - 2,960 (635)
     - 2,961 (636)
     - 47.1
   * - input ports, ``m_axi_``
     - 1,907 (518)
     - 1,961 (518)
     - 25.1
   * - input ports, ``pt_in_`` first stage
     - 1,144 (257)
     - 1,144 (257)
     - 29.3
   * - input ports, ``s_ctl_``
     - 111 (49)
     - 111 (49)
     - 28.8
   * - input ports, others
     - 488 (281)
     - 486 (280)
     - 34.7
   * - flip-flop to flip-flop
     - 57 (182)
     - 103 (192)
     - 44.1
   * - ``scan_en``, gate pins, shared
     - 488
     - 505
     -
   * - total
     - 9,377
     - 9,603
     -

Input ports take 3,650 buffers because their minimum delay is 0 at the mean
arrival while their first registers sit on leaves 25 to 45 ps later, and the
macros 2,960 because their clock pins hung at the end of register leaves and
need about 31 ps of hold of their own. Both now get their clock earlier (the
Clocking section of the specification). A trial that reordered each chain
after the tree so that neighbours share a leaf (a trial script, not kept)
saved 662 buffers, all on scan inputs, but
lengthened the scan wiring by 47% and left one scan input at -0.15 ps at
FF, so the chains keep the placement's order. The routed database's hold
miss at FF had 67.8 ps of skew.

Power grid
----------

Power by group at TT in run 05 (sign-off's instance table, the sustained
workload, ``flow/scripts/power_groups.py``):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - clock tree and gates
     - 2,969
     - 14.1
   * - flip-flops
     - 10,899
     - 13.6
   * - hold buffers
     - 9,603
     - 1.7
   * - other repair buffers
     - 5,156
     - 3.9
   * - other logic
     - 46,308
     - 6.4
   * - macros (Liberty)
     - 8
     - 27.2

Sign-off adds the specification's 20 mW for the macros on top of their
Liberty power, so the drop analysis counts 47.2 mW in the macros and 86.8 mW
in all, and 6.84 mW in the queue register file against the specification's
1.0 mW. The drop at the register file was broken down with
``flow/scripts/ir_breakdown.tcl``, which reproduces sign-off's 50.33 mV and
52.75 mV, by making one group of layers nearly ideal at a time:

.. list-table::
   :header-rows: 1

   * - Made ideal
     - VDD (mV)
     - VSS (mV)
   * - nothing
     - 50.33
     - 52.75
   * - the source points, or a 16 um pad in their place
     - 50.30
     - 52.72
   * - M8
     - 42.27
     - 33.86
   * - V7 and V8
     - 48.67
     - 51.07
   * - M5 to M7 with V5 and V6
     - 4.76
     - 6.18
   * - M5 and V5
     - 29.88
     - 32.31
   * - the macro pins and V4
     - 42.39
     - 44.44
   * - the rails, M3, V1 to V3
     - 48.67
     - 48.38

Grids laid with ``pdngen -ripup`` on run 05's repaired layout, judged by
``signoff run --only lock,power,ir``:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - run 05 (M8 and M9 1 um every 40 um)
     - 7.19%
     - 7.54%
   * - M8 2 um at the bump rows, M9 15.6 um
     - 5.97%
     - 5.30%
   * - M8 and M9 1.5 um every 5 um per rail, pad sources
     - 3.40% (at the register file)
     - 2.17%
   * - the same and the register file's M5 every 1.08 um
     - 1.46%
     - 1.61%
   * - M8 2 um every 8 um, M9 15.6 um, the register file's M5 every 2.7 um
     - 1.66%
     - 2.03%

The last grid's 15.6 um M9 is beyond the deck's 2 um maximum (M9.W.5), so
the 1.5 um mesh with the register file's dense M5 went into the flow. No
grid change adds M6 or M7 straps. The new straps' cost in routing is judged
by run 09's global route, not here: ``pdngen -ripup`` on a routed database
leaves the signal wires in place.

Threshold swaps
---------------

Run 07's open nets had another cause than the one recorded then; its record
now gives the evidence. A plain swap of the masters on run 05's repaired
layout, with the global router's incremental mode closed, moved setup at SS
from -3.8 ps to +7.5 ps with every wire kept (sign-off's lvs and parasitics
passed on it), and the repair stage now ends its timing work with such
swaps.

Not checked
-----------

The trials judged single stages. The clock tree with all its changes, the
calibrated repair and the new grid were first routed together in run 09.
The detailed-route marker of run 05 was not analysed further. The DRC deck
was not run on any trial grid.
