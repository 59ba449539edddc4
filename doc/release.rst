Release 1.0
===========

Release 1.0 of ``ebp`` hands over the views of run 10, a ``make signoff``
from a clean clone of commit ce21bbb with an empty ``build/`` at 8
threads, started at 2026-12-25 02:40 UTC, into which the later flow
commits were pulled before the stages they touch began (see
``runs/10-release.rst``). Every stage's inputs equal those of a clean run
of 34acfc5. The release commit adds the views that run 10 built (3310a6f),
the records and the documents, and changes no input of the flow.

Verdict
-------

The design is not signed off. Run 10's sign-off ended in SIGNOFF FAIL:
25 checks passed, among them ``slack`` (setup and hold at every corner in
both modes, setup +7.5 ps at SS, hold +2.9 ps at FF), ``clocks`` (port
skew 24.2 ps at SS, clock slew 44.1 ps at TT), ``rebuilt`` (7 of 7 views)
and ``goals``. Three failed and one is open:

- ``routing``: 29,408 markers and ``drc``: 17,201 markers, because the
  repair's extraction dropped the router's patch wires from the database
  that it wrote;
- ``lvs`` (open in the pending list): 11 M2 wire ends that the GDS stream
  joined away;
- ``ir``: 5.82% on ``VDD`` on one row piece in the west strip, against 3%.

The release run was not repeated with ``--release``, so the planted faults
of ``tests/faults`` were not run by sign-off.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Where
     - Size (bytes)
   * - GDS
     - ``build/ebp/views/ebp.gds``
     - 106,276,908
   * - Netlist
     - ``build/ebp/views/ebp.v``
     - 22,553,267
   * - SPEF, SS and FF
     - ``build/ebp/views/ebp_SS.spef``, ``ebp_FF.spef``
     - 120,628,100 each
   * - LEF
     - ``views/ebp.lef``
     - committed
   * - Liberty, SS and FF
     - ``views/ebp_slow.lib``, ``views/ebp_fast.lib``
     - committed
   * - SDC, ``func`` and ``shift``
     - ``views/ebp_func.sdc``, ``views/ebp_shift.sdc``
     - committed
   * - Pin order, west and east
     - ``views/ebp_west.pins``, ``views/ebp_east.pins``
     - committed

The built views come from ``make views`` on ``build/ebp/eco/6_final.odb``,
which ``make signoff`` runs, and are not committed. The committed text
views are the ones that run 10 built. The GDS carries the layout whose
patch wires are missing, so it is not fit to tape out.

Open items
----------

Every open item stands in ``tb/pending`` with its figure, and the README
gives its cause: the missing patch wires (routing and DRC), the 11 GDS wire
ends, the drop on ``VDD``, and the clock tree's insertion (348.6 ps)
against the closure's aim of 300 ps.
