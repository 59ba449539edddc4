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
long edges east and west. The first estimate is a core of 154.3 by 192.8 um.
The outline is fixed at RTL freeze, and the LEF gives the final size.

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
runs straight through the copy and its neighbors. The flow writes the full
pin order with the hand-off views, and the neighbors take their pin order
from it.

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
``BUFx4_ASAP7_75t_R``. The insertion delay of each clock inside the macro is
given in the Liberty models, and the chip's clock tree must balance the
copies' clock pins to its own registers with it.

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
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - ``clk``
     - 470 (2,500 in scan shift)
   * - ``ctl_rst_n``
     - ``ctl_clk``
     - 470 (2,500 in scan shift)

The macro's registers on port paths lie within 30 ps of the mean clock
arrival. The measured port skew and slack are added with the run that
closed the macro.

Hand-off views
--------------

The hand-off views are built by the Makefile from the routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - LEF
     - outline, signal pins, ``VDD`` and ``VSS`` pins on M9, obstructions on
       M1 to M7 over the whole outline
   * - GDS
     - full layout
   * - Liberty, SS
     - setup timing at SS, 0.63 V, 100 C, with the clock insertion delays
   * - Liberty, FF
     - hold timing at FF
   * - Netlist and SPEF
     - final netlist with scan, and parasitics extracted from the routed
       layout
   * - SDC
     - one file for ``func`` and one for ``shift``
   * - Pin order
     - order of the pins on each edge, for both neighbors
   * - Scan chains
     - the flip-flops of each chain in shift order, with its length and its
       inversion

Scan
----

The macro has full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. ``scan_en`` at 1 selects shift, which runs both clocks at
10 ns. ``scan_en`` must be held at 0 in functional operation, since it is
not timed at speed. It also enables every clock gate of the macro, so every
flip-flop shifts.

No chain mixes the two clocks. The ASAP7 scan flip-flops have only an
inverting output, so data shifted through a chain of odd length leave
inverted. The scan chain view states the length and inversion of each chain.
The SRAM macros are not on the chains.

Power
-----

The macro has one supply, ``VDD``, and its ground, ``VSS``, and no other
supply pins. Its pins are the M9 straps, 1.0 um wide, with ``VDD`` at
x = 10 + 40i um and ``VSS`` at x = 30 + 40i um from the die's lower-left
corner. M8 straps lie under them at y = 20 + 40j um (``VDD``) and
y = 40 + 40j um (``VSS``).

The static drop within the macro is held to 3% of the supply on each rail,
fed from bumps on a staggered 40 um pitch over the M9 straps. ``VDD`` bumps
are assumed at (10 + 40i, 20 + 40j) um and ``VSS`` bumps at
(30 + 40i, 40 + 40j) um, at every such point inside the core. The chip must
feed each copy at these points or more densely. The drop in the package, the
bumps and the chip's own grid up to these points is not part of the macro's
3% and belongs to the chip's budget. The analysis counts 20 mW for the eight
SRAM macros of each copy, and the macro's measured power is added with the
run that produced it.
