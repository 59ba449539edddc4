Release 1.0
===========

Release 1.0 of ``ebp`` hands over the views of run 09, a ``make signoff``
from a clean clone of commit 1576c79 with an empty ``build/`` at 8
threads, started at 2026-12-24 22:29 UTC. Three later commits were pulled
into the clone before the stages they touch began: 08ad44a (the tree
stage), 549d9f5 and a5a40d4 (the views) and 2958d09 (sign-off's
release-only faults and the pending list). The release commit adds the
views that run 09 built, the records and the documents, and changes no
input of the flow, so ``make signoff`` on it rebuilds run 09's layout.

Verdict
-------

The design is not signed off. Run 09's sign-off ended in SIGNOFF FAIL:
26 checks passed, and three failed:

- ``slack``: hold at FF, -6.3 ps on one scan input
  (``tracker.response_id[0]``), in both modes; setup passes at every corner
  (+23.4 ps at SS).
- ``clocks``: port register skew at SS, 49.4 ps against 47.15 ps on 15
  registers.
- ``rebuilt``: the committed views were run 05's; the release commit
  replaces them with the ones that run 09 built, and
  ``signoff run --only lock,rebuilt`` on run 09's build then passes 7 of 7.

The release run was therefore not repeated with ``--release``, so the
planted faults of ``tests/faults`` were not run by sign-off; each was run
by hand on run 05's data, passing clean and failing planted.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Where
     - Size (bytes)
   * - GDS
     - ``build/ebp/views/ebp.gds``
     - 121,244,272
   * - Netlist
     - ``build/ebp/views/ebp.v``
     - 22,971,984
   * - SPEF, SS and FF
     - ``build/ebp/views/ebp_SS.spef``, ``ebp_FF.spef``
     - 131,954,804 each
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
views are the ones that run 09 built.

Open items
----------

Every open item stands in ``tb/pending`` with its figure, and the README
gives its cause. They are the hold miss and the port skew above, the clock
tree's insertion (352.6 ps) and skew (118.5 ps) against the closure's aims
of 300 ps and 50 ps, the 156 global-route overflows at the south edge, and
the timing models' difference of up to 7.4 ps from flat timing against the
model check's 3 ps.
