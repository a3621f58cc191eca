Spare cells of the grade
========================

The grade carries 12 groups of spare cells, each placed with the logic whose
registers it can patch. Every input of a spare gate is tied low, and each spare flop
is in a scan chain. Release 1.7 changes only connections and wiring: the cells keep
their masters, places and orientations. This page is written by
``make doc/spares_1g2.rst`` from release 1.5's final layout and the changed one.

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Kinds
     - Used by release 1.7
   * - drain
     - 31
     - 4 flop, 8 nand, 8 nor, 6 inv, 2 ao, 2 buf, 1 tie
     - spare_drain_buf0, spare_drain_buf1, spare_drain_flop0, spare_drain_flop1, spare_drain_flop2, spare_drain_flop3
   * - ingress
     - 31
     - 4 flop, 8 nand, 8 nor, 6 inv, 2 ao, 2 buf, 1 tie
     - none
   * - lane0
     - 31
     - 4 flop, 8 nand, 8 nor, 6 inv, 2 ao, 2 buf, 1 tie
     - none
   * - lane1
     - 31
     - 4 flop, 8 nand, 8 nor, 6 inv, 2 ao, 2 buf, 1 tie
     - none
   * - lane2
     - 31
     - 4 flop, 8 nand, 8 nor, 6 inv, 2 ao, 2 buf, 1 tie
     - none
   * - lane3
     - 31
     - 4 flop, 8 nand, 8 nor, 6 inv, 2 ao, 2 buf, 1 tie
     - none
   * - lane4
     - 31
     - 4 flop, 8 nand, 8 nor, 6 inv, 2 ao, 2 buf, 1 tie
     - none
   * - lane5
     - 31
     - 4 flop, 8 nand, 8 nor, 6 inv, 2 ao, 2 buf, 1 tie
     - none
   * - lane6
     - 31
     - 4 flop, 8 nand, 8 nor, 6 inv, 2 ao, 2 buf, 1 tie
     - none
   * - lane7
     - 31
     - 4 flop, 8 nand, 8 nor, 6 inv, 2 ao, 2 buf, 1 tie
     - none
   * - ring_band
     - 31
     - 4 flop, 8 nand, 8 nor, 6 inv, 2 ao, 2 buf, 1 tie
     - none
   * - ring_node
     - 31
     - 4 flop, 8 nand, 8 nor, 6 inv, 2 ao, 2 buf, 1 tie
     - none

Flop clocks
-----------

Each group's flops by the clock gate between them and the clock port, and the net
that clocks them. Reset holds the lanes' gates (``u_lane[k].u_mac.u_gate``) and the
drain's gate (``u_drain.u_gate``) open, while each partial sum's write gate
(``u_drain.u_partial[k].u_gate``) is shut until that sum is written. A spare flop behind
a write gate keeps its power-up state, which the equivalence check cannot take as
constant, so no spare flop is left there.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.5
     - Release 1.7
   * - drain
     - ``core_clk`` behind ``u_drain.u_partial[11].u_gate`` (``clknet_leaf_1__08148_``)
     - ``core_clk``, ungated (``clknet_leaf_29_core_clk``)
   * - ingress
     - ``core_clk``, ungated (``clknet_leaf_148_core_clk``); ``core_clk``, ungated (``clknet_leaf_149_core_clk``)
     - ``core_clk``, ungated (``clknet_leaf_148_core_clk``); ``core_clk``, ungated (``clknet_leaf_149_core_clk``)
   * - lane0
     - ``core_clk`` behind ``u_lane[0].u_mac.u_gate`` (``clknet_leaf_2__08220_``)
     - ``core_clk`` behind ``u_lane[0].u_mac.u_gate`` (``clknet_leaf_2__08220_``)
   * - lane1
     - ``core_clk`` behind ``u_lane[1].u_mac.u_gate`` (``clknet_leaf_4__08213_``)
     - ``core_clk`` behind ``u_lane[1].u_mac.u_gate`` (``clknet_leaf_4__08213_``)
   * - lane2
     - ``core_clk`` behind ``u_lane[2].u_mac.u_gate`` (``clknet_leaf_2__08207_``)
     - ``core_clk`` behind ``u_lane[2].u_mac.u_gate`` (``clknet_leaf_2__08207_``)
   * - lane3
     - ``core_clk`` behind ``u_lane[3].u_mac.u_gate`` (``clknet_leaf_5__08204_``)
     - ``core_clk`` behind ``u_lane[3].u_mac.u_gate`` (``clknet_leaf_5__08204_``)
   * - lane4
     - ``core_clk`` behind ``u_lane[4].u_mac.u_gate`` (``clknet_leaf_3__08199_``)
     - ``core_clk`` behind ``u_lane[4].u_mac.u_gate`` (``clknet_leaf_3__08199_``)
   * - lane5
     - ``core_clk`` behind ``u_lane[5].u_mac.u_gate`` (``clknet_leaf_5__08196_``)
     - ``core_clk`` behind ``u_lane[5].u_mac.u_gate`` (``clknet_leaf_5__08196_``)
   * - lane6
     - ``core_clk`` behind ``u_lane[6].u_mac.u_gate`` (``clknet_leaf_1__08195_``)
     - ``core_clk`` behind ``u_lane[6].u_mac.u_gate`` (``clknet_leaf_1__08195_``)
   * - lane7
     - ``core_clk`` behind ``u_lane[7].u_mac.u_gate`` (``clknet_leaf_3__08193_``)
     - ``core_clk`` behind ``u_lane[7].u_mac.u_gate`` (``clknet_leaf_3__08193_``)
   * - ring_band
     - ``core_clk``, ungated (``clknet_leaf_165_core_clk``); ``core_clk``, ungated (``clknet_leaf_167_core_clk``)
     - ``core_clk``, ungated (``clknet_leaf_165_core_clk``); ``core_clk``, ungated (``clknet_leaf_167_core_clk``)
   * - ring_node
     - ``cfg_clk``, ungated (``clknet_leaf_4_cfg_clk``)
     - ``cfg_clk``, ungated (``clknet_leaf_4_cfg_clk``)

Cells used by release 1.7
-------------------------

The drain's flops, now ahead of the write gate, launch earlier than the flop behind
that gate which the last of them feeds in its scan chain. That connection passes
spare buffers of the group as delay for hold.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Use
     - Pins changed
   * - ``spare_drain_buf0``
     - BUFx2_ASAP7_75t_R
     - delay stage 1 to ``u_drain.u_partial[11].sum_q[13]$_DFF_P_/SI``
     - A from ``spare_drain_low`` to ``net7412``; Y from open to ``eco_scan_delay_0``
   * - ``spare_drain_buf1``
     - BUFx2_ASAP7_75t_R
     - delay stage 2 to ``u_drain.u_partial[11].sum_q[13]$_DFF_P_/SI``
     - A from ``spare_drain_low`` to ``eco_scan_delay_0``; Y from open to ``eco_scan_delay_1``
   * - ``spare_drain_flop0``
     - SDFHx1_ASAP7_75t_R
     - clock moved
     - CLK from ``clknet_leaf_1__08148_`` to ``clknet_leaf_29_core_clk``
   * - ``spare_drain_flop1``
     - SDFHx1_ASAP7_75t_R
     - clock moved
     - CLK from ``clknet_leaf_1__08148_`` to ``clknet_leaf_29_core_clk``
   * - ``spare_drain_flop2``
     - SDFHx1_ASAP7_75t_R
     - clock moved
     - CLK from ``clknet_leaf_1__08148_`` to ``clknet_leaf_29_core_clk``
   * - ``spare_drain_flop3``
     - SDFHx1_ASAP7_75t_R
     - clock moved
     - CLK from ``clknet_leaf_1__08148_`` to ``clknet_leaf_29_core_clk``

New wiring
----------

Routing elements added and removed in each changed net, with their layers (M for
wires, V for vias). Only M2, M3, M4, V1, V2, V3 change.

.. list-table::
   :header-rows: 1

   * - Net
     - Added
     - Layers
     - Removed
     - Layers
   * - ``clknet_leaf_1__08148_``
     - 0
     - none
     - 18
     - M2, M3, M4, V1, V2, V3
   * - ``clknet_leaf_29_core_clk``
     - 52
     - M2, M3, M4, V1, V2, V3
     - 0
     - none
   * - ``eco_scan_delay_0``
     - 7
     - M2, M3, V1, V2
     - 0
     - none
   * - ``eco_scan_delay_1``
     - 37
     - M2, M3, M4, V1, V2, V3
     - 0
     - none
   * - ``net7412``
     - 34
     - M2, M3, M4, V1, V2, V3
     - 4
     - M2, M3, V2
   * - ``spare_drain_low``
     - 0
     - none
     - 4
     - M2, V1, V2
