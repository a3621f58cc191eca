Trial placement
===============

Run trial-place took the synthesized netlist of run trial-synth through the
floorplan, macro and pin placement, power grid, taps, scan swap, global
placement, scan stitching and detailed placement (``make place`` at commit
aae3e91).

Floorplan
---------

The outline is sized from the synthesized area with every flop counted at
the size of its scan flop: 5,108.2 um2 of cells and 3,511.2 um2 of macros at
52% give a core of 191.00 um by 86.94 um (2.20:1), with a 2.16 um margin to
the die edge. The ten macros stand as mirrored pairs with the two banks at
the centre and each macro's pin edge facing its logic. The ring pins lie in
the south 30 um of the west and east edges, ``ring_in[i]`` and
``ring_out[i]`` at the same y on the same layer and track.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed instances
     - 34,356
   * - Utilization (cells, taps and macros over the core)
     - 53.6%
   * - SLVT cells
     - 1,837 (5.3%)
   * - Scan flops
     - 7,746 in 16 chains of 484 or 485, with 2 lockup latches
   * - Flops left off the chains
     - 8, the reset synchronizers
   * - WNS at SS, ideal clocks
     - +63.9 ps
   * - TNS
     - 0

Worst paths after detailed placement::

    u_drain.in_scale_q[6]  -> u_drain.u_multiply.s1_magnitude[22]   +65.8 ps (global placement)
    u_drain.in_scale_q     -> u_drain.u_multiply.s1_magnitude[22]   +63.9 ps
    u_drain.in_scale_q     -> u_drain.u_multiply.s2_result[6]       +65.9 ps
    u_window.below_q[7]    -> (window grant)                        +66.5 ps
    u_config.command_clear -> u_config.g_counter[2].count[7]        +323.1 ps of a 941 ps bound

The worst register paths are in the drain's multiplier stage, which the
synthesis run also showed near zero. No path needed an RTL change at this
stage, so no worst paths before and after a fix are recorded.

Not checked in this run: hold (left for after the clock tree), routing and
congestion, shift-mode timing (timed only by the early sign-off check), and
IR drop. The early sign-off check passed lock, placement (taps), sdc,
constrained and exceptions on this DEF.
