Integration notes
=================

``gemv_engine`` is delivered as a hard macro for the accelerator's top level,
which places 64 copies, 16 for each HBM stack. This chapter gives what the
top level needs to place, connect, power and time the block. The ports and
their behaviour are in the interface chapter.

Views
-----

``make gds views`` builds every hand-off view from the committed files.
None of them is committed. Paths are under ``build/gemv_engine``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``6_final.gds``, with the kit's cells merged in; the fakeram7_256x32
       instances are empty cells, because the platform has no layout of the
       macro, and the top level merges the macro's own layout
   * - Abstract
     - ``views/gemv_engine.lef``
   * - Netlist
     - ``views/gemv_engine.v``, the routed netlist with scan
   * - Timing models
     - ``views/gemv_engine_SS.lib`` and ``views/gemv_engine_FF.lib``, each
       written in a session with only its corner loaded, from
       ``views/gemv_engine_model.sdc``, which leaves out the driving cells
   * - Parasitics
     - ``views/gemv_engine_SS.spef`` and ``views/gemv_engine_FF.spef``
       (ASAP7 has one set of RC rules, so the two are nearly equal)
   * - Constraints
     - ``views/gemv_engine_func.sdc`` as the layout tool writes it after the
       clock tree, and the committed ``constraints/gemv_engine_func.sdc``
       and ``constraints/gemv_engine_shift.sdc``

The macro's own timing view is typical only, so every figure that rests on
it is an estimate, and the block's timing models inherit that.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``core_clk`` and ``core_rst_n`` at the centre with ``wgt_*`` on both
       sides, ``scl_*`` at the east end
   * - south
     - ``act_*`` at the centre, ``scan_in``, ``scan_out``, ``scan_en`` and
       ``test_mode`` spread along the edge
   * - west
     - ``ring_in`` in the south 30 um, then ``cfg_clk``, ``cfg_rst_n`` and
       ``cfg_in_*`` above it
   * - east
     - ``ring_out`` in the south 30 um, ``psum_*`` just above it, then
       ``cfg_out_*``

``ring_in[i]`` and ``ring_out[i]`` lie at the same y, on the same layer (M4
or M6, alternating by bit) and on the same track. Engines that abut along the
reduction ring therefore connect with straight wires, and the pin order is
the same on both edges. The register ring enters west and leaves east in the
same way, so a row of engines forms a ring of nodes with one ``cfg_clk``
cycle per node. A node answers the request whose hop count reaches zero at
it, so the host addresses engine *n* of a ring with hop count *n*.

Clocks and resets
-----------------

``core_clk`` enters at the north centre and ``cfg_clk`` at the west edge.
The clock trees inside the block put the latest arrival at the port
registers at 217 ps at SS and 129 ps at FF for ``core_clk``, with 20 ps and
12 ps of skew, and at 118 ps and 70 ps for ``cfg_clk``, with 3 ps of skew
(run clean-signoff-3). The timing models carry these latencies, and the top level balances its own registers
against them. Port budgets count from the mean arrival at the registers, as
the constraints state.

Both resets are asynchronous at the pins. Each is synchronized inside the
block, for assertion and release, in both clock domains, and must be held low
for at least 20 ns (four ``cfg_clk`` cycles).

Power
-----

The block's supply pins are its M7 straps, VDD and VSS in pairs at a pitch
of 10.8 um, running north to south over the whole core. M8 and M9 belong to
the top level, whose M8 straps cross the block's M7 straps and connect to
them with vias at every crossing of the same net. The block uses no M8 or M9
shape, so the top level's grid may run over it freely.

Sign-off feeds the block's grid at the crossings with a top-level M8 grid of
VDD and VSS straps, each net at a pitch of 21.6 um and the two offset by
10.8 um. The static IR drop inside the block must stay within its share of
the limit: the limit is 3% per rail, and the top level's own drop from its
bumps to M8 comes on top of the block's.

Scan
----

``scan_in[i]`` and ``scan_out[i]`` end chain *i*. The chains have 484 or 485
flops. Two chains have an odd number of flops and therefore invert, because
the kit's scan flop has only an inverting output. A chain that crosses from
one clock to the other passes a lockup latch. In shift mode ``scan_en`` and
``test_mode`` are high and both clocks run at 10 ns.
