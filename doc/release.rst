Release 1.0
===========

Release 1.0 of ``ebp`` hands over the views of run 11, a ``make
signoff`` from a clean clone of commit d8dfce9 with an empty ``build/`` at
8 threads, started at 2026-12-25 07:49 UTC, into which the later flow
commits were pulled before the stages they touch began (see
``runs/11-release.rst``). Every stage's inputs equal those of a clean run
of 06c4640. The commit that carries this note is the release commit.
Since 06c4640 it adds the views that run 11 built (a370e8e), the records
and the documents, gives two planted faults their mended form (d1fa5b2,
1885672) and adds the floorplan and scan check to the project's checks
(d2c0bf0); none of these changes an input of a stage that builds the
layout.

Verdict
-------

**SIGNOFF PASS.** Run 11's sign-off run (``make signoff
EBP_RECORD=--record``, 09:59 to 10:24 UTC) passed 29 checks; ``frozen``,
``antenna``, ``levels``, ``faults`` and ``record`` had nothing to judge in
that run. Among them:

- ``slack``: setup and hold at every corner in both modes, setup +5.6 ps at
  SS, hold +4.9 ps at FF;
- ``clocks``: port skew 27.4 ps at SS, clock slew 35.1 ps at TT;
- ``routing`` (0 markers), ``drc`` (no deck marker), ``lvs`` (clean, no GDS
  wire missing) and ``ir`` (1.47% on ``VDD``, 1.85% on ``VSS``);
- ``rebuilt`` (7 of 7 views) and ``goals``.

The project's own checks all passed on the same layout.

The release run, ``signoff run signoff/ebp.toml -D layout=build/ebp/eco
--release`` on the same final layout at commit 1885672 (11:41 to 12:10
UTC), also ended in **SIGNOFF PASS**, with 31 checks passed: the 29 above,
``faults`` (each of the 10 planted faults of ``tests/faults`` failed the
check or test it targets, and each passed without it) and ``record`` (19
figures within 2% of ``runs/signoff.csv``). Two earlier release runs on
the same layout failed ``faults`` on two planted faults of the project's
own, which were then mended (``runs/11-release.rst``, Release runs).

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Where
     - Size (bytes)
   * - GDS
     - ``build/ebp/views/ebp.gds``
     - 113,260,328
   * - Netlist
     - ``build/ebp/views/ebp.v``
     - 22,554,618
   * - SPEF, SS and FF
     - ``build/ebp/views/ebp_SS.spef``, ``ebp_FF.spef``
     - 119,801,740 each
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
views are the ones that run 11 built. The memories appear in the GDS as
empty cells of their names, since the kit's memory models have no layout.

Open items
----------

No sign-off check is open. Two closure aims that no check judges stand in
``tb/pending`` with their figures, and the README gives their cause:
``clk``'s mean insertion (341.2 ps against 300 ps) and its skew (77.3 ps
against 50 ps) at SS.
