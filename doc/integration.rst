Integration notes
=================

``ebp`` is delivered as a flat hard macro for ASAP7. The chip carries 16
copies. Each copy sits between the dense-feature block on its west side and
the interaction block on its east side, takes its memory traffic from the
south and its register traffic from the north. This chapter lists what the
chip must provide to each copy and what it receives with the macro. The port
behaviour is defined in the Interface chapter.

Placement
---------

The outline is a rectangle whose height is 1.25 times its width, with the
long edges east and west: a die of 164.160 by 205.200 um with a core of
159.840 by 200.880 um, fixed at the RTL freeze. The LEF gives the size.

A copy is placed in R0, or in MX where two copies share a channel on their
north or south edges. MY and the rotations are not allowed, because the
pass-through bus and the neighbors' pin order run from west to east. The
chip places no cells within 2 um of the outline and routes no signals over
the macro. M1 to M7 inside the outline belong to the macro, and M8 and M9
over it carry only its power grid, which the chip's grid joins on M9.

The 16 copies need channels on their north and south edges for the
AXI4-Lite and memory wiring (95 and 568 pins). The west and east edges face
the neighbors and need no channel beyond the halo.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - west
     - ``s_off_``, ``s_idx_``, ``pt_in_``
     - 367
     - M4, M6
   * - east
     - ``pt_out_``, ``m_out_``
     - 773
     - M4, M6
   * - south
     - ``m_axi_``
     - 568
     - M5, M7
   * - north
     - ``s_ctl_``, ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 131
     - M5, M7

``pt_in_data[i]`` and ``pt_out_data[i]`` are at the same height on the west
and east edges, and so are ``pt_in_valid`` and ``pt_out_valid``, so the bus
runs straight through the copy and its neighbors. Along the west and east
edges the pins alternate between M4 and M6, and along the north and south
edges between M5 and M7, each on a track of its layer. The neighbors take
their pin order from ``views/ebp_west.pins`` and ``views/ebp_east.pins``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Requirement
   * - ``clk``
     - 943 ps (1.06 GHz)
     - core clock
   * - ``ctl_clk``
     - 1886 ps (530 MHz)
     - divide-by-two of the core clock source, each rising edge coinciding
       with a rising edge of ``clk``

The skew between the ``clk`` and ``ctl_clk`` pins of a copy must not exceed
20 ps in either direction, at every corner. The macro is timed with this
skew added to the uncertainty of every path between the two clocks (48 ps
for setup and 28 ps for hold), because the two domains exchange
single-cycle paths inside the macro. Both clocks are timed as driven by
``BUFx4_ASAP7_75t_R``. The chip's clock tree must balance the copies'
clock pins to its own registers with the mean insertion delay of each
clock inside the macro, measured by sign-off on run 17's final layout
(release 1.1):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 272.0
     - 215.4
     - 184.9
   * - ``ctl_clk``
     - 284.8
     - 212.3
     - 169.5

The Liberty models carry these delays in their arcs.

Resets
------

``rst_n`` and ``ctl_rst_n`` are synchronous and active low. They are
asserted and released in step with their own clocks and meet the input
budget of 470 ps. Each reset must last at least its minimum length in the
Interface chapter (Clocks and resets). At power-up both resets are applied,
and either may later be applied alone.

Both ends of each AXI interface must be reset together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Must also reset
   * - ``rst_n``
     - the AXI4 read subordinate on ``m_axi_``, the offset and index stream
       sources, the pooled-output sink
   * - ``ctl_rst_n``
     - the AXI4-Lite manager on ``s_ctl_``

The pass-through bus has no reset and keeps running through either reset,
so its neighbors need no reset for it.

Port budgets
------------

Every budget is counted from the mean clock arrival at the macro's
registers, and every minimum delay is 0 ps. The macro is timed with every
input driven by ``BUFx4_ASAP7_75t_R`` and 10 fF on every output. The chip
must leave each port at least the time below and drive and load it no harder.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the macro, in and out (ps)
   * - ``s_off_``, ``s_idx_``
     - ``clk``
     - 380
   * - ``pt_in_``, ``pt_out_``
     - ``clk``
     - 425
   * - ``m_out_``
     - ``clk``
     - 380
   * - ``m_axi_``
     - ``clk``
     - 470
   * - ``s_ctl_``
     - ``ctl_clk``
     - 940 of 1886
   * - ``rst_n``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 470 (2,500 in scan shift)
   * - ``ctl_rst_n``, ``scan_in[15]``, ``scan_out[15]``
     - ``ctl_clk``
     - 470 (2,500 in scan shift)
   * - ``scan_en``
     - ``clk``
     - held at 0 (2,500 in scan shift)

The slack of each port group on run 17's final layout (release 1.1), flat with the
views' parasitics (the flat side of ``make check-model``, whose SPEF equals
sign-off's), in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
   * - ``s_off_`` inputs
     - 194.6
     - 357.8
     - 50.9
     - 10.7
   * - ``s_off_`` outputs
     - 316.1
     - 412.7
     - 178.6
     - 96.8
   * - ``s_idx_`` inputs
     - 186.6
     - 352.9
     - 55.8
     - 17.5
   * - ``s_idx_`` outputs
     - 382.9
     - 452.4
     - 120.2
     - 62.5
   * - ``pt_in_`` inputs
     - 286.8
     - 382.7
     - 39.4
     - 10.6
   * - ``pt_out_`` outputs
     - 172.6
     - 328.7
     - 109.7
     - 55.0
   * - ``m_out_`` inputs
     - 268.8
     - 392.4
     - 64.0
     - 22.8
   * - ``m_out_`` outputs
     - 36.7
     - 210.6
     - 121.3
     - 60.9
   * - ``m_axi_`` inputs
     - 41.6
     - 166.4
     - 42.1
     - 9.8
   * - ``m_axi_`` outputs
     - 238.6
     - 333.8
     - 107.5
     - 54.5
   * - ``s_ctl_`` inputs
     - 581.2
     - 735.8
     - 35.9
     - 10.3
   * - ``s_ctl_`` outputs
     - 748.7
     - 830.2
     - 105.9
     - 51.4
   * - ``resets`` inputs
     - 74.3
     - 233.0
     - 65.8
     - 25.6
   * - ``scan`` inputs
     - 175.4
     - 257.0
     - 32.1
     - 15.7
   * - ``scan`` outputs
     - 95.9
     - 220.8
     - 133.1
     - 65.2

Every group meets its budget at both corners. The lowest margins are the
AXI4 inputs' hold at FF (9.8 ps) and the ``s_ctl_`` inputs' hold at FF
(10.3 ps); the lowest setup margin is the ``m_out_`` outputs' at SS
(36.7 ps).

Sign-off limits the skew of the macro's port registers against the mean
clock arrival to 5% of the period (47.15 ps for ``clk``). On run 17 it is
43.0 ps at SS, 37.1 ps at TT and 34.2 ps at FF (run 12: 27.0, 20.4 and
18.3 ps); the furthest port registers are the AXI4 input register's
(``tracker.response_data``), behind its gates.

In scan shift ``scan_en`` is timed like every other port, from its pin to
the scan enable of every flip-flop and the test enable of every clock gate.
On run 19's final layout with sign-off's parasitics (run 20's ``make
check-scan-enable``), the 10,899 flip-flop enables and 814 gate enables
have at least 5,083.5 ps of setup slack at SS and 19.2 ps of hold slack at
FF (41.3 ps at the gates). The enable is distributed through a chain of
buffers (24 in series to the furthest flip-flop), and it reaches the
furthest flip-flops 2.3 ns after the pin at SS,
so it serves the 10 ns shift and capture of the scan mode and is not fit
for an at-speed capture.

Hand-off views
--------------

``make views`` builds the views from the final layout (``build/ebp/eco``)
into ``build/ebp/views``. The small text views are committed under
``views/``, each with a first line that names its generator, and sign-off's
``rebuilt`` check compares them with the ones just built.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``ebp.gds`` (built)
     - the full layout; the SRAM macros are empty cells named after their
       masters, to be replaced by the memory compiler's layouts
   * - LEF
     - ``views/ebp.lef``
     - outline, signal pins with their layers, obstructions on M1 to M8 over
       the whole outline, and the M9 straps as the ``VDD`` and ``VSS`` pins
   * - Liberty, SS and FF
     - ``views/ebp_slow.lib``, ``views/ebp_fast.lib``
     - port timing of each corner, each written in a session with that corner
       alone and with the port drivers of the SDC, whose delay into each pin,
       as a top that reads the model times it, is taken back out of the
       arcs; see the limits below
   * - Netlist
     - ``ebp.v`` (built)
     - the final netlist with scan
   * - SPEF, SS and FF
     - ``ebp_SS.spef``, ``ebp_FF.spef`` (built)
     - parasitics extracted from the final layout with the kit's rules and
       sign-off's cut resistances
   * - SDC
     - ``views/ebp_func.sdc``, ``views/ebp_shift.sdc``
     - the constraints of each mode at the ports, with the budgets moved from
       the mean register arrival to the clock pins
   * - Pin order
     - ``views/ebp_west.pins``, ``views/ebp_east.pins``
     - every pin of the edge in order from south to north, with its layer,
       its centre height and its track, for the dense-feature and the
       interaction block; ``pt_in_data[i]`` and ``pt_out_data[i]`` share
       height and layer

No shift-mode Liberty is written. The two Liberty views time the functional
mode only, so a top that reads them sees no arcs of ``scan_in``,
``scan_out`` or ``scan_en`` in shift. A chip's scan timing should use the
netlist with the SPEF of each corner, flat, under ``views/ebp_shift.sdc``,
or hold its scan paths to that view's port budgets. In shift every port,
``scan_en`` included, has 2,500 ps of external delay in the 10 ns period,
which the view gives at the clock pins. Neither the view nor the macro's
own sign-off holds ``scan_en`` at a constant in shift, so both time its
paths to the scan and test enables. The macro's shift mode is signed off
flat (sign-off's ``shift`` mode).

``make check-pins`` checks the pin order files against the LEF, and
``make check-model`` times every port group at SS and FF from the Liberty
models in a small top and flat from the netlist with its SPEF, and fails
where the two differ by more than 3 ps.

Scan
----

The macro has full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. ``scan_en`` at 1 selects shift, which runs both clocks at
10 ns. ``scan_en`` must be held at 0 in functional operation, since it is
not timed at speed. It also enables every clock gate of the macro, so every
flip-flop shifts. The layout has more clock gates than the RTL: the flow
splits the registers of a gate that are not compact into groups of up to
eight and gives every further group a copy of the gate with the same enable
and test enable, so a netlist reader finds cells named after the RTL's gate
with ``_split`` and a number.

No chain mixes the two clocks. Chains 0 to 14 hold the ``clk`` flip-flops
(720 or 721 each in run 01) and are timed on ``clk``. Chain 15 holds the ``ctl_clk`` flip-flops (89 in
run 01), and ``scan_in[15]`` and ``scan_out[15]`` are timed on ``ctl_clk``
in both modes, so the chip must drive and sample them with that clock. The
ASAP7 scan flip-flops have only an inverting output, so data shifted through
a chain of odd length leave inverted. The scan chain view states the length and inversion of each chain.
The SRAM macros are not on the chains.

Power
-----

The macro has one supply, ``VDD``, and its ground, ``VSS``, and no other
supply pins. Its pins are the M9 straps of its mesh, 1.5 um wide every 5 um
for each rail, with ``VDD`` centred at x = 10 + 5i um and ``VSS`` 2.5 um to
the right of each, from the die's lower-left corner. M8 under them is a mesh
of the same size, ``VDD`` at y = 20 + 5j um. The LEF gives every strap as a
pin shape.

The chip is expected to feed each copy from 16 um square bump pads every
40 um per rail, ``VDD`` pads centred at (10 + 40i, 20 + 40j) um and ``VSS``
pads at (30 + 40i, 40 + 40j) um in the copy's own coordinates, so that the
nearest pads of the two rails are 28.3 um apart. A chip that places its 16
copies at multiples of 40 um in both directions (for example on a
200 x 240 um grid) gives every copy the same pattern. Each pad must join the
M9 straps of its own rail that run under it. The drop analysis feeds each
such strap at four points along the pad (``tools/bump_sources.py``), 240
points for ``VDD`` and 160 for ``VSS``, and takes the pads as ideal sources.

The static drop inside the macro is held to 3% of the supply on each rail.
The drop in the package, the bumps and the chip's own grid up to the pads
comes on top of it, and since the two add, the chip's share is 3% minus the
macro's own figure below. Sign-off's analysis counts each memory at its
Liberty power plus the specification's figure (3.0 mW for each 256x128 and
64x256 macro, 1.0 mW for the 256x32 and 128x64), which makes the memory
figures pessimistic.

Measured on run 17's final layout at TT with the activity of the sustained
run (``flow/scripts/power_groups.py`` on sign-off's instance table; run 12
in brackets):

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - clock tree and gates
     - 12.85 (17.1)
   * - flip-flops
     - 13.47 (13.5)
   * - hold buffers
     - 0.30 (0.4)
   * - other repair buffers
     - 4.53 (4.5)
   * - other logic
     - 6.16 (6.2)
   * - memories (Liberty)
     - 27.17 (27.2)

Sign-off's total is 84.5 mW (run 12: 88.8 mW), with the specification's
20 mW for the memories on top of their Liberty power. The macro's own drop
on run 17's layout is 1.46% on ``VDD`` (10.2 mV, at the queue register
file) and 1.51% on ``VSS`` (10.6 mV) at 0.70 V, so the chip's grid,
package and bumps may drop 1.54% of the supply on ``VDD`` and 1.49% on
``VSS``, the 3% less the macro's own figure on each rail. Run 10's
5.82% on ``VDD`` came from one row in the 4.4 um gap between the queue
register file and the tag macro, which the grid reached only through a
32 nm piece of M6; that gap now has no row. The drop was
analysed for the pad grid at the offsets given above only; copies in MX
see the pads at other heights over the same uniform mesh.

Known limits and open items
---------------------------

- ``clk``'s skew inside the macro is 68.8 ps at SS and 54.8 ps at FF
  (run 17, ``make check-clocks``): the gated registers see the edge last,
  through the gate tree and their gates. Port registers stay within
  43.0 ps of the mean, which the port budgets count from, 4.1 ps inside
  the 47.15 ps limit.
- The SRAM macros have typical timing views only, so every figure that
  involves them is an estimate, and their layouts are empty cells in the
  GDS.
- The timing models agree with flat timing within 2.57 ps (run 17); their
  arcs are written under the SDC's port drivers, whose delay into each pin
  is taken back out, so a top adds its own driver once.
