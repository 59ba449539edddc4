Run 23: the repair's slew rounds exercised
==========================================

The repair's slew patch (``flow/scripts/eco_slew.tcl``) gives the far
load pins of a net over the slew limit a buffer of their own at their
centre, in every round while a pin is over the limit. No run since it was
written had a pin over the limit after the first round, so the rounds'
slew path had never run.

``make probe-slew-round`` (``checks/slew_probe.sh``) plants the fault by
tightening the limit: the first round's layout of run 21 (``round1.odb``
and the flow's extraction ``round1.spef``) is read under the functional
SDC with ``set_max_transition 240`` added, and goes through rounds 2 to 4
of the repair exactly as ``flow/scripts/eco.sh`` runs them, each routed
and extracted. The last extraction must show no pin over 240 ps, with
``scan_en`` free as in the rounds. Run 23 is this probe at a55f7ea's
layout, 8 threads, 23:25 to 00:07 UTC.

.. list-table::
   :header-rows: 1

   * - Stage
     - Nets over 240 ps
     - Pins over
     - Slew buffers
     - Setup at SS (flow's estimate)
   * - Round 1 (run 21)
     - 7
     - 162
     - 0
     - +15.8 ps
   * - Round 2
     - 1
     - 15
     - 7
     - +12.5 ps
   * - Round 3
     - 0
     - 0
     - 8
     - +8.0 ps
   * - Round 4
     - not needed
     -
     -
     -

All seven nets of round 1 are scan enable nets, up to 50 pins each. Round
2's buffers and routing took a neighbouring scan enable net (15 pins, 209
ps at round 1) over the limit, and round 3 buffered it. Both routes ended
with 0 router markers, and hold stayed at +8.3 and +8.5 ps at FF in the
flow's view. The probe passed:

::

    eco: 0 nets with pins over the slew limit before round 4
    eco: round 4 is not needed
    probe: 0 nets with 0 pins over the slew limit, 8 slew buffers in the database
    probe: pass

The probe failed twice on bad inputs. A first form that stopped after
round 2 left the 15 pins over the limit (``probe: FAIL 15 pins still over
the limit after the round, 7 slew buffers``), and the fault check on the
untightened constraints found nothing to exercise (``probe: FAIL no pin
is over the tightened limit``). An earlier try on the final database
stopped in the round's legalisation (DPL-0036), because the final layout
carries fill cells, so the probe starts from the first round's database.

Seen and left alone:

- The line ``eco: N slew buffers, M pins still over the slew limit`` that
  the patch prints is counted before routing and extraction. It read 63 in
  both rounds and says nothing about the routed result. Changing its text
  would change an input of the repair stage, so it stays.
- Each round's patch starts its buffer numbers at 1. ``insert_buffer``
  appends a unique number (``eco_slew_117213`` and ``eco_slew_117220``),
  so the names do not collide.
- The probe's layout is not a hand-off layout, and sign-off was not run
  on it.
