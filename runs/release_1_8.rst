Release 1.8: the bank release fix and related shift clocks
==========================================================

Release 1.8 fixes a tile that started on a bank in the cycle in which the
tile before it released that bank, and relates the two clocks in scan
shift. The RTL change is one flag per bank in ``activation_banks``
(eco/rtl_1_8.patch), and each of the three delivered layouts takes it as a
base-layer ECO on its held layout (flow/release_1_8/). Each ECO reads its
start only after make has rebuilt it to its held hash, and each result is
held by a hash of its own:

.. list-table::
   :header-rows: 1

   * - Layout
     - Start (held hash)
     - Result (held hash)
   * - block
     - build/gemv_engine_1_4/6_final.def (release 1.4)
     - build/gemv_engine_1_8/6_final.def (``a6ec3101``)
   * - grade
     - build/gemv_engine_1g2_1_7/6_final.def (``b23010de``)
     - build/gemv_engine_1g2_1_8/6_final.def (``bf4f219e``)
   * - level
     - build/gemv_engine_lp_1_7/6_final.def (``7d4b38c3``)
     - build/gemv_engine_lp_1_8/6_final.def (``9df12c41``)

The runs named below are in runs/README.rst.

The bank release
----------------

With every stream at full rate, a table record, loads 0 (bank 0) and 1
(bank 1) with load 2 (bank 0) right behind them, tile A on bank 0 with
release and tile B right behind it on bank 0: in the cycle in which the
broadcast register takes A's column 255, ``release_now`` is high in
``activation_banks``, and the start term of ``tile_control`` still reads
``bank_loaded`` as 2'b11, because ``loaded_q`` drops bank 0 only at the end
of that cycle. B loads in the next cycle, the reload's first beat is taken
in the same cycle, and B reads bank 0 while the loader writes it. With the
RTL's assertions off, B's results are those of load 0 (at full rate B's
reads stay one column ahead of the writes), where load 2's are right, and
ERRORS stays 0. With no reload, B starts at once on the released data.

The fix keeps ``releasing_q``, one bit per bank, set by a releasing tile's
load and cleared at its release, and takes it out of ``bank_loaded``. The
testbench's new phases ``bank_reload`` and ``bank_reload_late``
(eco/bench_1_8.patch, ends of ``test=layer``) check B's results against
load 2's and ``STALL_BANK``: 257 with the reload offered at once, and no
result of B for 4,000 cycles with the reload held, ``STALL_BANK`` rising in
every cycle and 4,331 at the end. Both phases fail on release 1.4's RTL and
on the level's (the assertion in ``activation_banks`` stops the run; with
assertions off the bench's own result checks fail) and pass with the fix,
in the simulator and in Verilator as sign-off builds it, and at ``LANES`` 6
and 7 on scratch copies.

The ECO
-------

The change comes from each level's synthesis of its patched RTL, written on
the held layout's nets by scripts/eco_cones.py (prefix ``eco18_``): 11
cells, two of them the new flops, and one patch point that gives the start
term its new value for the 44 changed endpoints behind it (45 on the level,
whose ``STALL_BANK`` counter has a clock gate). Every register, clock gate
enable, macro input and port of the changed layout equals the synthesis in
the change's compare (0 differ, 0 missing).

Run release-1.8-eco-0 routed the change on the grade and the level with
release 1.4's route stage. The grade passed with one net rerouted beyond
the change (the new flops' clock leaf), but the router rerouted 36 nets on
the level, clock trunks among them, and a drain register went from 60.2 ps
to 59.5 ps at SS, under the ECO's 60 ps bar. Run release-1.8-eco-1 then held
the wiring of every clock net that the change left alone while the router
ran, as the level's release 1.7 ECO does, on all three. On release 1.4 and
the grade the held shapes, with their rule's extra spacing, met signal
wires of the full route: the router's first pass on release 1.4 found 1,182
violations, cleared them, and moved 1,034 nets (the grade 1,003) far from
the change. Run release-1.8-eco-2 holds the clock wiring on the level
only:

.. list-table::
   :header-rows: 1

   * - Figure (flow's timer, extracted)
     - Block
     - Grade
     - Level
   * - Cells added, resized in place, moved
     - 11, 0, 0
     - 11, 33 (to SLVT), 0
     - 11, 0, 0
   * - Nets routed again, of them beyond the change
     - 27, 3
     - 29, 1
     - 28, 3
   * - Worst setup at SS, start and final (ps)
     - 59.6, 59.6
     - 59.5, 59.5
     - 60.2, 60.2
   * - Worst hold at FF, start and final (ps)
     - 17.0, 17.0
     - 17.9, 17.9
     - 20.9, 20.9
   * - ``u_control.load_q`` setup at SS, start and final (ps)
     - 435.0, 432.7
     - 184.9, 184.9
     - 236.1, 237.2
   * - ``releasing_q`` setup at SS, hold at FF (ps)
     - 443.5, 26.8
     - 424.5, 31.1
     - 349.7, 29.6
   * - Hold cells
     - 0
     - 0
     - 0
   * - SLVT share
     - 6.3%
     - 6.2%
     - 5.5%

The worst setup ends are the start's own (a drain multiplier register on
the block, a lane's group sum on the grade), unchanged by the ECO.

Shift clocks
------------

The shift constraints declared ``core_clk`` and ``cfg_clk`` asynchronous,
bounded each direction by 10 ns ignoring latency and cut hold, and no
document gave their phase. The register node's flops are one run inside a
``core_clk`` chain, entered and left through a lockup latch on the
launching clock, open while that clock is low. With ``cfg_clk`` 5 ns after
``core_clk`` each latch passes its bit at the instant at which the next flop
of the other clock samples. Release 1.8 states that both clocks come from
one tester edge with ``cfg_clk`` within 2 ns of ``core_clk`` at the pins,
and constraints/gemv_engine_shift_1_8.sdc defines both clocks on the same
edges with the 2 ns added to the uncertainty between them (2028 ps setup,
2008 ps hold). The 10 ns bound without hold stays on the reset pins into
their synchronizers, the reset pins' bypass into the other clock's
registers and the register node's functional crossings.

The hops on release 1.4's held layout, timed by the layout tool on its
extraction (run shift-clocks-1-8):

.. list-table::
   :header-rows: 1

   * - Hop
     - Before: setup SS / FF (ps)
     - After: setup SS / FF (ps)
     - After: hold SS / FF (ps)
   * - ``scan_lockup_0_0`` (``core_clk``) into ``u_config.out_data[23]``
     - 9,790.5 / 9,904.2
     - 2,670.7 / 2,816.1
     - 3,187.6 / 3,090.3
   * - ``scan_lockup_0_1`` (``cfg_clk``) into ``u_lane[0].u_decode.buffer_q[5]``
     - 9,683.6 / 9,856.1
     - 2,705.9 / 2,865.3
     - 3,140.9 / 3,036.6

Before, hold was not checked. With no offset the hops keep 4.67 to 4.87 ns
of setup and 5.04 to 5.19 ns of hold, half a period as expected, and the
grade's and the level's layouts give the same within 0.25 ns. The scan shift
simulation flushes every chain with ``cfg_clk`` at +2 ns and at -2 ns; at
exactly half a period (5 ns) chain 0 loses 123 of 1,032 bits, so the check
is seen failing. A zero-delay simulation cannot tell 2 ns from 4.9 ns, so
the margin rests on the timing.

Sign-off (run release-1.8)
--------------------------

``make signoff``, ``make g12-signoff`` and ``make lp-signoff`` ran with
``--record`` from a clean checkout of 673c716 with an empty build folder.
Each rebuilt every earlier release to its hash and release 1.8's ECO to its
own, wrote the GDS and views, and signed the result off; the record
(runs/signoff.csv) was then committed. Release 1.7's and release 1.4's rows
are kept, copied unchanged, in runs/signoff_1_4_1_7.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block
     - Grade
     - Level
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Setup at SS, func (ps)
     - +71.4
     - +65.2
     - +68.2
   * - Hold at SS and FF, both modes (ps)
     - +38.1, +16.2
     - +35.9, +17.7
     - +39.3, +19.9
   * - Lockup hops in shift: least setup, least hold (ps)
     - 2,673.4, 3,031.8
     - 2,704.8, 2,939.7
     - 2,755.7, 2,951.3
   * - Mean arrival at SS, ``core_clk`` and ``cfg_clk`` (ps)
     - 190.7, 111.8
     - 201.7, 95.8
     - 194.2, 109.5
   * - Workload power at TT (mW)
     - 47.37
     - 53.74
     - 45.23
   * - Placed cells, synthesized cells
     - 38,603, 29,395
     - 39,644, 29,987
     - 40,234, 29,744
   * - Exceptions, excepted endpoints (release 1.7's record)
     - 22, 2,940 (14, 2,024)
     - 22, 2,940 (14, 2,024)
     - 22, 2,986 (14, 2,054)

Every other figure of the three stays within rounding of its release 1.7
record (release 1.4's for the block): the bench's workload figures, with
the two new ones at 32 and 128, IR drop, clock insertion and skew at the
port registers, wire length within 0.1%, and the level's worst slew at SS
(195.9 ps). The exceptions grow from 14 to 22 because the shift mode now
names each crossing's start and end where it bounded both clock pairs as a
whole; the endpoints they cover are the register node's crossings and the
reset pins' bypass, and no lockup hop is among them.

The project's own checks pass on the block and the level: floorplan and
scan targets, clock insertion and skew, scan shift through every chain at
+2 ns and -2 ns, no unknown control output after reset, the cell report,
the macro power, the views against the layout, and the proof of the final
netlist against the patched RTL. On the grade they pass but for the views
check, whose six shift-model items at ``scl_ready``, ``scl_valid`` and
``core_rst_n`` carry release 1.5's figures (15.1, 16.4, 15.1, 5.1, 9.5 and
4.7 ps, signoff/pending, ``tool:``); the model writer's fault was tried again
and stands.

A first attempt at these runs in the working build ran six sign-offs at
once with the clean checkout's; the memory ran out, and the kernel ended the
grade's working run and the level's first clean run. The level's clean run
was started again alone, with three threads, and passed; nothing of the
ended runs is used here. Under that load the working build's proof of the
grade's final netlist ran out of its 900 s budget (no answer, counted as a
failure there); in the clean run it proved the netlist equivalent.

DRC of the changed windows
--------------------------

Sign-off's deck checks 40 of the die's 200 windows a draw, and which ones a
seed draws depends on the layout: seeds chosen from the windows that earlier
draws recorded over the changed windows reached most of them, but not all
(seed 234 left window 0,0 of the grade and seed 125 window 8,6 of the
level). Every draw on release 1.8's three GDS was clean (0 violations):

.. list-table::
   :header-rows: 1

   * - Layout
     - Windows with changed shapes
     - Draws
     - Drawn
     - Not drawn
   * - block
     - 11
     - default, seeds 80, 4, 10, 125, 214
     - 9
     - 7,6 and 7,7
   * - grade
     - 12
     - default, seeds 234, 80, 4, 214
     - 11
     - 7,7
   * - level
     - 20
     - default, seeds 80, 4, 10, 7, 125
     - 18
     - 7,7 and 8,6

Windows 7,6 and 7,7 lie over SRAMs, and no seed from 2 to 239 has reached
7,7 on any of the project's layouts. Seed 125 was the only draw recorded
over 8,6 on earlier layouts; on the level's release 1.8 GDS it missed it,
and seeds 214, 141 and 5, drawn clean as well, missed it too (the windows
table reads no draw of seed 141, whose folder holds 40 window layouts of 39
distinct windows). The tables of windows are
runs/release_1_8_block_windows.rst, runs/release_1_8_grade_windows.rst and
runs/release_1_8_level_windows.rst (``make drc18-block``, ``drc18-grade``
and ``drc18-level``, which exit 1 while a changed window is not drawn).

Release bars (run release-1.8-release)
--------------------------------------

In the clean checkout, with the record that commit 59240a3 holds,
``signoff run --release`` passed on the block, the grade and the level:
SIGNOFF PASS, 30 passed each, the record check included.

Not run or not checked
----------------------

- DRC of windows 7,6 and 7,7 (block), 7,7 (grade), 7,7 and 8,6 (level), which
  no draw reached.
- Mutants of the new flags: sign-off's mutant draws (30 and 20 per level)
  did not pick a site in ``releasing_q``'s logic, so no mutant there was
  run; the bank release phases are the test of that logic.
- The scan shift simulation at offsets other than +2 ns, -2 ns and the
  failing 5 ns.
