Trial of the 1.2 GHz grade
==========================

Run grade-trial synthesized release 1.4's RTL (rtl/ with the patches of
releases 1.1, 1.2 and 1.4) against the grade's constraints at 833 ps and
placed it on release 1.4's die and pins with the block's flow settings
unchanged: the floorplan, macro row, lane and ring regions and window region
of release 1.0, scan flops stitched into 16 chains, the clock gates of the
RTL, 5% OCV and 28 ps of setup uncertainty. The grade's own settings (spare
groups, stream boundary regions, hold margin) were not in yet. The run used
``make g12-place`` with the flow of commit 1f1c72c, whose spare and boundary
steps run only where the grade's settings name them, and a settings file
that set nothing.

Synthesis gave 29,847 standard cells and ten macros (7,782 registers), with
the clock missed by 50.8 ps on ideal clocks and wires estimated by fan-out.
Placement gave 35,007 cells, 5.9% of them SLVT, and a worst slack of
+21.9 ps at SS with TNS 0.

Slack by path class
-------------------

``make class-report`` (scripts/class_report.tcl) puts every endpoint's worst
setup path at SS into the first class that takes it: the crossings between
the clocks, then the ports by group, then the table loop (from a table
macro), the grant loop (into the window's loop registers), the stall (into
the region stall registers: ``advance_q``, ``step_q``, ``read_q``,
``load_q``, ``grant_q``), the drain, and the rest. The placed column times
ideal clocks on placement estimates. The release 1.4 column is release 1.4's
routed layout (run release-1.4) timed against the grade's constraints, with
the built tree and placement estimates of its wires, for the same classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Grade, placed: worst (ps)
     - Failing endpoints
     - Release 1.4 layout at 833 ps: worst (ps)
     - Failing endpoints
   * - Grant loop
     - +41.8
     - 0 of 469
     - -27.2
     - 7
   * - Stall to the region stall registers
     - +94.7
     - 0 of 60
     - -18.9
     - 9
   * - Table loop through the macro
     - +23.7
     - 0 of 215
     - -24.7
     - 10
   * - Drain
     - +21.9
     - 0 of 2,771
     - -55.1
     - 38
   * - Weight and scale inputs
     - +108.8
     - 0 of 296
     - -49.3
     - 3
   * - Weight and scale ready outputs
     - +87.5
     - 0 of 2
     - -5.8
     - 1
   * - Activation load, in and out
     - +149.9
     - 0 of 42
     - +13.3
     - 0
   * - Partial sums, in and out
     - +137.2
     - 0 of 55
     - +59.1
     - 0
   * - Ring segment, in and out
     - +130.8
     - 0 of 576
     - +57.6
     - 0
   * - Crossings (one core period)
     - +320.4
     - 0 of 494
     - +203.4
     - 0
   * - Reset pins (one core period)
     - +711.0
     - 0 of 8
     - +507.0
     - 0
   * - Other core_clk paths
     - +32.2
     - 0 of 11,838
     - -59.3
     - 96

Worst paths of the placed grade, from the class report::

    grant_loop   +41.8  u_window.head_q[1] -> u_window.rotate_select_q[3][7]
    table_loop   +23.7  u_lane[3].u_decode.u_table.u_sram -> u_lane[3].u_decode.address_q[6]
    drain        +21.9  u_drain.u_add.s1_small[2] -> u_drain.u_add.s2_leading_zeros[0]
    streams_in  +108.8  scl_valid -> u_scales.ready_q

Release 1.4's layout misses 833 ps in every fixed loop, the drain and the
weight inputs, as the plan foresaw from its routed figures. A layout made
for 833 ps does not: synthesis and repair size and buffer for the period and
take SLVT where a path needs it, and every class has at least 21.9 ps at
placement. No class calls for a rework of the window's logic, a floorplan
change or skew, and no RTL change was made.

Carried on
----------

To see whether placement's margins hold, the trial was carried on through
the clock tree, routing, the ECO stage and the final stage with the same
settings (``make g12-cts``, then the route, ECO and final stages), and
sign-off's timing group ran on its final layout (``signoff run
signoff/gemv_engine_1g2.toml --only timing``): parasitics, electrical,
slack and corners passed. The class report on sign-off's SS parasitics:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps), routed
   * - Grant loop
     - +86.4
   * - Stall
     - +126.7
   * - Table loop
     - +66.5
   * - Drain
     - +67.6
   * - Weight and scale inputs
     - +73.5
   * - Other core_clk paths
     - +66.1

Sign-off's reports gave setup +66.5 ps at SS and hold +12.6 ps at FF in
``func``, 0.6 ps above the block's bar. The flow's last hold repair aims at
+12 ps on its own extraction, so the grade raises it to +18 ps.
Cells grew from 35,007 at placement to 40,766 after the tree and repairs,
with 7.2% SLVT and 58% utilization.

Not judged here: the trial had no spare groups and no boundary regions, and
its GDS, DRC, power and views were not made. The grade's layout (record
release_1_5.rst) starts again from synthesis with the grade's settings.
