Run 22: control reset at the reset edge
=======================================

The Interface chapter's Control reset section did not say what becomes of
a write whose address or data handshake falls at the first ``ctl_clk``
edge at which ``ctl_rst_n`` is sampled low. The register block clears the
engine's write state at that edge with the raw reset
(``rtl/ebp_regs.v``, ``engine_reset``), so such a write is not performed.
The section now says so, and the design is unchanged.

The testbench accepts a dropped write with the register written or not,
so nothing tested the rule. The directed bench ``tests/control_reset_tb.sv``
places the two handshakes at chosen edges around the reset's first edge,
checks that each happened where it was placed, and reads ``MISS_CAP``
after the reset (9 kept, 5 written). It runs beside the testbench in
sign-off's coverage and mutants checks and alone as ``make
check-control-reset``.

.. list-table::
   :header-rows: 1

   * - Address, data handshake (edges from the reset edge)
     - ``MISS_CAP`` after the reset
     - Planted fault ``control_reset_edge_write``
     - Planted fault ``late_write_issue``
   * - -1, 0 / 0, -1 / 0, 0
     - 9 (not performed)
     - 5, fails
     - 9
   * - -1, -1 / -2, -1 / -1, -2
     - 5 (performed, response dropped)
     - 5
     - 9, fails
   * - -2, -2 / -3, -3
     - 5 (response taken before or at the edge)
     - 5
     - 5
   * - -1, none / none, 0
     - 9
     - 9
     - 9

In the -2, -2 case the write response's handshake falls at the reset's
first edge itself (seen in a traced run of the bench outside the
repository). The Interface chapter does not say whether such a response
counts as given, and the bench accepts it.

Both planted faults pass the testbench's ``resets``, ``registers`` and
``random`` (seed 1) runs, tried by hand outside the repository, and fail
the directed bench. They stand as ``[[fault]]`` entries of a release.

Runs
----

Run 22 is ``make signoff`` of a55f7ea in run 21's build folder at 8
threads (22:12 to 22:45 UTC), where make redid only the sign-off run and
the project's checks. Sign-off ended in SIGNOFF PASS with 30 checks,
``record`` 19 of 19 against run 20's record, and every project check
passed, ``check-control-reset`` among them. Coverage (99.2% of lines,
99.0% of branches) and mutants (27 of 30, 16 of 20) are unchanged, since
no drawn mutant lies in the write channel's reset.

The release run, ``signoff run signoff/ebp.toml -D layout=build/ebp/eco
--release -j 6`` in the same build at a55f7ea (22:12 to 22:43 UTC), ended
in SIGNOFF PASS with 31 checks, ``faults`` 13 of 13:

::

    late_write_issue pass the command exited with 2 and printed 'address handshake at -1, data at -1: MISS_CAP 9, expected 5'
    control_reset_edge_write pass the command exited with 2 and printed 'address handshake at -1, data at 0: MISS_CAP 5, expected 9'

The seven mutants that survive the draw were traced afterwards (commit
109153c). None can change a port in a short run, and no test was aimed at
them; the reasons are in the testbench notes, Surviving mutants.
