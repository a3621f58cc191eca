First routed design and its sign-off
====================================

Run first-route took the placed design of run trial-place through the clock
trees, routing, fill, the final DEF and GDS, and ran the whole sign-off on it
(``make signoff`` before commit 35e2fe9, with the grid as first written).

Clock trees
-----------

Each macro's clock gate was moved beside the macro's clock pin before the
tree was built (lane 0's gate had been placed 19 um away, next to lane 1's
macro). The tree builder estimated clock wires on M5 and had a skew bound.
``core_clk`` reached 7,673 sinks through 308 buffers with 202 to 210 ps of
latency; ``cfg_clk`` reached 93 sinks at 122 ps. Hold repair at SS and FF
with a 12 ps margin added 1,351 buffers.

Routing
-------

Global routing first left 581 tracks over capacity, and two more rounds
cleared them; the fullest cell of the grid was at 81%. Detailed routing then
ended with 448 violations after eight rounds, every one a V6 cut spacing on
VDD or VSS over the macros (the router's message is quoted in
tools/log_excerpts.rst).

The macro grid repeated the core grid's M6 to M7 connection over the
macros, so two via arrays (3 x 2 at 80 nm and 1 x 2 at the strap edges)
overlapped with 8 nm between cuts. The macro grid's M6 to M7 connection was
removed, since the core grid already joins M6 to M7 there, and the next
detailed route had no violation.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS / FF
     - +61.5 ps / +280 ps
   * - Setup, shift, SS
     - +1,412 ps
   * - Hold, both modes, FF / SS
     - +6.4 ps / +22.5 ps
   * - Clock latency, skew, port skew
     - 187 ps, 9.5 ps, 4.0 ps
   * - Utilization
     - 55.4%
   * - IR drop (fed over every M7 strap)
     - 1.29%
   * - DRC markers beyond a stock block
     - 26

Failures and their fixes::

    drc        rule/V1.S.3: 26 of 'Min. corner-to-corner spacing between two V1 instances' ... stock blocks have none
    structure  2 latches not listed under [[allow]] what = "latch": scan_lockup_7_0, scan_lockup_7_1
    crossings  687 crossings with no [[crossing]] entry
    bench      run/test=fpspecial: BENCH FAIL: CYCLES 896 does not match the 974 busy cycles seen at the ports
    record     runs/signoff.csv has no row for gemv_engine

The grid joined the M1 rails straight to M5, so each rail via had only 2 nm
of M2 past its cut and no 5 nm end cap, and stood 28.5 nm corner to corner
from the V1 inside the SDFHx1 flops, where the deck wants 30 nm when neither
has an end cap. The router's own checker does not have the rule. The grid
now has M2 follow-pin rails over the M1 rails, joined M1 to M2 and M2 to M5.
The lockup latches were listed under ``[[allow]]``, and the register node's
crossings under ``[[crossing]]``. The bench failure came from a testbench
that was being edited during the run; the committed testbench passes. The
record is written by the final run.
