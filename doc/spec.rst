Specification
=============

``gemv_engine`` is the weight-stream GEMV engine of an LLM decode accelerator.
It decodes tANS-coded INT4 weights, multiplies them by INT8 activations of
four tokens, scales each 32-weight group by its BF16 scale and adds the
scaled sums into FP32 partial sums. The die carries 64 engines, 16 for each
HBM stack. Each engine is hardened as one flat ASAP7 block and closed at
941 ps (``core_clk``, 1.0625 GHz) at the slow corner (SS, 0.63 V, 100 C).
What is visible at the ports is specified in the interface chapter; this
chapter gives the structure, the floorplan, the clocking and the budgets that
the layout is built to.

Work unit and rate
------------------

A tile is ``LANES`` rows by 256 columns. ``LANES`` is a parameter, legal from
6 to 8, and is 8 in the delivered design (see Sizing below). Each lane decodes
one row, one weight per cycle. A tile takes 256 decode cycles, one priming
cycle that reads the first table entry, and one cycle that loads the next
tile's states, so the lanes decode on 256 of every 258 cycles (99.2%) when
the streams keep up. The required rate is 256 cycles a tile plus at most 8 at
each chunk start, and the sustained workload must keep the lanes advancing
on at least 95% of its cycles. The workload's figures are ``CYCLES`` and
``ADVANCE`` over ``CYCLES`` of one run. The weight stream is offered by a
source that gains 32 bits of credit a cycle, capped at one beat, so a stalled
source does not catch up.

At the workload's 2.3 to 2.8 bits a weight, a tile record holds about
5,700 bits, or 22 bits a cycle at full rate, against the 32 bits a cycle
that the DMA offers. Activations need 256 words a bank and a bank serves
several tiles, and scales need 32 beats a tile, so neither limits the rate.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``stream_window``
     - Weight-stream ingress register, record parser, a window of refill
       words, the refill grant in lane order, and table writes
   * - ``decode_lane`` (x ``LANES``)
     - Bit buffer of 40 bits, two interleaved tANS states on the lane's table
       macro, the weight output
   * - ``table_ram`` (x ``LANES``)
     - Wrapper of one fakeram7_256x32 with its own clock gate
   * - ``activation_banks``
     - South stream loader, two bank macros in ping-pong, column read and
       the activation broadcast pipeline
   * - ``mac_lane`` (x ``LANES``)
     - Four INT4 x INT8 multipliers, four 17-bit group accumulators, and
       the lane's shadow registers on the group-sum chain
   * - ``scale_fifo``
     - BF16 scales for three groups
   * - ``drain``
     - One multiplier and one adder for the whole array, FP32 partial sums
   * - ``result_stream``
     - Output buffer of one tile's results and the east stream
   * - ``tile_control``
     - Tile sequencing, column and group counters, the global stall
   * - ``ring_segment``
     - The 288-bit reduction-ring pass-through, two flop stages
   * - ``config_node``
     - Register ring node on ``cfg_clk``, registers, counters and their
       crossings to ``core_clk``
   * - ``clock_gate``, ``synchronizer``, ``reset_sync``
     - Wrappers of the kit's clock gate cell and of the two-flop
       synchronizers

Sizing
------

The block's planned size at ``LANES`` = 8 is the frozen RTL's synthesis,
29,373 standard cells (7,754 of them registers) and the ten macros, 29,383
instances in all, and 37,809 placed cells in the signed-off layout, taps,
buffers, clock tree and scan included (run clean-signoff-4). The
requirements ask for about 50,000 placed cells and let ``LANES`` range from
6 to 8. Eight lanes come nearest, the estimate is not met, and no logic is
added to reach it. An earlier figure of 29,383 synthesized cells counted the
macros, and one of about 34,000 placed cells came from the trial placement
before scan stitching and the clock tree (run trial-place).

The outline was derived once, at the RTL freeze, from the synthesized area
with every flop counted at the size of its scan flop (SDFHx1, 0.36 um2).
It is the die that the top level reserves, so the floorplan settings hold
it as numbers and the floorplan check holds the die to them:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Flops, 7,754 at 0.3645 um2 (SDFHx1)
     - 2,826.3 um2
   * - Standard cells with scan flops
     - 5,108.2 um2
   * - Macros, 10 x 8.36 um x 42.0 um
     - 3,511.2 um2
   * - Core for 52% utilization
     - 16,605.4 um2
   * - Die, 2.2:1 with a 2.16 um margin round the core
     - 198.396 um x 90.180 um, 17,891.4 um2, aspect 2.2000
   * - Core, 318 rows of 3,594 sites
     - 194.076 um x 85.860 um, 16,663.4 um2 (51.8%)
   * - Macro row
     - y = 32.4 um to 74.4 um
   * - Ring band below it
     - 30 um
   * - Ingress band above it
     - about 13.6 um
   * - Lane pair pitch, table to table
     - about 39.4 um, with a 21.6 um logic strip for two lanes
   * - Bank pair at the centre
     - logic strip of about 21.0 um between the banks
   * - Pin pitch, all edges
     - 0.192 um (four M4 or M5 tracks)

The height of 318 rows and the width of 3,594 sites are the pair nearest
2.2:1 whose core is not below 16,605.4 um2: the die is 2.2:1 to four
digits, the core is 0.35% larger than the 52% figure, and the die stays
below the 17,900 um2 that the outline goal allows.

Each lane's logic needs about 130 um2 of cells beside its macro, and half of a
21.6 um by 42 um strip gives it 450 um2, so the lane strips hold their logic
below 30% density and leave room for the merge and shift near the macro's
pins. The ring band's 288 pin pairs at 0.192 um fill about 28 um of each
edge on two layers alternating by bit.

Decoder lane
------------

Each lane owns one table macro that holds the two decode tables of the
current layer pair, one per half-word. The two states of a lane alternate on
the macro. The state register written in one cycle addresses the macro in the
next, the macro returns the entry a cycle later, and the update logic forms
the next state from the entry and the bit buffer. Each state therefore spends
one cycle in the read and one in the update, and a lane yields one weight
every cycle.

The critical loop runs from the macro's clock-to-output through the
half-word select, the bit-count mask, the 8-bit base add and the shift of the
bit buffer by the bit count. The granted refill word is registered at the
window and merged into the lane's buffer in the next cycle, at the position
given by the registered count and ahead of the shift, so that only the final
shift waits for the late bit count.

The stream window grants requests in lane order every cycle. Lane *i* takes
the word at offset popcount(requests of lanes below *i*) and the head moves by
the total in the same cycle. The refill rule in the interface chapter keeps
at least 8 bits in every lane at every step, so a state update never waits
for a refill, and no buffer ever holds more than 39 bits.

A frozen cycle leaves every table read result as it was, since the macro's
clock gate is closed and ``rd_out`` holds. A re-read of the held address
would not serve, because a write or a disabled edge changes ``rd_out``.

Global stall
------------

The stall is decided in one cycle from registered state only, and freezes
every decoder, MAC, bank read and drain register in the next cycle. While a
tile is in progress two terms count: the window level after this cycle's
grants below min(``LANES``, words of the tile record not yet granted), and the
tile's bank not loaded. Two more count whenever the drain is about to start a
group, between tiles too: that group's scales not present, and, for a tile's
final group, no space in the output buffer. With no group waiting, as at idle,
no term holds. Between tiles the lanes wait idle, so the group-sum chain and
the drain finish the last group and its results leave.

The decision is replicated. Each region (each lane with its MACs, the bank
read, the drain) has its own stall register fed by the same few status bits,
and that register enables the region's clock gates. The freeze therefore
reaches thousands of flops through tens of gates, each driven by a register
whose output is early in the cycle. The window ingress, the bank loader, the
scale FIFO input and the output stream are never frozen.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Use
   * - lane tables
     - fakeram7_256x32
     - ``LANES``
     - two tensors' tables, one per half-word; one read a cycle; written
       only by a table record
   * - activation banks
     - fakeram7_256x32
     - 2
     - one column of four INT8 tokens a word; one loads while the other is
       read

A table record writes the same 256 words into every table, one write per
macro per cycle, and is taken only between tiles. The macro has no write
mask, so both halves are written together. Each macro has its own clock gate,
enabled by an advancing read or a write, so writes never wait for the stall.
A bank is released only after the broadcast register has taken the last
column of the releasing tile in an advancing cycle.

The kit's simulation model of fakeram7_256x32 ORs a write into the old word
and starts as X. The project keeps its own model (tb/fakeram7_256x32.v), in
which a write replaces the word, ``rd_out`` takes the old word on a write,
and an edge with ``ce_in`` low gives X. The sign-off configuration names it,
and every simulation uses it. The macro has a single timing view, so its
timing carries a 10% derate, and figures that rest on it are estimates.

Drain arithmetic
----------------

Group sums are 17-bit signed integers (32 x 8 x 128 = 32,768). At each group
end the ``LANES`` x 4 sums move to shadow registers that shift west to east
into the drain, one a cycle, so one multiplier and one adder serve the whole
array. Every lane receives the activation word through the same number of
registers, with the weights delayed to match, so all lanes end a group in the
same cycle and the 32 sums leave the chain in exactly 32 cycles. The drain's
pipeline is shorter than 32 cycles, so no partial sum is read before its
previous update has been written. After the last group of a tile each final
sum goes to the output buffer.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, func
     - Period, shift
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 941 ps
     - 10 ns
     - everything but the register ring node
   * - ``cfg_clk``
     - ``cfg_clk``
     - 5.0 ns
     - 10 ns
     - register ring node and its registers

In ``func`` the clocks are asynchronous. Commands cross to ``core_clk`` by a
toggle handshake through two-flop synchronizers, and the counters cross back
as a snapshot that is held while it can be read, with the read select taken
from the synchronized acknowledgement.

Each reset pin feeds a plain two-flop synchronizer in each of the two
domains, so that both its assertion and its release happen on a clock edge
of the domain. All registers reset synchronously, because no ASAP7 scan flop
has an asynchronous reset, and each ready output is ANDed with its domain's
synchronized reset after its register. A reset of one domain is synchronized
into the other as well and clears both ends of every crossing, so that a
command in flight is dropped instead of replayed or invented. The reset pins
are timed as asynchronous inputs with a bound on their paths to the first
synchronizer flop.

The minimum reset length follows from these synchronizers. Assertion reaches
a domain after at most three of its cycles, every register then needs one
edge, and the two ends of the command crossing must be in reset together.
Four cycles of the slower clock (20 ns with the functional clocks) cover
this, and the interface chapter states it as the minimum for each reset.

The ring segment's flops have no reset and keep passing data while
``core_rst_n`` is low.

Sign-off modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns). In ``test_mode``
the reset synchronizers are bypassed, so the reset pins act directly. Scan is
full. Every flop except those of the reset synchronizers is on one of 16
chains, stitched by location after the first global placement. A chain
crosses clocks only through a lockup latch and never ends on a synchronizer's
first stage. Clock gates are the kit's ICG cells with their test enable on
``scan_en``.

In ``shift`` both clocks come from one tester edge at the shift period, and
the ``cfg_clk`` edge at its pin may lead or lag the ``core_clk`` edge by at
most 2 ns. The register node's flops form one run inside a ``core_clk``
chain, which enters and leaves it through a lockup latch on the launching
clock. The latch is open while its clock is low, so it passes each bit at its
clock's falling edge and holds it until the next one. With the clocks in
phase each hop therefore has half a period (5 ns) of setup margin and as much
of hold margin, and the offset takes at most 2 ns of either, which leaves
each hop more than half of its margin. The shift constraints define both
clocks on the same edges and add the offset to the uncertainty between them,
so that sign-off times every hop for setup and hold at SS and FF. Only the
register node's functional crossings and the reset pins' bypass to the other
clock's registers keep a bound of one shift period without a hold check.

Timing budgets
--------------

The period is 941 ps with 28 ps of setup uncertainty and 8 ps of hold
uncertainty, at the slow corner for setup and at the slow and fast corners for
hold. Cells and nets carry 5% derates, early and late, and the macros 10%.
A register-to-register path therefore has about 870 ps of underated delay.
The lane loop starts at the macro's clock-to-output, 218 ps or 240 ps
derated, and has about 640 ps of underated delay left for the half-word
select, the mask, the add and the shift.

Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay
     - Left inside the block
   * - ``wgt_*``, ``scl_*``
     - 470 ps
     - 443 ps, less setup or clock-to-output
   * - ``act_*``, ``psum_*``
     - 376 ps
     - 537 ps
   * - ``ring_in``, ``ring_out``
     - 423 ps
     - 490 ps
   * - ``cfg_in_*``, ``cfg_out_*``
     - 2.25 ns of 5 ns
     - 2.72 ns
   * - every port in ``shift``
     - 4 ns of 10 ns
     - 6 ns

Every stream port has a register at the boundary, so each port path is a
buffer and a wire. The ring segment's two stages sit at about one third and
two thirds of the width, so each of its three hops spans about 65 um.

The clock tree is built to an insertion delay under 300 ps and a skew within
30 ps at the port registers, which sign-off holds to 5% of the period or 30 ps
of the mean.

Floorplan
---------

The block is a rectangle of 2.2:1 with its long edges north and south, the
outline given under Sizing. Data flows
from north to south: weights enter at the north edge, pass the window and
the lanes, and leave as results at the east end. Activations enter from the
south, and the reduction ring crosses the south part from west to east.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Band, north to south
     - Height
     - Contents
   * - ingress
     - about 13.6 um
     - ``wgt_`` registers under the north pins at the centre, the stream
       window with its grant and level registers at the centre, and the
       record parser; the scale FIFO at the east end under
       the ``scl_`` pins
   * - lane row
     - 42 um of macros
     - the ten macros upright, lanes as mirrored pairs [table MY][lane][lane]
       [table R0] with the bank pair at the centre, each macro's pin edge
       facing its lane's logic
   * - MAC row
     - 19.4 um
     - each lane's MACs below its macro and half strip, so the group-sum
       chain runs west to east in lane order
   * - ring band
     - the south 8.6 um
     - the ring segment's two flop clusters at one third and two thirds of
       the width, with the ring's wires on M4 and M6

The lanes and the ring segment are held there by placement regions that
the flow derives from the placed macros: each lane's decode registers in the
half of the logic strip at its macro's pin edge, its MAC registers below, and
the ring's two stages in clusters, so that each of the ring's three hops is
about 65 um. The stream window's grant and level registers, which take a
request from every lane, are held in a 30 um wide region at the centre of
the ingress band, so that the farthest lane is half the width away (run
closure-2p2). The logic that feeds only one region's registers joins that
region. The drain and the output buffer, about 2,500 registers, do not fit
beside the ``psum_`` pins once lanes 6 and 7 hold the east end, so they are
left to the placer, which puts them beside the bank column. The last hop of
the group-sum chain and the path to the ``psum_`` registers are register to
register.

The macros are fakeram7_256x32 (8.36 um by 42.0 um, pins on M4 along one long
edge). They stand upright (R0 or MY, never rotated) and block M1 to M4, so
M5 to M7 cross them. The ring band's wires use M4 and M6, so the macro row
starts above the band.

Signal routing uses M1 to M7. The power grid has M1 rails, M5 and M6
straps and M7 straps that are the block's supply pins. The top level's M8
connects to them. Each macro's M4 supply pins are strapped from M5. The
static IR limit is 3% per rail with 2.0 mW per table macro and 1.0 mW per
bank. The macro's Liberty already charges 1.345 pJ per clock edge, about
2.9 mW at 1.0625 GHz, so sign-off adds no extra macro power, and the
project's own check reads each macro's power in the IR run.

``core_clk`` enters at the north centre, and a trunk takes it to the middle
of the lane row, where the tree fans out to the region clock gates and the
flops. Each macro is clocked from its own gate beside it.

Vt: LVT and RVT cells are free, and SLVT cells are at most 25% of the cells
and used only where a path needs them.

RTL freeze
----------

The RTL is frozen at commit d792a4e, after the first full pass through
routing and sign-off called for no change. A later change to the RTL needs a
reason from a report, a review or a failing test. The outline at the freeze
was first applied to the core, which gave a die of 195.32 um by 91.26 um
(2.140:1). The die that the top level reserves is the 2.2:1 one given under
Sizing, 198.396 um by 90.180 um, and the layout was redone on it (run
closure-2p2).

Release 1.1 changes the frozen RTL once. A review of the table record in
the interface found that an entry with a bit count above 8 decodes to
unspecified results while nothing at the ports or registers tells the host,
although every other format error of the streams sets a sticky error bit.
A corrupt table record therefore gave wrong partial sums for every tile
until the next table record, unseen. ERRORS bit 3 (``table_count``) and the
two table flags close that gap. The change is the patch eco/rtl.patch on
the frozen RTL, so that rtl/ still builds release 1.0. Release 1.1 is laid out as an ECO on
release 1.0's routed layout (Release 1.1 below).

Release 1.2 changes it a second time. ID and PARAM read the same in
releases 1.0 and 1.1, and ERRORS bit 3 reads 0 on both until a bad table is
seen, so the top level's software cannot tell a clean table from a block
that does not check. PARAM bits 7:4 now give the release (``REVISION`` = 2,
doc/interface.rst). The change is eco/rtl_1_2.patch on top of release 1.1's
patch, and it is laid out as new metal over release 1.1 (Release 1.2
below). Releases 1.1 and 1.2 changed the testbench as patches too. Release
1.3 changes no RTL, and it holds the testbench whole in tb/ (Release 1.3
below).

Release 1.1
-----------

Release 1.1 adds ERRORS bit 3 and spare cells to release 1.0 as an ECO on
its routed layout. The top level integrates release 1.0's views, so release
1.1 keeps its die and core, every pin's shape, layer and edge order, and
every placed cell in its place. Only the new logic and the spare cells are
placed, in free sites, and only the nets of new cells are routed again.

No netlist or database is committed, so make rebuilds release 1.0's final
layout from rtl/ and the flow as before. eco/release_1_0.sha256 holds the
SHA-256 of release 1.0's final DEF and abstract. ``make start`` compares
the rebuilt files with it, and the ECO does not start when either differs.
After release 1.1's views are written, ``make eco-lef`` holds its abstract
to the same hash.

The changed RTL's logic is added to the start's netlist by
flow/release_1_1/logic.tcl, gate for gate, as 32 cells and four scan flops.
The two table flags and their update sit at the centre of the stream
window's table write registers. ERRORS bit 3 and its snapshot sit beside
bits 0 to 2 in the register ring node, and take their reset-or-CLEAR net and
their SNAPSHOT selects from the cells that update bit 0, whose type the
script checks first. The read of 0x17 is ORed into the input of bit 3 of the
ring's output register, which read 0 at that address before. The
synthesis of the changed RTL is the reference of the equivalence checks,
and the final netlist is also compared with the changed RTL.

Spare cells are placed for later metal-only changes, in 12 groups: each
lane strip with its MAC row, the drain, the ingress band, the register ring
node and the ring band. A group holds 31 cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Connection
   * - SDFHx1 scan flop
     - 4
     - D tied low, clock and scan enable of the region's flop that the group
       joins, stitched into that flop's chain just ahead of it
   * - NAND2x1, NOR2x1
     - 8 each
     - inputs tied low, output open
   * - INVx2
     - 6
     - input tied low, output open
   * - AO22x1 (the library has no multiplexer), BUFx2
     - 2 each
     - inputs tied low, output open
   * - TIELOx1
     - 1
     - drives the group's tied inputs

The 372 spare cells are 1.0% of release 1.0's 37,809 placed cells. A group
joins the chain at one of its region's scan flops within 20 um of the
region's centre whose chain neighbour is on the same clock, the one with the
most free sites in an 8 um window around it. Because the spare flops share
that flop's clock leaf, the chain's hold paths keep their clock skew, and
no hold repair is needed for them. Spare gates and their tie nets are
marked do-not-touch. The integration notes list the groups.

The ECO removes the fillers, places each new cell at its group's centre
(a cell inside a placement region joins the region's group) and legalizes
the new cells with every start cell locked; the stage stops if a start cell
moved. The wires of every net of a new cell are removed, and incremental
global routing and detailed routing route them again. The router may
reroute neighbouring nets to clear its violations. Fillers are placed last.

The new flops take their chain neighbour's clock leaf, so the ECO runs no
timing repair. The final stage times every register input on a net of a
new cell and stops below the ECO margins of 60 ps setup and 12 ps hold.
Every target of release 1.0 stands. Setup at SS keeps at least +60 ps and
hold at FF at least +12 ps in both modes (release 1.0 had +71.3 ps and
+16.2 ps), so that the 4 to 6 ps that hold loses in the top level's flat
timing stays inside the block. Sign-off's frozen check holds pins, pin
order, outline and placement to release 1.0's final layout. It does not
count fillers: a copy of release 1.0's final DEF with three fillers removed
passed it with no cell removed, and the same copy with one buffer moved by
one site failed it.

Release 1.2
-----------

Release 1.2 is a metal-only change on release 1.1: every cell keeps its
master, place and orientation, fillers and taps included, and the die,
core and pins stay, so the top level can take it as new masks over release
1.1's base layers. The start is release 1.1's final layout, rebuilt by make
from release 1.0 and the release 1.1 ECO. eco/release_1_1.sha256 holds the
SHA-256 of its final DEF and abstract, taken from a build of a clean
checkout of 7ee0491 whose placed cells, frozen figures and slacks equal run
release-1.1's (run start-1-1). ``make metal-start`` stops before the change
on a mismatch.

The revision field uses 18 of the ring node group's 31 spare cells
(flow/release_1_2/connect.tcl). The read of 0x01 is decoded from nets that
release 1.1's read of 0x17 built beside the node: the OR of the write,
response and hop count bits, the OR of address bits 39, 38, 37 and 35, the
synchronized reset release, and the port buffers of ``cfg_in_valid`` and
address bits 32, 33, 34 and 36. Five NOR2, three NAND2 and an inverter form
the qualified read, as the node's own read is qualified. Each bit k of 7:4
then takes the read ANDed with a constant and ORed into the input of
``out_data[k]``: an AO22 for bits 4 and 7, and two NAND2 and an inverter for
bits 5 and 6. The constant pin of a 0 bit stays on the group's tie net, and
that of a 1 bit takes the inverter on the tie net, so a later revision moves
one connection a bit. The spare table in the integration notes marks the
cells used and the tie points.

The existing router reroutes whole nets and moves neighbours, so the new
wiring is routed in a scratch database (flow/release_1_2/route.tcl). Every
existing net becomes special wiring there, which the router neither moves
nor reroutes. A pin that leaves a net takes the shapes on it with it, and
the wire behind it back to the next branch, on M1 to M3 only. A net that
gains pins keeps its wire: the new pins join a net of their own whose port
is a 60 nm piece of the tapped net's M2 or M3 wire nearest them. A net
whose whole wire served only the pins that left it (three response inputs)
is routed again from its driver. The router works on M2 and M3. Its
markers between a tapped net and its tap net are counted apart, because in
the layout the two are one wire; any other marker stops the stage.
flow/release_1_2/splice.py then removes the cut shapes from the layout,
checking each against the routing stage's list, and adds the wiring of
the tap nets, the rerouted nets and the new nets.

The final stage checks the wiring of every net by metal (taps overlap the
tapped wire, and a cut net may keep a dead end on the layers that stay),
runs the router's rule check over the changed area, and times the changed
register inputs against 60 ps setup and 12 ps hold. Sign-off's frozen check
holds base layers, pins, pin order, outline, and M4 to M7 with V3 to V6, a
list fixed before the first run. Every target of release 1.1 stands, and
the abstract stays byte-identical to release 1.0's.

Release 1.3
-----------

Release 1.3 changes no cell, wire, pin or mask. Its final DEF and abstract
are release 1.2's, rebuilt by make and held to eco/release_1_2.sha256. The
hashes were taken from run start-1-2, a clean checkout of 59c58f8 whose
sign-off passed with every figure of run release-1.2 (only the bench's
simulation time differs). ``make metal-held`` stops before the GDS and the
views when the rebuilt DEF differs, and ``make metal-lef`` holds the
abstract after the views are written. The GDS carries its write time, so it
is not hashed; it is streamed from the held DEF by the unchanged script.
Sign-off keeps release 1.2's frozen table against release 1.1.

The testbench gains directed phases for the mutants that the draws with
seeds 2 to 9 found uncaught, and for commands and snapshots with
``core_clk`` slower than ``cfg_clk`` (tests/README.rst, Directed phases).
They are phases of existing runs, because sign-off's bench takes twelve
runs, and each was seen failing on its mutant. The testbench is now a
committed source in tb/: the main module and its included files of
phases. Two mutants change TILES only above 131,071 tiles, which would take
about 33.8 million core cycles, so they stay long-counter survivors.

One new test fails on release 1.2's RTL. After a tile record whose *N* is
far above the refill rule's count, the weight stream stops and the tiles
after it are lost, while the interface leaves only that tile and the next
unspecified. Release 1.3 changes no RTL, so the test is the kept run
``test=overlong`` outside the sign-off runs (``make fault-runs``), the
pending list names the fault, and the fix is the next release's.

Sign-off's DRC checks 40 of the die's 200 windows in a draw, and ``make
drc-coverage`` draws further seeds on the held layout to check the rest
(runs/release_1_3.rst). The hand-off views gain timing models written from
the shift constraints at SS and FF, so the top level can time scan shift
through the block, the reset bypass to the ready outputs included. The
views check compares them with flat timing in shift mode, within 2 ps at
every port except the reset pins' hold checks, which are pessimistic
(integration notes, Scan shift timing). The functional models stay
underated.

Release 1.4
-----------

Release 1.4 fixes the over-long record fault that release 1.3's kept run
found, reports records of the wrong length in ERRORS bit 4
(``refill_count``) and reads ``REVISION`` 4 (interface, Records of the wrong
length and Registers). It is a base-layer ECO on release 1.2's final
layout, rebuilt by make and held to eco/release_1_2.sha256, so the die,
core, pins and abstract stay those of release 1.0.

In release 1.2 the window aligns the head to the next beat boundary when
the next tile loads, which skips only the padding of a record's last beat.
A record with more words than its tile grants leaves whole beats in the
window, and the next tile decodes them. When they do not fit, the parser
waits for window space that only a grant or a load can free, the next
header is never taken, and the stream stops one cycle after step 256
(runs/release_1_4.rst, Cause).

The fix drops by count. In the cycle of step 256, when no grant is made,
the window registers the next load's head slot (``load_slot_q``) and the
number of words that the load cuts (``load_cut_q``): the record's words not
granted, rounded up to its last beat, when every beat of the record is in
the window. When beats are still to come, the parser enters a drop state
that takes them without waiting for window space, and the registers take
the whole level, since every word in the window is then the record's. The
next record's beats already in the window lie beyond the cut and stay. A
short record is found from a registered copy of each grant cycle's request
count and word limit, compared a cycle later, so no new endpoint is fed
from the late requests. Both cases raise one registered event
(``refill_error_q``) in the cycle after step 256.

A load never coincides with a grant, so the RTL forms every loop register's
value at a load (the level, its seventeen compares with the thresholds, the
two compares with the words left, the head and its slot selects) from
registers only, apart from the grant terms. Every other cycle keeps release
1.2's expressions, and the load's stall term is formed likewise. The change
is eco/rtl_1_4.patch, applied after releases 1.1's and 1.2's patches to a
copy of rtl/.

The change is written on the layout netlist's own nets in two parts. The
first (scripts/eco_load_terms.py) adds the load terms, a small block
synthesized on its own from eco/load_terms_1_4.v, and puts a select in
front of each of the 42 loop register inputs that a load changes: the load
term while ``load_q`` is high, the layout's own input otherwise. It also
gives the window's stall term at a load its new value. The grant loop thus
keeps its own logic and gains one gate. The second part
(scripts/eco_cones.py) copies from the patched RTL's synthesis the fan-in
cones of the registers that are still changed, the parser, the new
registers and ERRORS bit 4, ending each cone at nets whose function the
layout already has and patching internal nets where that is smaller. make
compares the whole change with the synthesis at every register and port,
and holds it to the committed change list eco/change_1_4.tsv.

The ECO removes the fillers, places each new cell at the centre of the
existing pins it connects, legalizes the new cells with every start cell
locked, and stitches each new flop into the scan chain of the nearest flop
of its module on a free-running clock leaf, at most two new flops a leaf.
Repair then sizes and buffers the new cells and nets only, with a fan-out
limit of six on the new nets, and every start cell in the fan-in of a loop
or changed endpoint with under 90 ps of setup slack takes the fastest threshold
voltage of its footprint in place. Such a swap moves no wire and no pin,
and the frozen check counts it as a resize. The stage then times the change
at placement against 60 ps setup at SS and 12 ps hold at FF in both modes.
Only the nets of new cells and reconnected pins are routed again, the start's
fillers are put back wherever no new cell stands, and the final stage times
every loop and changed endpoint against the same bars.

Release 1.5
-----------

Release 1.5 adds a speed grade of release 1.4, the level
``gemv_engine_1g2``: a new layout of release 1.4's RTL closed at 833 ps
(``core_clk``, 1.2 GHz) at the slow corner, for a top level whose core clock
runs at 1.2 GHz. It keeps release 1.4's die, core, pins and pin order, so
that the top level places it in release 1.4's slot. Release 1.4 stays the
block at 941 ps, and ``make signoff`` still builds it through its chain of
ECOs, held to its hashes.

What stays equal to release 1.4:

- the RTL (rtl/ with the patches of releases 1.1, 1.2 and 1.4), so ID and
  PARAM (0x48), every output's value and cycle, and the testbench with its
  workload figures;
- the top module ``gemv_engine``, its ports, clocks, modes, reset
  synchronizers and crossings;
- the die (198.396 um by 90.180 um), the core, every pin's layer and
  position, and the pin order, which sign-off's frozen check holds to
  release 1.4's final layout;
- the external delays in nanoseconds, the uncertainty and the derates;
- the power grid, the macro row, and 16 scan chains with lockup latches.

The grade has its own synthesis, floorplan regions, placement, clock trees,
routing and views. It builds in build/gemv_engine_1g2 by the rules of the
first flow (``make g12-final``), with the grade's settings
(flow/grade_1g2/settings.tcl) on top of the block's.

Clock and budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` has a period of 833 ps in ``func``, ``cfg_clk`` keeps 5.0 ns,
and both run at 10 ns in ``shift``. The grade's constraints
(constraints/gemv_engine_1g2_func.sdc and gemv_engine_1g2_shift.sdc) and
design file (eco/design_1g2.json) are generated from release 1.4's by
scripts/grade_constraints.tcl. Only the period and the values taken from it
change: the clock, the three bounds of one core period (the reset pins and
the two crossings) and the test ports' delay at 40% of the period
(333.2 ps). ``make grade-constraints-check`` holds the files to that
difference in CI. Release 1.4's constraints and design file stay
byte-identical, because every stage of its chain hashes them.

A register-to-register path has about 767 ps of underated delay. The lane
loop starts at the macro's clock-to-output, 240 ps derated, and has about
538 ps left for the half-word select, the mask, the add and the shift.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay
     - Left inside the block at 833 ps
   * - ``wgt_*``, ``scl_*``
     - 470 ps
     - 335 ps, less setup or clock-to-output
   * - ``act_*``, ``psum_*``
     - 376 ps
     - 429 ps
   * - ``ring_in``, ``ring_out``
     - 423 ps
     - 382 ps
   * - ``cfg_in_*``, ``cfg_out_*``
     - 2.25 ns of 5 ns
     - 2.72 ns
   * - every port in ``shift``
     - 4 ns of 10 ns
     - 6 ns

Each port path thus has 108 ps less inside the block than at 941 ps. The
bars are release 1.4's: setup met at SS in ``func`` with TNS 0, hold met at
SS and FF in both modes with at least +12 ps at FF, insertion under 300 ps
and skew within 30 ps at the port registers, SLVT at most 25% of the cells,
static IR drop at most 3% per rail and the die at most 17,900 um2. The IR
analysis takes the macros' power at 1.2 GHz, 2.26 mW per table and 1.13 mW
per bank, and the project's macro power check holds each macro to those
figures in the sign-off power run.

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The trial at 833 ps (run grade-trial, runs/grade_1g2_trial.rst) placed
release 1.4's RTL on release 1.0's floorplan unchanged and measured every
path class at placement. Each class met the period with at least 21.9 ps,
the grant loop with 41.8 ps, and the routed trial passed sign-off's timing.
No report called for moving a macro, a lane or ring region or the window's
region, so the grade keeps release 1.0's macro row, its lane and ring
regions and the window's place at the centre of the ingress band.

Two changes come from the plan. The stream inputs' first registers stand in
strips along the north edge under their pins, so that each input is a short
hop from its pin and the way to the logic lies between registers:

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - Box (um)
   * - ``stream_ingress``
     - the two ingress beats (``u_ingress[0..1].beat_q``, 258 flops) and
       the ingress pointers, count and ready (263 flops)
     - 76.52 to 122.04 by 83.16 to 88.02
   * - ``scale_input``
     - the scale FIFO's boundary register, valid and ready (34 flops)
     - 177.71 to 196.24 by 86.40 to 88.02
   * - ``window_control``
     - the window's grant, level and select registers (99 flops)
     - 78.25 to 120.15 by 75.60 to 82.08

Each strip spans its pins and 10 um on each side, and is as tall as its
flops need at a density of 0.45. The inputs' minimum delay is 0 ps, so a
register close to its pin needs a hold buffer on almost every input, and
the first strips, at 0.70 with 1 um and 6 um of margin, left the repair no
room for them: after the clock tree's repair hold was missed by 26.7 ps and
19.6 ps, in the second run at 270 boundary registers (runs
grade-boundary-1 and grade-boundary-2, runs/release_1_5.rst). The
window's region now ends below the ingress strip and is 42 um wide, so that
its cells keep a density near 0.54.

Each strip also holds its ports' buffers, so that an input runs from its
pin through its buffer to its register inside the strip.

The grade's repair differs from the block's in two settings. Slew repair
aims at 62% of the library limit (about 200 ps) in place of 90%, because a
reset bypass net of 103 um to the scale FIFO's ready logic reached 230 ps
(run grade-1). The last hold repair, on the extracted routes, aims at
+18 ps in place of +12 ps, since the trial's sign-off read +12.6 ps at FF
against the bar of +12 ps.

The layout has twelve spare cell groups from the start, the groups of
release 1.1: one in each lane's MAC row, the drain, the stream window's
words, the register ring node and the ring band, each with four scan flops,
26 gates and a tie cell (372 cells, about 1% of the placed cells). They are
created after the scan chains are stitched, each ahead of a region flop near
the group's centre on that flop's clock, so the spare flops are on the
region's chain, and they join that flop's placement region.

Release 1.6
-----------

Release 1.6 adds the level ``gemv_engine_lp``, a new layout of release
1.4's function at 941 ps that draws less power in the sustained workload.
It keeps release 1.4's die, core, pins, pin order and mean clock arrival at
the port registers, so that the top level takes it in release 1.4's slot
without a change. Release 1.4 stays the released block and the 1.2 GHz
grade of release 1.5 stays as it is.

What stays equal to release 1.4:

- every output's value and cycle, ID and PARAM (0x48), the testbench with
  its workload figures, the top module ``gemv_engine`` with its ports,
  clocks, modes, reset synchronizers and crossings;
- the constraints (release 1.4's SDC pair, unchanged) and the bars of
  release 1.4's limits, with the workload power at TT as a further goal of
  at most 45.3 mW;
- the die, the core, every pin's layer and position and the pin order, held
  by sign-off's frozen check against release 1.4's final layout;
- each clock's mean arrival at the port registers, within 5 ps of release
  1.4's at SS and FF (``core_clk`` 190.7 ps and 116.1 ps, ``cfg_clk``
  111.8 ps and 66.0 ps, sign-off's clocks check), because the inputs'
  minimum delay is 0 ps and the top level balances its tree against it;
- the power grid, the macro row, the placement regions, and 16 scan chains.

The level's RTL is release 1.4's with five patches (eco/rtl_lp_*.patch),
each proved equal to release 1.4's module (``make lp-proofs``). Its design
file, eco/design_lp.json, is release 1.4's with the level's sources
(build/eco/src_lp), generated by scripts/level_design.py and held to that
difference in CI (``make lp-design-check``). The level builds in
build/gemv_engine_lp by the rules of the first flow with its settings
(flow/lp/settings.tcl) on top of the block's, and signs off with
signoff/gemv_engine_lp.toml.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.4 draws 47.36 mW in the workload at TT (runs/power_1_4.rst). The
ten macros take 26.77 mW, their 1.29 mW of leakage included, and the
standard cells 20.59 mW, of which 0.04 mW is leakage. The macros' Liberty
charges each clock edge, and the workload reads every table and a bank on
almost every cycle, so their share follows from the function. Half of the
standard cells' power is clock: the tree and its gates take 4.68 mW, and
the flops' clock pins about 5.5 mW. Of the clock-pin power of the register
groups, 2.10 mW is spent in cycles in which the group keeps its value. The
largest such groups, and what the level does with them:

.. list-table::
   :header-rows: 1

   * - Register group
     - Idle while clocked
     - Idle cost
     - Change in the level
   * - ``u_lane[*].u_mac.sum_q`` (544 bits)
     - 49.3%
     - 0.315 mW
     - a gate that stays shut while the products are zero
   * - ``u_lane[*].u_mac.shadow_q`` (544 bits)
     - 42.3%
     - 0.282 mW
     - a gate that stays shut while the chain and its input hold zeros
   * - the register node's counters and snapshots (14 groups, 448 bits)
     - 98% to 100%
     - 0.503 mW
     - a gate for each counter, opened by its event, clear or reset, and one
       for the snapshots, opened by a snapshot
   * - ``u_window.pending_states_q`` (128 bits)
     - 99.6%
     - 0.150 mW
     - a gate opened by a tile header's states
   * - ``u_lane[*].u_mac.product_q`` (384 bits)
     - 26.5%
     - 0.123 mW
     - none: the products change on most steps
   * - ``u_lane[*].u_decode.second_q`` (64 bits)
     - 98.2%
     - 0.074 mW
     - a gate opened by a load
   * - ``u_window.table_data_q``, ``u_banks.write_data_q``
     - 98% to 99.9%
     - 0.08 mW
     - gates opened by a table word and by an accepted activation word

Each gated register keeps its own enable in its always block, so an edge
that the gate lets through while its register would hold (scan shift, or a
gate opened by a wider term) changes nothing. The gates use the project's
clock gate wrapper, whose test enable is ``scan_en``.

Clock tree. The tree aims at 60 ps of slew at the clock pins at SS (about
40 ps at TT, where sign-off's limit is 60 ps). Against the builder's aim
from the libraries this leaves out a level of buffers on most branches, and
the mean arrival at the port registers comes out at release 1.4's, which a
tree of smaller buffers (BUFx4 and BUFx8 only) missed by about 40 ps
(run lp-tree, runs/release_1_6.rst). The flow's ``cfg_clk`` tree is two levels
deep and reached the register node's port registers 19.6 ps earlier at SS
than release 1.4's, so a BUFx16f follows its root buffer (run lp-6: 109.9 ps
at SS and 66.1 ps at FF against 111.8 ps and 66.0 ps).

Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, so the hold
chains on the inputs, ``ring_in``'s 288 bits among them, switch fewer cells.
These cells switch slowly by design, and the worst slew at SS, at a ring
flop's D pin behind one, is above release 1.5's target of about 200 ps
while within the library's 320 ps (runs/release_1_6.rst, Slew). Later ECO
rounds on the routed block put one delay cell before each end under 18 ps of
hold at FF, because sign-off's extraction read a ring input 4.3 ps below the
flow's.

Levers that were tried and not kept are listed in runs/release_1_6.rst:
clock gates inferred by synthesis, power-weighted synthesis, downsizing for
power at the +60 ps setup margin, and a wider spacing rule on the clock nets.
Raising Vt is not a lever at TT, where the standard cells leak 0.04 mW.

Release 1.7
-----------

Release 1.7 closes the open items of the grade and the level by ECO on
their held layouts and keeps every other figure. Release 1.4 stays the
released block, untouched. Each ECO is a stage of its own
(flow/release_1_7/) that reads its level's final DEF only after make has
rebuilt it to its held hash (eco/release_1_5.sha256, eco/release_1_6.sha256),
writes a folder of its own and is held by a hash of its own
(eco/release_1_7_1g2.sha256, eco/release_1_7_lp.sha256). No file that an
earlier stage hashes is changed, so releases 1.0 to 1.6 still rebuild to
their hashes. The levels keep their names, locked limits, pins, pin order
and outline, and their configurations point at the ECOs' results.

The grade
~~~~~~~~~

Release 1.5's layout hung the drain's four spare flops on a leaf behind
``u_drain.u_partial[11].u_gate``, a write gate that stays shut through
reset, so the flops keep their power-up state and sign-off's equivalence
check could not take ``spare_drain_flop3`` as constant. Of the grade's 48
spare flops only these four pass a gate that can be shut in reset. The lane
gates and ``u_drain.u_gate`` are held open in reset, and the other spares
have no gate.

Release 1.7 is a metal-only change. The four flops take the write gate's
own input clock (``clknet_leaf_29_core_clk``). Clocked ahead of the gate,
the last spare launches about 44 ps before ``u_drain.u_partial[11].sum_q[13]``,
whose SI it drives, and that path would keep only +1.6 ps of hold at FF, so
its scan connection passes the group's two spare buffers
(``spare_drain_buf0`` and ``spare_drain_buf1``, no inversion). The other
candidate, a leaf of ``u_drain.u_gate``, missed hold on the path into the
group's first spare. Every cell keeps its place, orientation and master. The
new wiring is routed in a scratch database with every other net held and
spliced into release 1.5's DEF on M1 to M4 and V1 to V3. The frozen check
holds base layers, pins, pin order, outline and M5 to M7 with V4 to V6 to
release 1.5's final DEF, and each clock's mean arrival is held within 2 ps of
release 1.5's as goals. doc/spares_1g2.rst lists the cells and wiring used.

The level
~~~~~~~~~

The level's constraints for release 1.7 are release 1.4's pair with one
line after the loads, ``set_max_transition 200 [current_design]`` (ps, that
is 0.200 ns), so that sign-off measures every slew against the target.
scripts/level_constraints.tcl writes them and ``make
level-constraints-check`` holds them to that difference. On release 1.6's
layout 167 pins at SS were over 200 ps, on the nets of three kinds of
drivers: the ``cfg_out_data`` and ``ring_out`` output buffers, which drive a
long wire and the port's 10 fF, and the ``ring_in`` input buffers, which
release 1.6's hold repair had shrunk to HB1xp67 delay cells.

The ECO is a base-layer change. Each such driver takes the smallest buffer
that brings its net under 165 ps on the start's extraction, and a net whose
largest buffer is not enough gets a BUFx6f repeater halfway. The delay that
hold needs then goes back as HB1xp67 cells beside their sinks, each driving
only its sink's pin. A final hold round at FF, in both modes and with every
slew bounded at 200 ps, pads each end that the flow's timer reads under
20.9 ps. That floor is the 12 ps bar plus 8.9 ps, the most by which the
flow's timer read any end under 40 ps above sign-off on release 1.6's
layout: its extraction reads about 10% more capacitance than sign-off's,
and its choice of reference register for the input delays differs
(runs/release_1_7.rst, Correlations). New and grown cells are legalized with
every other cell locked, only their nets are routed again, and the clock
tree's wiring is held. The power goal of 45.3 mW binds ahead of the slew
target.

The level's views, its clock report and its floorplan check read release
1.4's pair. The flow's constraint reader stops on the timer's own lookup of
the design's name in the transition bound, that reader is an input of every
earlier stage, and the bound changes no timing arc.

The clock report
~~~~~~~~~~~~~~~~

``make clock-report`` now measures as sign-off's clocks check does: every
register of the clock with macros and clock gates left out, each latency
at the midpoint of its early and late arrival, and sign-off's extraction
per corner where a sign-off run is given. Before, it averaged the late,
derated arrival at the port registers only, which read ``cfg_clk`` 7.8 ps
and ``core_clk`` 11.9 ps above sign-off on release 1.4. Insertion and skew
are still bounded at the port registers (300 ps and 30 ps).

Release 1.8
-----------

Release 1.8 fixes the start of a tile on a bank that the tile before it
releases, and relates the two clocks in scan shift (interface, Activation
stream; Clocks, resets and modes above). The RTL change is
eco/rtl_1_8.patch, applied after release 1.4's patches for the block and
the grade and after the level's patches for the level. Each delivered
layout takes it as a base-layer ECO on its held layout: release 1.4's, and
the grade's and the level's release 1.7 layouts. One set of stages
(flow/release_1_8/) serves the three, each in a folder of its own with its
level's constraints and settings, and each result is held by a hash of its
own (eco/release_1_8.sha256, eco/release_1_8_1g2.sha256,
eco/release_1_8_lp.sha256). No file that an earlier stage hashes is
changed, so releases 1.0 to 1.7 still rebuild to their hashes, and the
levels keep their names, locked limits, pins, pin order, outline and
abstract.

The bank release
~~~~~~~~~~~~~~~~

The last column of a releasing tile enters the broadcast register in the
cycle in which the lanes finish the tile, and ``loaded_q`` drops the bank
only at the end of that cycle. The start term of ``tile_control`` reads
``bank_loaded[pending_bank]`` in the same cycle, so a tile on the same bank
started at once. It then read the bank while the reload wrote it, or the
released data when no reload came.

``activation_banks`` now keeps ``releasing_q``, one bit per bank, set when
a tile with release loads (``tile_load_q``) and cleared with the bank's
loaded flag at the release. ``bank_loaded`` is ``loaded_q`` without the
flagged banks. The next tile on that bank therefore waits idle, with
``STALL_BANK`` counting, until the reload's 256 words are written. A tile on
the other bank, or behind a tile without release, starts as before.

The ECO
~~~~~~~

The change is written on each layout's own nets as in release 1.4, by
scripts/eco_cones.py from the level's synthesis of its patched RTL, with
the new cells named ``eco18_``. On each level it is 11 cells, two of them
the ``releasing_q`` flops, and one patch point: the internal net that feeds
the start term takes its new value, which fixes the 44 changed endpoints
behind it (45 on the level, whose ``STALL_BANK`` counter has a clock gate).
The driver of the old value stays in place unread, since the frozen
placement keeps every start cell. make compares the change with the
synthesis at every register and port and holds it to the committed lists
eco/change_1_8.tsv, eco/change_1_8_1g2.tsv and eco/change_1_8_lp.tsv.

Placement, scan, repair, routing and the bars follow release 1.4's ECO.
The new flops join chain 6 beside a flop of ``u_banks`` on a free-running
leaf. Start cells on paths into the change may take the SLVT flavour of
their master in place, which the grade needed for 33 cells. The bars are
60 ps of setup at SS and, at FF in both modes, 12 ps of hold on the block
and the grade and the level's floor of 20.9 ps. Only the nets of the change
are routed again. The level holds the wiring of every other clock net while
the router runs, as in its release 1.7 ECO. On release 1.4 and the grade
the held shapes, with their rule's extra spacing, conflict with signal wires
of the full route, and the router then moved about 1,000 nets far from the
change, so there the clock wiring is not held and the router moves three
nets or fewer beyond the change (runs/release_1_8.rst).

The shift constraints of release 1.8 are new files
(constraints/gemv_engine_shift_1_8.sdc and the grade's and level's
versions, written by their generators), because the stages of earlier
releases read the old ones.
