Integration notes
=================

``gemv_engine`` is delivered as a hard macro for the accelerator's top level,
which places 64 copies, 16 for each HBM stack. The block is flat, with ten
fakeram7_256x32 macros inside, and closes at 941 ps on ``core_clk`` at the
slow corner. What the ports do is specified in the interface chapter. The
measured figures that the top level needs are collected in the last table,
each with the run that produced it.

Views
-----

``make signoff`` builds every hand-off view of release 1.4 from the
committed files and its held final layout into ``build/gemv_engine_1_4/views``
(``make r14-views`` builds them alone). The views of releases 1.0, 1.1 and
1.2 are still built by ``make views``, ``make eco-views`` and ``make
metal-views``, because each ECO starts from the layout before it and make
rebuilds that layout first. None
of the views is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - How it is built
   * - Layout
     - ``views/gemv_engine.gds``
     - A copy of the final GDS, which the flow streams from the final DEF
       with the kit's cell layouts as instances. The fakeram7_256x32 instances are empty cells of that
       name, because the platform has an abstract of the macro only.
   * - Abstract
     - ``views/gemv_engine.lef``
     - Written by the slow corner's view session. It holds the signal pins,
       the M7 supply straps as the VDD and VSS pins, and an obstruction of
       M1 to M7 over the whole outline.
   * - Netlist
     - ``views/gemv_engine.v``
     - The final netlist, with the scan flops and the 16 stitched chains.
   * - Timing models
     - ``views/gemv_engine_SS.lib``, ``views/gemv_engine_FF.lib``
     - Each is written in a session that loads only its own corner's
       Liberty, because a session with both corners would give the fast
       model the slow clock-to-output. Both read
       ``views/gemv_engine_model.sdc``, the functional constraints without
       the driving cells, and the corner's parasitics. The arcs of
       ``core_rst_n`` and ``cfg_rst_n`` come from a second model written
       in the same session (see below).
   * - Scan shift timing models
     - ``views/gemv_engine_shift_SS.lib``, ``views/gemv_engine_shift_FF.lib``
     - Written in the same way, one session for each corner, from
       ``views/gemv_engine_shift_model.sdc``, the shift constraints without
       the driving cells. They read the parasitics of their corner's
       functional session. The cell is ``gemv_engine`` in both sets of
       models, and the libraries are named for mode and corner
       (``gemv_engine_shift_SS``).
   * - Parasitics
     - ``views/gemv_engine_SS.spef``, ``views/gemv_engine_FF.spef``
     - Extracted in the functional model sessions. ASAP7 has one set of RC
       rules, so the two files are nearly equal.
   * - Constraints
     - ``views/gemv_engine_func.sdc``, ``views/gemv_engine_shift.sdc``
     - Written by the layout tool after it reads each mode's constraints on
       the final layout with propagated clocks. The port delays are
       resolved to a register clock pin, so the files need nothing from
       the sign-off command.

The timing models carry the clock insertion delay in their arcs. Their
clock-to-output arcs hold no on-chip-variation derate, so the top level
must derate each model as it derates any cell (5% late and early), in both
modes. An underated model gives output arrivals up to 24 ps early at the
slow corner, which the top level reads as setup slack that the block does
not have (Check of the hand-off views, section Derates and driving cells).
In ``func`` no path from a port reaches a macro and no path from a macro
reaches a port, so the models' arcs do not depend on the macro's timing
view. This was checked with the static timer on the final netlist of run
clean-signoff-4.

In ``func`` the block bounds each reset pin by a maximum delay of 941 ps
that ignores clock latency, and the functional models carry that bound. The
setup arcs of ``core_rst_n`` and ``cfg_rst_n`` hold no clock latency: each
is the delay from the pin to the first flop of a synchronizer plus that
flop's setup time, and does not change with the transition at the clock
pin. The bound also ends at test_mode bypass gates, which have no clock and
so no arc of their own. Where such a gate is later than a flop, the flop's
arc is raised by the difference, so every arc of a pin covers the pin's
latest gate. The top level bounds each reset pin in the same way, as the
views' ``func`` SDC does, and then reads the block's own setup slack at the
pin through the model. Timed against the clocks without that bound, the
reset arcs give no credit for the clock latency inside the block, which is
pessimistic. The hold of both pins is not timed in ``func``, and the models
have no hold arc there.

The views check holds each pin's setup through the model to the flat timing
within 2 ps. On release 1.2's layout, with the block's input delay of 0 at
the mean clock arrival, it gave the following setup slacks (Check of the
hand-off views, section Reset pins in func). The last column is the model
that the views flow wrote before, whose arcs subtracted the clock latency
at the first flops:

.. list-table::
   :header-rows: 1

   * - Pin
     - Corner
     - Flat
     - Model
     - Earlier model
   * - ``core_rst_n``
     - SS
     - 678.0 ps
     - 678.0 ps
     - 758.0 ps
   * - ``cfg_rst_n``
     - SS
     - 725.7 ps
     - 725.7 ps
     - 824.4 ps
   * - ``core_rst_n``
     - FF
     - 791.5 ps
     - 791.5 ps
     - 842.2 ps
   * - ``cfg_rst_n``
     - FF
     - 818.2 ps
     - 818.2 ps
     - 881.9 ps

Scan shift timing
~~~~~~~~~~~~~~~~~

The top level times scan shift with the shift models, one corner at a
time, and the functional models take no part in it. It holds ``scan_en``
and ``test_mode`` of every copy at 1 by case analysis, runs both clocks at
10 ns and applies the same derates as in ``func``. The shift models hold
what the functional ones lack in that mode: the combinational arcs from
``core_rst_n`` through the reset bypass to ``wgt_tready``, ``scl_ready``
and ``act_tready``, and a hold arc at each reset pin. In shift the
functional models read the setup slack of those ready outputs about
4048 ps optimistic at FF.

In ``shift`` the two clocks are related. Both come from one tester edge,
and at the block's pins ``cfg_clk`` may lead or lag ``core_clk`` by at most
2 ns (specification, Clocks, resets and modes). The top level defines both
clocks on the same 10 ns waveform and adds the 2 ns offset to the setup and
hold uncertainty between them, as the block's shift constraints do on top of
28 ps and 8 ps. The scan chains pass between the clocks only inside the
block, through lockup latches, and sign-off times those hops with that
uncertainty.

The model writer leaves out every exception given with ``-to`` or
``-through``, so the shift models also time each reset pin against the
other clock. These arcs pass the ``test_mode`` bypass to the register
node's handshake registers of the other clock and end on D inputs of scan
flops, which take SI while ``scan_en`` is 1. The top level must therefore
bound the paths from each reset pin to the other clock by 10 ns, ignoring
clock latency and without a hold check, as the block does. Every other arc
of the shift models is on the pin's own clock.

At the reset pins the hold arcs of the shift models are pessimistic. The
block exempts the first flops of the reset synchronizers from hold, and the
model keeps one hold arc for each pin and clock, which includes those
flops. The views check therefore only requires that the model is never
optimistic there. In the views check of run release-1.3, with the block's minimum input
delay of 0 at the mean clock arrival, the hold slacks were:

.. list-table::
   :header-rows: 1

   * - Pin
     - Corner
     - Flat
     - Shift model
     - Pessimism
   * - ``core_rst_n``
     - SS
     - 144.9 ps
     - 9.2 ps
     - 135.6 ps
   * - ``cfg_rst_n``
     - SS
     - 180.4 ps
     - 35.1 ps
     - 145.4 ps
   * - ``core_rst_n``
     - FF
     - 69.4 ps
     - -3.2 ps
     - 72.6 ps
   * - ``cfg_rst_n``
     - FF
     - 88.8 ps
     - 16.4 ps
     - 72.4 ps

At FF the model asks for a ``core_rst_n`` edge at least 3.2 ps after the
block's mean ``core_clk`` arrival, where the block itself has 69.4 ps to
spare. A top level that meets the models' hold at the reset pins meets the
block's, and a hold violation there that is smaller than the pessimism
above is not a real one. Every other port of the shift models agreed with
the flat timing within 0.7 ps (Check of the hand-off views, section Shift
models).

Pins
----

.. include:: pins.rst

``ring_in[i]`` and ``ring_out[i]`` lie at the same y, on the same layer (M4
or M6, alternating by bit) and on the same track, so the reduction ring
connects engines that abut west to east with straight wires, in the same
bit order on both edges. ``cfg_in_*`` and ``cfg_out_*`` are placed by the
same rule, so a row of engines forms a register ring with one ``cfg_clk``
cycle per node. A node answers the request whose hop count reaches zero at
it, so the host addresses engine *n* of a ring with hop count *n*.

Clocks
------

``core_clk`` enters at the north centre and ``cfg_clk`` on the west edge.
In functional mode the two clocks are asynchronous, and in scan shift they
are related (Scan shift timing). Every crossing between them is inside the
block. Each clock has its own tree inside the block, and the insertion
delay, skew and mean arrival that the top level balances against are in
the table of measured figures.

The input and output delays in the constraints count from the mean clock
arrival at the block's registers. The constraints reference each port
delay to the clock pin of the register whose arrival stays nearest that
mean at every corner.
The top level therefore meets the budgets of the specification (section
Timing budgets) as written if the registers that drive or capture the
block's ports receive their clock at the block's mean arrival. A top-level
clock that arrives earlier than that gives the block's inputs as much more
time and takes as much from its outputs, and a later one does the reverse.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous at the pins. Each is
synchronized inside the block, for assertion and release, by a two-flop
synchronizer in each of the two clock domains, and the registers then reset
synchronously. Both clocks must therefore run while either reset is low. While
both resets are high, either clock may stop and start again. A command then
waits, with BUSY high, until ``core_clk`` runs.

Each reset must be held low for at least four cycles of each clock, 20 ns
with the functional clocks. At power-up both clocks are started, both
resets are held low for at least that time, and they are then released in
either order, since each reset alone has a defined effect (interface
chapter, section Resets). The tables are not reset, so the host sends a
table record before the first tile after power-up.

Modes and test ports
--------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 941 ps, ``cfg_clk`` 5 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

The top level ties ``scan_en`` and ``test_mode`` low in functional mode and never
uses ``scan_out`` functionally. ``scan_in[i]`` feeds chain *i* and
``scan_out[i]`` ends it. The two chains with an odd number of flops invert,
because the kit's scan flop has only an inverting output. A chain that
crosses from one clock to the other passes a lockup latch. In ``test_mode``
the reset pins act on the registers directly, bypassing the synchronizers.
The test ports are constrained at 40% of the period in both modes (376 ps in
``func``, 4 ns in ``shift``).

Power
-----

The block's supply pins are its M7 straps, which run north to south over the
core (table above). M8 and M9 belong to the top level. Its M8 straps run
east to west across the block and connect to every M7 strap of the same net
with vias at each crossing. The block has no shape on M8 or M9, so the top
level's grid may run over it freely.

Sign-off feeds the block's grid where an M8 grid of the top level crosses
the M7 straps. That grid has each net at a pitch of 21.6 um, VDD from
y = 5.4 um and VSS from y = 16.2 um, so the two nets alternate every
10.8 um. ``make power-sources`` (scripts/power_sources.tcl) writes these
feed points from the final DEF into signoff/gemv_engine.power.toml, which
the IR run reads. The top level's M8 straps must cross the block at least as
densely, or the block's drop is no longer the measured one.

The ten macros are powered by the block's own grid. Their M4 supply pins
are strapped on M5 and joined to the core's M6 and M7 straps, so the top
level connects nothing to them. The IR run takes each macro's power from
its Liberty, which charges every clock edge. The IR limit of 3% per rail
covers the drop from the top level's bumps to the block's cells, so the
top level's own drop down to its M8 straps must fit in what the block
leaves of it.

Layers and keep-outs
--------------------

Signal routing inside the block uses M2 to M7, and the clock trees M4 to
M7. M1 and M2 carry the cell rails, and M5, M6 and M7 the grid's straps.
The abstract obstructs M1 to M7 over the whole outline, so the top level
routes over the block on M8 and M9 only, and reaches the pins from outside
the edges. The abstract carries no halo or blockage outside the outline.

Inside the block the macros stand upright (R0 or MY), with a 1.08 um halo in
which no standard cell is placed. They block M1 to M4. The reduction ring's
wires run west to east on M4 and M6 through the 30 um of core below the
macro row.

Macro layout
------------

The platform gives the fakeram7_256x32 as an abstract, Liberty and
simulation model, with no layout. The block's GDS therefore holds ten
instances of an empty cell named fakeram7_256x32, and the top level must
merge the memory's own layout into that cell before it streams out. The
block's DRC and LVS treated the macro as a black box, so the merged layout
is checked only at the top level.

Estimates
---------

The fakeram7_256x32 Liberty is a typical view (0.7 V, 25 C), and it is used
unchanged at the slow and the fast corner, with a 10% derate instead of the
5% of the cells. Every figure that rests on it is an estimate: the setup
and hold slack of paths that start or end at a macro, the macros' power,
and therefore the block's power and its IR drop. The timing models'
port arcs do not depend on it (see Views).

Release 1.1
-----------

Release 1.1 is release 1.0 with ERRORS bit 3 (``table_count``, see the
interface's Registers section) and 372 spare cells, laid out as an ECO on
release 1.0's routed layout. For the top level:

* The abstract is byte-identical to release 1.0's. ``make eco-lef`` compares
  its SHA-256 with the one committed for release 1.0 (fcd4c44a...), so die,
  pins, pin order, layers and supply straps are unchanged.
* The netlist has four more functional flops (the two table flags, ERRORS
  bit 3 and its snapshot), 32 more logic cells and the spare groups below.
  The scan chains hold 484 to 492 flops, and chains 7 and 15 invert.
* Every port group's slack through the timing models moved by less than
  1 ps, except the register ring's setup at SS, whose inputs now also feed
  the read of bit 3:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port group, worst slack through the model
     - Release 1.0
     - Release 1.1
     - Change
   * - Weights and scales, setup SS / hold FF
     - 106.4 / 28.3 ps
     - 105.9 / 28.3 ps
     - -0.5 / 0.0 ps
   * - Activations, setup SS / hold FF
     - 177.5 / 23.0 ps
     - 177.3 / 23.0 ps
     - -0.2 / 0.0 ps
   * - Partial sums, setup SS / hold FF
     - 205.0 / 40.5 ps
     - 205.1 / 40.6 ps
     - +0.1 / +0.1 ps
   * - Reduction ring, setup SS / hold FF
     - 155.5 / 18.9 ps
     - 155.6 / 19.0 ps
     - +0.1 / +0.1 ps
   * - Register ring, setup SS / hold FF
     - 1,650.0 / 15.9 ps
     - 1,599.4 / 16.1 ps
     - -50.6 / +0.2 ps
   * - Scan chains in shift mode, setup SS / hold FF
     - 5,684.1 / 31.1 ps
     - 5,683.9 / 31.0 ps
     - -0.2 / -0.1 ps

The figures are the views check's model slacks, on release 1.0's views in
run views-compare and on release 1.1's in run release-1.1. The spare groups
are placed for metal-only changes. Each group's flops are on the clock leaf
and scan chain of the region's flop named in the table, and all other spare
inputs are tied low (the table is in the Release 1.2 section).

Release 1.2
-----------

Release 1.2 is release 1.1 with PARAM's ``REVISION`` field (bits 7:4 read
2; see the interface's Registers section), made as new metal over release
1.1's base layers. For the top level:

* The abstract is byte-identical to release 1.0's (``make metal-lef``,
  fcd4c44a...), and so is every cell, filler and tap of release 1.1 in its
  place: the frozen check found no cell added, removed, resized or moved.
* The masks that change are M1, V1, M2, V2 and M3. M4 to M7 and V3 to V6
  are release 1.1's, and 32 nets are rerouted: 18 new nets, the 13 nets
  that gained or lost pins, and the ring node group's tie net.
* Software reads ``REVISION`` before it trusts a 0 in ``table_count``:
  releases 1.0 and 1.1 read PARAM as 0x08, release 1.2 as 0x28.
* The netlist has no new cell. Of the ring node group's 31 spare cells, 18
  now form the read of 0x01 and the four revision bits; the other groups
  are untouched. Each revision bit's constant comes from one connection
  (the tie points below), so a later revision number is a change of one
  via or wire for each bit that flips.
* Only the register ring's arcs moved, because its inputs now also feed
  the read of 0x01. Every other port group's slack through the models is
  release 1.1's to 0.1 ps:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port group, worst slack through the model
     - Release 1.1
     - Release 1.2
     - Change
   * - Register ring, setup SS / hold FF
     - 1,599.4 / 16.1 ps
     - 1,561.8 / 16.1 ps
     - -37.6 / 0.0 ps
   * - Register ring, setup FF / hold SS
     - 2,186.5 / 41.1 ps
     - 2,172.6 / 41.2 ps
     - -13.9 / +0.1 ps

The figures are the views check's model slacks, on release 1.1's views in
run start-1-1 and on release 1.2's in run release-1.2. The spare groups,
the cells that release 1.2 used and the tie points of the revision field:

.. include:: spares.rst

Release 1.3
-----------

Release 1.3 has release 1.2's layout: its final DEF and abstract are held to
release 1.2's hashes, and the GDS is streamed from that DEF. For the top
level:

* No mask changes, and the abstract, netlist, functional models,
  parasitics and constraints are release 1.2's.
* The views gain the scan shift models ``gemv_engine_shift_SS.lib`` and
  ``gemv_engine_shift_FF.lib`` (Scan shift timing above).
* The testbench found a fault that release 1.2 keeps: after a tile record
  whose *N* is far above the refill rule's count, the weight stream stops.
  Software must send each tile record with the *N* that the rule gives, as
  the interface's Throughput section requires. Recovery by a core reset
  after such a record was not tested.

Release 1.4
-----------

Release 1.4 is release 1.2 with the record-length fix, ERRORS bit 4
(``refill_count``) and ``REVISION`` 4 (the interface's Records of the
wrong length and Registers), made as a base-layer ECO on release 1.2's
layout. For the top level:

* The abstract is byte-identical to release 1.0's (``make r14-lef``,
  fcd4c44a...). Die, core, pins, pin order and supply straps are unchanged,
  and no cell of release 1.2 moved or was removed.
* The base layers change: 349 cells of the change and 30 repair buffers
  stand in free sites around the stream window, and 925 cells on paths
  into the change took the SLVT flavour of their master in place (same
  footprint, pins and wires). Fillers were removed only where new cells
  stand. The metal changes only on the nets of new cells and of moved pins.
  No spare cell is used, since no group stands beside the window's logic,
  so every group keeps what the spare table of Release 1.2 gives.
* Software reads ``REVISION`` before it trusts a 0 in ``refill_count``:
  releases 1.2 and 1.3 read PARAM as 0x28, release 1.4 as 0x48. A record
  whose *N* differs from the refill rule's count no longer stops the
  weight stream.
* The netlist has 24 more functional flops, each stitched into the chain
  of the nearest flop of its module on a free-running clock leaf. The scan
  chains hold 484 to 500 flops, and chains 2, 3, 4, 7, 9 and 15 invert
  (``make scan-shift``, run release-1.4).
* The timing models are written again. The functional models now carry
  the block's bound on the reset pins (Views), so the reset pins' setup
  through them equals the flat figure at SS and FF (676.2 ps and 790.6 ps).
  Every port group agrees with flat timing within 0.7 ps. Against release
  1.2's models, the register ring's setup rose by 18.8 ps at SS (1,580.6
  ps) and 7.4 ps at FF, the weight and scale inputs' setup fell by 3.4 ps
  at SS (102.5 ps), the shift models' ready outputs and reset setup fell
  by up to 2.9 ps, and the shift models' reset hold moved by 1.0 to 4.5 ps
  (``core_rst_n`` at SS 4.7 ps, still pessimistic against the flat
  timing). Every other group moved by less than 1 ps (views check of runs
  release-1.3 and release-1.4).

Release 1.5: the 1.2 GHz grade
------------------------------

``gemv_engine_1g2`` is release 1.4's function laid out anew for a
``core_clk`` of 833 ps (1.2 GHz) at SS. It fits release 1.4's slot: the
abstract is byte-identical to release 1.0's (``make g12-lef``), so the die,
the pins, their order and the supply straps are the same, and the top
level swaps the grade's views for release 1.4's. ``make g12-views`` builds
them into ``build/gemv_engine_1g2/views`` under the names of the Views
table, and ``make g12-held`` first holds the rebuilt layout to
eco/release_1_5.sha256. The ports behave as release 1.4's (PARAM 0x48).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5 grade
   * - ``core_clk`` in ``func``, ``cfg_clk``, both in ``shift``
     - 833 ps, 5.0 ns, 10 ns
   * - External delays
     - as release 1.4, in nanoseconds (470 ps streams, 376 ps activations
       and partial sums, 423 ps ring segment, 2.25 ns register ring)
   * - Reset pins and crossings in ``func``
     - bounded to 833 ps without clock latency
   * - Test ports in ``func``
     - 333.2 ps, 40% of the period
   * - Scan chains
     - 16, 486 to 494 flops each, chains 0 and 8 inverting
   * - Spare cells
     - twelve groups of 31 (372 cells, 48 flops on the chains), placed
       with the logic; the same groups as release 1.1's, at the grade's
       own places
   * - Stream boundary
     - every ``wgt_`` and ``scl_`` input's buffer and first register stand
       in a strip along the north edge under its pins

The port groups' worst slack through the grade's functional models, from the
views check of run release-1.5:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Weights and scales
     - 85.0 ps
     - 62.9 ps
     - 205.9 ps
     - 26.6 ps
   * - Activations
     - 108.8 ps
     - 58.2 ps
     - 257.7 ps
     - 23.1 ps
   * - Partial sums
     - 132.7 ps
     - 79.2 ps
     - 269.7 ps
     - 39.9 ps
   * - Reduction ring
     - 120.8 ps
     - 33.7 ps
     - 256.6 ps
     - 18.0 ps
   * - Register ring
     - 1,913.0 ps
     - 43.6 ps
     - 2,315.8 ps
     - 18.0 ps
   * - Reset pins (setup under the bound)
     - 559.3 ps
     - \-
     - 678.0 ps
     - \-

Release 1.4's layout, timed at 833 ps, misses the weight inputs by 49.3 ps
(run grade-trial); the grade keeps 85.0 ps there. As for release 1.4, the
models'
arcs carry no on-chip-variation derate, and the top level derates them as
it derates any cell.

Power and supply figures of the grade, from run release-1.5 (estimates,
since the SRAM has a typical view only): 53.7 mW in the sustained workload
at the typical corner and 1.2 GHz, 30.1 mW of it in the macros and 1.33 mW
leakage; static IR drop 1.14% on VDD and 0.98% on VSS with the macros'
power taken at 1.2 GHz (3.32 mW per table, 2.03 mW and 1.48 mW for the
banks, ``make macro-power`` against 2.26 mW and 1.13 mW). ``core_clk``
reaches the 964 port registers at 225.8 ps at SS and 134.6 ps at FF, within
17.4 ps and 11.2 ps, and its mean arrival at the registers is 202 ps at SS
and 121 ps at FF (sign-off's clocks check).

The grade's shift models read the scale ports pessimistically. The arc from
``core_rst_n`` to ``scl_ready``, which only ``shift`` times, gives 15.1 ps
less setup slack and 16.4 ps less hold slack at SS than the layout, and
``scl_valid`` and ``scl_ready`` up to 9.5 ps less at FF. Every other port of
the shift models agrees with the layout within 0.9 ps. A top level that
times scan shift through these models sees less margin there than the
block has (runs/release_1_5.rst, Views).

Release 1.6: the power level
----------------------------

``gemv_engine_lp`` is release 1.4's function at 941 ps, laid out anew with
clock gates on its idle register groups, for a top level that wants less
power in release 1.4's slot. The abstract is byte-identical to release
1.0's (``make lp-lef``), the constraints are release 1.4's pair unchanged,
and the ports behave as release 1.4's, cycle for cycle (PARAM 0x48). ``make
lp-views`` builds its views into ``build/gemv_engine_lp/views`` under the
names of the Views table, after ``make lp-held`` has held the rebuilt
layout to eco/release_1_6.sha256.

The top level balances its tree against each clock's mean arrival at the
block's port registers, and the level keeps release 1.4's within 5 ps
(sign-off's clocks check, run release-1.6):

.. list-table::
   :header-rows: 1

   * - Mean arrival at the port registers
     - Release 1.4
     - Release 1.6 level
   * - ``core_clk``, 995 registers, SS and FF
     - 190.7 ps, 116.1 ps
     - 193.9 ps, 117.4 ps
   * - ``cfg_clk``, 86 registers, SS and FF
     - 111.8 ps, 66.0 ps
     - 109.9 ps, 66.1 ps

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6 level
   * - Scan chains
     - 16, 486 to 494 flops each, chains 0 and 8 inverting
   * - Spare cells
     - twelve groups of 31 (372 cells, 48 flops on the chains), placed
       with the logic; every spare flop on its domain's clock ahead of any
       clock gate
   * - Clock gates
     - 160 (release 1.4: 125); the RTL's wrapper, test enable ``scan_en``
   * - ``cfg_clk`` tree
     - a BUFx16f after the root buffer, for the mean arrival above

Power in the sustained workload at TT (sign-off's power check, run
release-1.6; estimates, since the SRAM has a typical view only):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.4
     - Release 1.6 level
   * - clock (tree and clock gates)
     - 4.68 mW
     - 4.01 mW
   * - sequential
     - 9.24 mW
     - 7.93 mW
   * - combinational
     - 6.68 mW
     - 6.42 mW
   * - macros, their leakage included
     - 26.77 mW
     - 26.78 mW
   * - all, of which leakage
     - 47.36 mW, 1.33 mW
     - 45.14 mW, 1.33 mW

The port groups' worst slack through the level's functional models, from the
views check of run release-1.6, beside release 1.4's:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Weights and scales
     - 103.8 ps (102.5)
     - 76.2 ps (58.1)
     - 258.1 ps (263.8)
     - 30.3 ps (28.2)
   * - Activations
     - 164.7 ps (177.1)
     - 70.8 ps (48.7)
     - 322.7 ps (343.9)
     - 31.0 ps (23.1)
   * - Partial sums
     - 180.3 ps (205.7)
     - 97.8 ps (92.0)
     - 359.8 ps (368.1)
     - 40.6 ps (40.7)
   * - Reduction ring
     - 139.1 ps (156.2)
     - 43.1 ps (35.8)
     - 320.4 ps (336.1)
     - 19.9 ps (19.1)
   * - Register ring
     - 1,783.1 ps (1,581.2)
     - 42.1 ps (41.2)
     - 2,282.5 ps (2,180.4)
     - 15.3 ps (16.1)
   * - Reset pins (setup under the bound)
     - 713.2 ps (676.2)
     - \-
     - 800.9 ps (790.6)
     - \-

Release 1.4's figures, its layout's own timing from its views check in run
release-1.6a, which its models meet within 0.7 ps, are in parentheses.

Every port of the level's functional and shift models agrees with the
layout's own timing within 1.0 ps at SS and FF (the views check of run
release-1.6b). The level's worst slew at SS is 245.6 ps, at a ring flop's
D pin behind a hold delay cell (runs/release_1_6.rst, Slew).

Release 1.7: the grade's and the level's ECOs
---------------------------------------------

Both levels keep their names, pins, pin order, outline and abstract
(byte-identical to release 1.0's, ``make g17-lef`` and ``make lp17-lef``),
and their ports behave as before. ``make g17-views`` and ``make lp17-views``
build the views into ``build/gemv_engine_1g2_1_7/views`` and
``build/gemv_engine_lp_1_7/views`` after the rebuilt layouts are held to
eco/release_1_7_1g2.sha256 and eco/release_1_7_lp.sha256.

The grade's change is metal only. The drain's four spare flops take
``clknet_leaf_29_core_clk``, the write gate's input clock, which runs in
reset, and the last one's scan connection passes two spare buffers
(doc/spares_1g2.rst). No cell or port changes. In the views check of run
release-1.7 every port group's slack through the models lies within 0.1 ps
of release 1.5's, and the scale ports' shift models keep the model writer's
fault with release 1.5's six figures (signoff/pending, ``views_check_1g2``).
Each clock's mean arrival stays within 0.05 ps of release 1.5's.

The level's ECO grows the ``cfg_out_data`` and ``ring_out`` output buffers
and the ``ring_in`` input buffers, adds 17 repeaters on the longest
outputs, and puts 130 HB1xp67 hold cells beside their sinks
(eco/cell_changes_1_7_lp.tsv). The clock tree is unchanged. Every slew at
SS is at most 200 ps (195.9 ps at ``ring_out[245]``), so the top level sees
faster edges at the ring and register-ring outputs than from release 1.6.
The port groups' worst slack through the level's functional models, from
the views check of run release-1.7 (release 1.6's in parentheses):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Weights and scales
     - 102.9 ps (103.8)
     - 76.5 ps (76.2)
     - 258.7 ps (258.1)
     - 30.5 ps (30.3)
   * - Activations
     - 166.0 ps (164.7)
     - 71.7 ps (70.8)
     - 323.5 ps (322.7)
     - 31.3 ps (31.0)
   * - Partial sums
     - 182.6 ps (180.3)
     - 94.7 ps (97.8)
     - 361.0 ps (359.8)
     - 39.6 ps (40.6)
   * - Reduction ring
     - 137.3 ps (139.1)
     - 43.8 ps (43.1)
     - 319.2 ps (320.4)
     - 22.1 ps (19.9)
   * - Register ring
     - 1,783.2 ps (1,783.1)
     - 52.4 ps (42.1)
     - 2,282.5 ps (2,282.5)
     - 24.0 ps (15.3)
   * - Reset pins (setup under the bound)
     - 713.1 ps (713.2)
     - \-
     - 801.0 ps (800.9)
     - \-

Every port of the level's models agrees with the layout's own timing within
1.0 ps at SS and FF. The level's mean clock arrival at the registers is
194.2 ps and 117.5 ps for ``core_clk`` and 109.5 ps and 65.8 ps for
``cfg_clk`` at SS and FF (release 1.4: 190.7, 116.1, 111.8 and 66.0 ps), and
it draws 45.22 mW in the workload at TT, 26.78 mW of it in the macros.
Its views are written with release 1.4's pair of constraints, which differ
from the level's only in the transition bound (runs/release_1_7.rst, Views).

Release 1.8: the bank release fix on the three levels
------------------------------------------------------

The block, the grade and the level keep their names, pins, pin order,
outline and abstract (byte-identical to release 1.0's, ``make r18-lef``,
``g18-lef`` and ``lp18-lef``). ``make r18-views``, ``g18-views`` and
``lp18-views`` build the views into ``build/gemv_engine_1_8/views``,
``build/gemv_engine_1g2_1_8/views`` and ``build/gemv_engine_lp_1_8/views``
after the rebuilt layouts are held to their hashes. Each layout adds 11
cells beside the activation banks and moves none, and only the new flops'
clock leaf gains two loads, so every clock's mean arrival stays where
release 1.7 left it (release 1.4's for the block).

A tile on a bank that the tile before it releases now waits for the bank's
reload. A host that drives blocks of releases 1.4 to 1.7 must therefore send
no such tile until the reload's 256 beats have been taken. ``REVISION``
reads 4 in all of them, because release 1.8 changes no register or error
bit, so software cannot read which of these releases it drives.

In scan shift the tester must drive ``core_clk`` and ``cfg_clk`` from one
edge, with ``cfg_clk`` within 2 ns of ``core_clk`` at the block's pins
(Scan shift timing). The shift models are written from the new shift
constraints, with the two clocks related.

Measured figures
----------------

The figures are release 1.8's block and come from run release-1.8, which
rebuilt the block from a clean checkout, release 1.0 and every ECO up to
release 1.8's, held each to its hashes and signed it off
(runs/release_1_8.rst). Each equals release 1.4's (run release-1.4), since
release 1.8 adds 11 cells beside the banks and moves none. Release 1.3's
equal release 1.2's. Release 1.0's figures are in runs/release_1_0.rst. Each line names the check or command that produced
the figure.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Figure
     - Value
     - Source
   * - ``core_clk``, latest arrival at the 992 port registers, SS and FF
     - 201.8 ps, 123.1 ps
     - ``make clock-report``, run release-1.8
   * - ``core_clk``, skew at the port registers, SS and FF
     - 22.0 ps, 15.7 ps
     - ``make clock-report``, run release-1.8
   * - ``cfg_clk``, latest arrival at the 86 port registers, SS and FF
     - 114.2 ps, 69.7 ps
     - ``make clock-report``, run release-1.8
   * - ``cfg_clk``, skew at the port registers, SS and FF
     - 3.9 ps, 5.7 ps
     - ``make clock-report``, run release-1.8
   * - ``core_clk``, mean arrival at the registers, SS and FF
     - 190.7 ps, 116.1 ps
     - ``signoff run``, clocks check; ``make clock-report`` 190.71 ps and
       116.12 ps
   * - ``cfg_clk``, mean arrival at the registers, SS and FF
     - 111.8 ps, 66.0 ps
     - ``signoff run``, clocks check; ``make clock-report`` 111.73 ps and
       66.01 ps
   * - Static IR drop at the typical corner, VDD and VSS (estimate)
     - 1.08%, 0.78%
     - ``signoff run``, ir check
   * - Power of each table macro in the IR run (estimate)
     - 2.95 mW
     - ``make macro-power``
   * - Power of the two bank macros in the IR run (estimate)
     - 1.81 mW, 1.33 mW
     - ``make macro-power``
   * - Block power in the sustained workload at the typical corner, and
       the macros' share (estimate)
     - 47.4 mW, 26.8 mW
     - ``signoff run``, power check
   * - Flops per scan chain, spare flops included
     - 484 to 502
     - ``make scan-shift``
