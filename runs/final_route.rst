Routed design with M2 rails
===========================

Run final-route is run first-route with the grid's M2 follow-pin rails and
the hold margin raised from 12 ps to 20 ps (commit 35e2fe9, ``make
signoff``).

The hold margin was raised because extraction lost about 11 ps of hold
against the global-route estimate: in run first-route hold was +12 ps at
global route and +5.4 ps extracted. With 20 ps it was +20 ps at global route
and +9.0 ps extracted, which leaves room for the 4 to 6 ps that flat timing at
the top level can lose. Global routing added 301 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - Router violations
   * - global route
     - +36.1
     - 0
     - +20.0
     - 0
     - \-
   * - final, flow's extraction
     - +40.4
     - 0
     - +9.0
     - 0
     - 0

Sign-off figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup, func
     - +50.5 ps
     - +275.3 ps
   * - Setup, shift
     - +1,377.6 ps
     - +1,657.3 ps
   * - Hold, func and shift
     - +25.4 ps
     - +9.1 ps
   * - Clock arrival at the registers, core_clk / cfg_clk
     - 188 ps / 110 ps
     - 112 ps / 66 ps

Other figures: TNS 0 in every mode and corner, clock skew 11.4 ps, port skew
4.7 ps, clock slew 30.9 ps, 36,737 placed cells, 56.5% utilization, 0
router violations, 0 DRC markers beyond a stock block (in 40 of the die's
200 windows; a second draw of 40 windows with ``--seed 2`` was clean too), IR
drop 0.92% with the feed points of the integration notes, 46.4 mW in the
workload of which 26.8 mW is the macros'. The worst setup path at SS is in
the drain's multiplier, and the worst hold path runs from ``ring_in`` to the
ring segment's first stage.

The project's clock report gives, at the port registers:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS insertion / skew
     - FF insertion / skew
   * - core_clk
     - 964
     - 206.4 ps / 5.9 ps
     - 123.1 ps / 5.7 ps
   * - cfg_clk
     - 86
     - 118.2 ps / 1.6 ps
     - 70.8 ps / 1.3 ps

It failed, as it should, on the placed DEF without a tree (core_clk 3,240 ps
of insertion and 1,709 ps of skew).

Every check passed except two that are not about the layout. The bench's
pause run failed on a testbench that was being edited during the run
(``STATUS 00000000 in the frame after COMMAND 2``); the committed testbench
passes. The record needs a run with ``--record``, which the clean-checkout
run makes.
