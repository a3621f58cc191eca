Slew of the scan enable tree
============================

Run clean-signoff-2 (commit de59584, the placement regions) rebuilt the
block from a clean checkout. Every sign-off check passed but one::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 9 pins over; worst rebuffer1067/A 0.3362 ns (at most 0.32)
            fail slew/shift/SS: 9 pins over; worst rebuffer1067/A 0.3362 ns (at most 0.32)

The nine pins are the inputs of eight INVx4 cells and the output of the
INVx1 that drives them, all in the tree of ``scan_en``: tracing the net back
through the buffers ends at the port. The flow's timer gave the same net a
slew of 15 ps, because ``scan_en`` has a case value of 0 in the functional
SDC and a constant net carries no transition, so slew repair passed it by.
The net does switch, between shift and capture, and sign-off times its slew.
The flow freed the test inputs of their case values only for the first slew
repair after global placement; timing repair later rebuilt part of the tree
with an INVx1.

A first attempt added a 10% margin to the slew repair after the clock tree
and after global routing. The nine pins stayed over (343 ps), as expected
once the cause was found: the margin does not reach a net that the timer
sees as constant. The fix keeps the margin and ends the clock-tree and
routing stages with a slew and capacitance repair in which the case values
of ``scan_en`` and ``test_mode`` are lifted (``repair_electrical`` in
flow/common.tcl).

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-signoff-2
     - after the fix
   * - Slew over the limit, func and shift at SS
     - 9 pins, worst 336 ps
     - none
   * - Setup at SS
     - +56.7 ps
     - +67.1 ps
   * - Hold at FF
     - +10.9 ps
     - +9.3 ps

The figures after the fix come from ``signoff run --only slack,electrical``
on the rebuilt layout (commit addc20c); run clean-signoff-3 then rebuilt it
from a clean checkout.
