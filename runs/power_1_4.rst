Release 1.4 workload power
==========================

Release 1.4 (``gemv_engine`` at 941 ps) draws 47.36 mW at TT in the
workload run of the locked testbench. The ten macros take 26.77 mW, their
leakage of 1.289 mW included, and the standard cells take 20.59 mW, of which
0.044 mW is leakage. About half of the standard cells' power is clock
power: the tree and its clock gates take 4.68 mW and the flops' clock pins
an estimated 5.55 mW. Of the clock-pin power of the RTL's register groups,
2.10 mW is spent in cycles in which the group keeps its value. This record
gives the breakdown on which release 1.6's changes are ranked. Nothing was
changed for it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
     - Gives
   * - sign-off
     - release 1.4 sign-off run, clean checkout of 936e906
       (build/signoff_full): the power check on the final layout at TT in
       mode func, with the TT SPEF and the activity of ``test=workload``
       (seed 1) on the final netlist
     - the groups, the power of each instance, the activity of each pin
   * - breakdown
     - ``scripts/power_breakdown.py`` on the sign-off run and release 1.4's
       final netlist and DEF, 3 threads, 36 s
     - units, clock tree levels, clock pins, leakage at SS
   * - idle
     - ``scripts/register_idle.py`` with the simulator on release 1.4's
       RTL (build/eco/src_1_4) and the locked testbench, ``+test=workload
       +period_ns=0.941``, seed 1, 7 s
     - cycles in which each register group is clocked and holds its value

``make r14-power-breakdown`` runs the three steps from the checkout's root
on build/signoff_full, which ``make signoff`` writes: the breakdown, the
monitor's generation, the simulation of the testbench with the monitor
bound into it (tools/checks.mk, ``workload_sim``), and the table. The clock
gate comes from the kit's cell model and the SRAM from
tb/fakeram7_256x32.v, as in the project's other simulations. The outputs
are in build/power_1_4.

The sign-off run's workload window is the whole run, 44,351 ns from time 0,
because the configuration sets no window. That is 47,132 cycles of core_clk
and 8,870 of cfg_clk, with core_rst_n low for 30 ns in all. The idle
simulation prints the same bench lines as the sign-off run (``CYCLES 46523
ADVANCE 46080``, ``lane_advance_pct 99.05``) and counts the same cycles, and
the table step fails where its count differs from the sign-off run's by more
than one cycle.

Groups
------

The power check's own groups (macro first, then the sequential and clock
lists of the check's clocks.log, the rest combinational) were summed again
from power/instances.tsv. They agree with report.json in every printed digit
(the difference is 0.0 in double precision). Sign-off run:

.. list-table::
   :header-rows: 1

   * - Group
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - report.json (mW)
   * - clock
     - 2.056
     - 2.612
     - 0.010
     - 4.678
     - 4.6776
   * - sequential
     - 7.817
     - 1.414
     - 0.006
     - 9.237
     - 9.2373
   * - combinational
     - 2.531
     - 4.117
     - 0.028
     - 6.676
     - 6.6756
   * - macro
     - 25.444
     - 0.039
     - 1.289
     - 26.771
     - 26.7714
   * - all
     - 37.848
     - 8.181
     - 1.333
     - 47.362
     - 47.3620

The breakdown run repeats the power computation in the layout tool from the
same Liberty, DEF, SPEF, port loads and activity before it uses the tool for
more. It gives 47.3616 mW against 47.3620 mW, and no instance differs by more
than 0.0048 uW.

Units
-----

Cells whose name comes from the RTL (flops, clock gates, macros, reset
synchronizers) belong to their module. Clock tree buffers (clkbuf*), hold
buffers (hold*), port buffers (input*, output*, scan_in_buffer_*,
scan_out_buffer_*), spares (spare_*) and scan lockup latches are grouped by
name. Every other cell (synthesis's anonymous cells and the repair, ECO and
remapped cells) is placed by the netlist:

1. Its output cone is followed through other such cells and through hold,
   port and clock buffers to the nearest RTL-named cells, and the cell goes
   to the unit that holds most of them at that depth. Scan inputs (SI, SE)
   are not followed.
2. A cell whose cone reaches only scan inputs goes to ``scan`` (the scan
   enable tree).
3. Where the cone reaches no RTL-named cell or ends in a tie, the fan-in is
   followed in the same way to the nearest driving registers.
4. A tie at both ends leaves the cell ``unassigned``.

Of 38,602 cells and macros, 14,820 are placed by name, 22,454 by their output
cone, 495 as scan, 829 by fan-in, and 4 are unassigned (0.0001 mW: the AND
gate of the tile load term and its two buffers, whose loads are split evenly
between units, and one unconnected tie cell). Logic that computes the next
state of another unit's registers is therefore counted in that unit. Tile
control has 16 flops and 56 other cells. Breakdown run, lanes folded (the eight
lanes' rows are in units.tsv and lie within 0.342 to 0.368 mW for decode and
0.569 to 0.650 mW for the MAC row):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Cells (mW)
     - Macros
     - Macros (mW)
   * - u_lane[*].u_decode
     - 5,074
     - 1.641
     - 1.189
     - 0.0052
     - 2.835
     - 8 tables
     - 23.634
   * - u_lane[*].u_mac
     - 8,918
     - 3.673
     - 1.208
     - 0.0080
     - 4.889
     - \-
     - \-
   * - clock tree (clkbuf*)
     - 516
     - 1.805
     - 2.297
     - 0.0021
     - 4.104
     - \-
     - \-
   * - ring segment (u_ring)
     - 1,152
     - 1.171
     - 0.784
     - 0.0002
     - 1.955
     - \-
     - \-
   * - drain (u_drain)
     - 4,454
     - 1.170
     - 0.659
     - 0.0062
     - 1.835
     - \-
     - \-
   * - window (u_window)
     - 5,491
     - 1.038
     - 0.652
     - 0.0136
     - 1.704
     - \-
     - \-
   * - port buffers
     - 950
     - 0.218
     - 0.878
     - 0.0002
     - 1.096
     - \-
     - \-
   * - register node (u_config)
     - 2,488
     - 0.637
     - 0.018
     - 0.0024
     - 0.657
     - \-
     - \-
   * - hold buffers
     - 5,063
     - 0.368
     - 0.107
     - 0.0005
     - 0.476
     - \-
     - \-
   * - bank loader and read (u_banks)
     - 550
     - 0.224
     - 0.208
     - 0.0003
     - 0.432
     - 2 banks
     - 3.138
   * - result stream (u_results)
     - 1,907
     - 0.296
     - 0.113
     - 0.0040
     - 0.413
     - \-
     - \-
   * - scale FIFO (u_scales)
     - 1,064
     - 0.074
     - 0.022
     - 0.0010
     - 0.097
     - \-
     - \-
   * - spares
     - 372
     - 0.058
     - 0.000
     - 0.0000
     - 0.058
     - \-
     - \-
   * - tile control (u_control)
     - 72
     - 0.025
     - 0.004
     - 0.0001
     - 0.029
     - \-
     - \-
   * - resets
     - 20
     - 0.006
     - 0.000
     - 0.0001
     - 0.006
     - \-
     - \-
   * - scan
     - 497
     - 0.002
     - 0.002
     - 0.0003
     - 0.004
     - \-
     - \-
   * - unassigned
     - 4
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - \-
     - \-

The clock gates are in their units (u_lane[k].u_mac.u_gate and so on), and
the clock tree row holds the buffers alone. Each table macro draws 2.954 mW
(2.821 internal, 0.004 switching, 0.129 leakage), bank 0 draws 1.808 mW and
bank 1 1.330 mW, with the same 0.129 mW of leakage. The spares draw
0.058 mW because their 48 flops are on the clock tree.

Clock tree
----------

The tree was traced in the netlist from each clock port through buffers and
clock gates to the clock pins of the flops, latches and macros. Its cells
are exactly the power check's clock group (641 cells). Level 1 is the cell
that the port drives. Breakdown run:

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Kind
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - core_clk
     - 1
     - buffer
     - 1
     - 0.008
     - 0.023
     - 0.031
   * - core_clk
     - 2
     - buffer
     - 6
     - 0.040
     - 0.065
     - 0.105
   * - core_clk
     - 3
     - buffer
     - 32
     - 0.176
     - 0.280
     - 0.456
   * - core_clk
     - 3
     - clock gate
     - 1
     - 0.001
     - 0.000
     - 0.001
   * - core_clk
     - 4
     - buffer
     - 38
     - 0.229
     - 0.371
     - 0.600
   * - core_clk
     - 4
     - clock gate
     - 58
     - 0.144
     - 0.186
     - 0.334
   * - core_clk
     - 5
     - buffer
     - 409
     - 1.337
     - 1.544
     - 2.882
   * - core_clk
     - 5
     - clock gate
     - 66
     - 0.106
     - 0.129
     - 0.240
   * - core_clk
     - 6
     - buffer
     - 16
     - 0.001
     - 0.001
     - 0.002
   * - cfg_clk
     - 1 to 3
     - buffer
     - 14
     - 0.014
     - 0.014
     - 0.027

The switching power of each clock net, the clock pins' capacitance
included, is charged to the cell that drives it. The leaf buffers of level 5
take 2.88 mW of the tree's 4.68 mW.

The instance list gives a register's internal power as one figure. Its
clock-pin part was estimated in the breakdown run by computing the power
again with every other pin of each register and macro held still (density 0
at the pin's own duty), so that only the clock pin's internal power tables
count. On the 394 flops whose D, SI and QN never move in the workload, the
estimate gives 0.48641 mW against their 0.48642 mW of internal power in the
sign-off run, and the breakdown run fails where the two differ by more than
1%. Breakdown run:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Count
     - Level
     - Clock pin (mW)
     - Internal (mW)
     - Clock pin share (%)
   * - core_clk
     - flops
     - 7,734
     - 5 or 6
     - 5.529
     - 7.790
     - 71.0
   * - core_clk
     - macros
     - 10
     - 5
     - 25.443
     - 25.444
     - 100.0
   * - core_clk
     - lockup latch
     - 1
     - 5
     - 0.000
     - 0.001
     - 50.5
   * - cfg_clk
     - flops
     - 96
     - 3
     - 0.023
     - 0.026
     - 88.5
   * - cfg_clk
     - lockup latch
     - 1
     - 3
     - 0.000
     - 0.000
     - 100.0

Idle clocking
-------------

A register group is an RTL register: the flop's name without its bit index
and its ``$_`` suffix, with only the bits that the netlist keeps. The
monitor samples every group at each falling edge of its clock, and counts a
cycle as clocked where the group's clock gate (or the clock port, for an
ungated group) rose in it, and as idle where it was clocked and no bit
changed. The gate of each group is taken from the netlist's tree trace, and
every group has all its bits behind one gate. The table step fails if a
group changes in a cycle without an edge, which is what a wrong gate gives.
The clocked share of each group agrees with the sign-off run's clock-pin
activity on the final netlist within 0.006 points.

The idle cost is the group's clock-pin power times its idle cycles over its
clocked cycles, so the clock-pin power that is spent in idle cycles. For an
ungated group this equals the idle share. The per-bit column is the same
figure for each bit from the sign-off run's activity (clock edges less QN
changes per cycle), averaged over the group's bits. It is an upper bound of
the group figure, since a bit can hold while others of its group change,
and it shows what a per-bit enable would reach. Idle run, lanes folded, the
15 most costly groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Clocked (%)
     - Idle (%)
     - Idle per bit (%)
     - Clock pin (mW)
     - Idle cost (mW)
   * - u_lane[*].u_mac.sum_q
     - 544
     - 99.98
     - 49.33
     - 83.55
     - 0.6393
     - 0.3154
   * - u_lane[*].u_mac.shadow_q
     - 544
     - 99.98
     - 42.26
     - 73.30
     - 0.6561
     - 0.2822
   * - u_window.pending_states_q
     - 128
     - 100.00
     - 99.62
     - 99.81
     - 0.1508
     - 0.1503
   * - u_lane[*].u_mac.product_q
     - 384
     - 99.98
     - 26.49
     - 63.92
     - 0.4629
     - 0.1226
   * - u_lane[*].u_decode.second_q
     - 64
     - 98.60
     - 98.22
     - 98.42
     - 0.0742
     - 0.0740
   * - u_config.g_counter[3].count
     - 32
     - 100.00
     - 99.98
     - 100.00
     - 0.0421
     - 0.0421
   * - u_config.g_counter[5].count
     - 32
     - 100.00
     - 100.00
     - 100.00
     - 0.0420
     - 0.0420
   * - u_config.g_counter[1].snapshot
     - 32
     - 100.00
     - 100.00
     - 100.00
     - 0.0419
     - 0.0419
   * - u_config.g_counter[5].snapshot
     - 32
     - 100.00
     - 100.00
     - 100.00
     - 0.0419
     - 0.0419
   * - u_config.g_counter[6].count
     - 32
     - 100.00
     - 100.00
     - 100.00
     - 0.0419
     - 0.0419
   * - u_config.g_counter[0].snapshot
     - 32
     - 100.00
     - 100.00
     - 100.00
     - 0.0419
     - 0.0419
   * - u_config.g_counter[2].snapshot
     - 32
     - 100.00
     - 100.00
     - 100.00
     - 0.0419
     - 0.0419
   * - u_config.g_counter[6].snapshot
     - 32
     - 100.00
     - 100.00
     - 100.00
     - 0.0418
     - 0.0418
   * - u_config.g_counter[3].snapshot
     - 32
     - 100.00
     - 100.00
     - 100.00
     - 0.0418
     - 0.0418
   * - u_config.g_counter[4].count
     - 32
     - 100.00
     - 100.00
     - 100.00
     - 0.0416
     - 0.0416

The 449 groups (288 with the lanes folded) have 5.495 mW of clock-pin
power, of which 2.103 mW is idle. The register node's fourteen counter and
snapshot groups, which run on core_clk without a gate, take 0.582 mW of
clock-pin power and 0.503 mW of idle cost together. The ring segment's two
stages (0.68 mW of clock pins) are idle in one cycle of the run, because the
testbench drives new ring data in every cycle. The full lists are idle.tsv
and idle_folded.tsv in the run's folder.

Leakage at SS
-------------

The breakdown run loads the final DEF with the Liberty of the Makefile's
SS_LIBS (LVT, RVT and SLVT, 0.63 V and 100 C, operating condition
PVT_0P63V_100C) and the fakeram7_256x32 Liberty, with the workload's pin
duties for the state-dependent tables. The SRAM's Liberty has one corner
only (tt_1.0_25.0, 0.7 V and 25 C), so its leakage is the same figure at both
corners. The TT column is the sign-off run's. Breakdown run:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - TT, 25 C (mW)
     - SS, 100 C (mW)
     - SS over TT
   * - LVT
     - 4,748
     - 0.0062
     - 0.0614
     - 9.9
   * - RVT
     - 31,265
     - 0.0043
     - 0.0576
     - 13.5
   * - SLVT
     - 2,579
     - 0.0337
     - 0.2045
     - 6.1
   * - standard cells
     - 38,592
     - 0.0441
     - 0.3235
     - 7.3
   * - macros
     - 10
     - 1.2890
     - 1.2890
     - \-

The SLVT cells are 6.7% of the standard cells and give 63% of their leakage
at SS.

The layout tool's own figure
----------------------------

New layouts are judged at placement and after the clock tree with the
layout tool's own power report, flow/power_report.tcl (``make
power-estimate POWER_DEF=...``). It loads a DEF of any stage with the
flow's libraries at TT and the functional constraints, and takes the
workload's activity from the sign-off run's activity file, but only on names
that a new layout keeps: the input ports, the registers' outputs, the
macros' read data and the outputs of the RTL's clock gates. The timer
propagates the rest. A clock gate that the file does not name toggles at its
clock's rate times its enable's propagated duty. The script fails where
under 97% of the registers find their names, where a line of the file is not
read, or where a group is empty.

On release 1.4's final layout with the sign-off run's TT SPEF:

.. list-table::
   :header-rows: 1

   * - Group
     - Sign-off (mW)
     - Layout tool (mW)
     - Difference
   * - clock
     - 4.678
     - 4.679
     - +0.001
   * - sequential
     - 9.237
     - 9.583
     - +0.346 (+3.7%)
   * - combinational
     - 6.676
     - 10.650
     - +3.974 (+59.5%)
   * - macro
     - 26.771
     - 26.772
     - +0.001
   * - all
     - 47.362
     - 51.684
     - +4.322 (+9.1%)

With every pin's activity set from the file, the same session gives
sign-off's figures exactly, so the power model agrees and the difference
is the propagation, which takes each gate's inputs as independent. For the
8,196 gates fed only by registers, macros or ports the propagated toggles are
within 1.1% of the simulation; for the 21,597 deeper gates, mostly the MACs'
adders, they are 1.87 times the simulation. The clock and macro groups are
therefore read as they are, and a new layout is compared with this script's
own figure for release 1.4, not with sign-off's. Estimated parasitics read
0.31 mW above the SPEF on this layout. On the grade's layout at 941 ps the
figure moved by under 0.3 mW from the clock tree stage to the final one.

A second route was tried and not kept: the layout tool's own simulation of
the netlist driven by a VCD of the ports of the workload test. It has no
model of the SRAMs, whose read data then switch at random, and it read
25.04 mW against sign-off's 47.36 mW on release 1.4's final layout.

Not done
--------

- Glitch power is not in any figure, because the sign-off run's activity
  comes from a simulation without cell delays.
- The macros' power is what the SRAM's single typical Liberty states, so
  every macro figure, and the totals that hold one, is an estimate.
- The clock-pin figures are estimates of the tool's own power model with the
  other pins held still. No Liberty table was read by hand.
- The idle shares come from the RTL, not from a per-cycle run of the final
  netlist. They were compared with the netlist's activity only by clocked
  share per group.
- The unit of a shared cell follows the rule above, and a different rule
  (by fan-in first, say) would move logic between units, mostly out of the
  lanes and the window into tile control.
- The breakdown runs as ``make r14-power-breakdown`` (and ``make
  lp-power-breakdown`` for the level) from a sign-off run's folder.
