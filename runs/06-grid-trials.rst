Run 06: power grid trials against the 3% drop limit
===================================================

Run 05's routed database dropped 7.19% (VDD) and 7.54% (VSS), worst at the
queue register file. Three stronger grids were laid on a copy of that
database with ``pdngen -ripup`` (signal wires left as they were, so the
clashes with them were neither counted nor repaired) and judged by
``signoff run --only power,ir`` alone. Every trial also had M8 and M9 straps
of 2 um centred on the bump lines (1 um in the flow) and the memories' M5
straps at a 1.08 um pitch (5.4 um in the flow).

.. list-table::
   :header-rows: 1

   * - Grid
     - M5 (core)
     - M6 and M7
     - Drop VDD
     - Drop VSS
     - Global route overflow
     - Setup on the global routes (SS)
   * - flow (run 05)
     - 0.12 um at 5.4 um
     - 0.288 um at 10.8 um
     - 7.19%
     - 7.54%
     - 76
     - -46.6 ps
   * - A
     - 0.12 um at 2.7 um
     - 0.576 um at 5.4 um
     - 1.41%
     - 1.58%
     - 1,017
     - -97.9 ps
   * - B
     - 0.12 um at 5.4 um
     - 0.576 um at 5.4 um
     - 1.38%
     - 2.02%
     - 842
     - -100.5 ps
   * - C
     - 0.12 um at 5.4 um
     - 0.288 um at 5.4 um
     - 2.26%
     - 2.97%
     - 411
     - -70.7 ps

Grid A was also run through the flow from the floorplan to the global
route (``make build/ebp/5_1_grt.odb``, 8 threads); placement and the clock
trees came out as in run 05 (the same wire length after detailed
placement), since the grid lies on M5 and above. Grids B and C were laid on
run 05's database after the clock tree and globally routed alone. The lost
routing resources, against run 05's global route:

.. list-table::
   :header-rows: 1

   * - Layer
     - Flow
     - Grid A
     - Grid B
     - Grid C
   * - M3
     - 845,664
     - 807,468
     - 845,664
     - 845,664
   * - M4
     - 725,147
     - 710,955
     - 724,991
     - 724,991
   * - M5
     - 824,799
     - 710,388
     - 749,399
     - 749,591
   * - M6
     - 674,609
     - 555,528
     - 556,113
     - 632,009
   * - M7
     - 677,489
     - 559,845
     - 559,845
     - 634,853

Grids A and B overflow by an order of magnitude more than the flow's grid
and lose about 50 ps of setup on the global routes. Grid C meets the limit
with little to spare on VSS (2.97%, worst at a clock buffer in the south-west
corner, where the bump pattern has no VSS bump below y = 40 um) and still
overflows 411 times and loses 24 ps; its M5 loss (75,000) comes from the
memories' finer straps alone. None went into the flow in this session, since
each needs a whole run. Not yet tried: grid C with the memories' straps at
2.16 um, straps added only where the drop is (the west strip and the
register file), and wider global-route adjustments on the layers that the
grid takes.
