Runs
====

One row for each run that reached a stage worth recording. Slack is in
picoseconds at the slow corner (SS, 0.63 V, 100 C) unless the column says
otherwise. A dash means the figure does not exist at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS (FF)
     - Overflow
     - DRC
     - Cells
     - Core area (um2)
     - Record
   * - 01
     - 39734d2 (RTL cfdc8f2)
     - detailed placement
     - +12.6
     - 0
     - not analysed
     - 0 (estimate)
     - -
     - 62,559 + 5,098 taps
     - 32,369
     - 01-first-placement.rst
   * - 02
     - aa161af (RTL cfdc8f2)
     - detailed route, pass 7 of 30
     - -83.8 (global route)
     - -3,573 (global route)
     - +2.2 (global route)
     - 108
     - 25 (router, pass 6)
     - 75,101 + 5,098 taps (after the tree)
     - 32,369
     - 02-first-route.rst
