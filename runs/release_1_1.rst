Release 1.1
===========

Release 1.1 adds ERRORS bit 3 (``table_count``) and 372 spare cells to
release 1.0 as an ECO on its routed layout (specification, Release 1.1).
Run release-1.1 cloned commit 7ee0491 into an empty folder with an empty
build folder and ran ``make signoff`` with ``--record`` and then ``signoff
run signoff/gemv_engine.toml --release``, both with an empty ``HOME``.
Both passed with every one of the project's own checks, and nothing stands
in signoff/pending. The two steps took 31 and 24 minutes on 8 threads. The
record check of the release run compared the figures that ``--record``
had just written to runs/signoff.csv and found all 19 within its bounds.

Start
-----

``make signoff`` first rebuilt release 1.0 from rtl/ and the flow, and the
start check found its final DEF and abstract equal to the committed
hashes::

    build/gemv_engine/6_final.def: OK
    build/gemv_engine/views/gemv_engine.lef: OK

The check was seen failing once, on a rebuilt final DEF with one comment
line added at its end, where the ECO did not start::

    build/gemv_engine/6_final.def: FAILED
    build/gemv_engine/views/gemv_engine.lef: OK
    sha256sum: WARNING: 1 computed checksum did NOT match
    the rebuilt start is not release 1.0: the ECO stops here

Release 1.1's abstract was then equal to release 1.0's::

    release 1.1 abstract: equal to release 1.0's (fcd4c44a7ec5892566366c50472c7c6644a68899661cd870ed23bad0275c3471)

and that check failed on the same abstract with its height changed from
90.18 to 90.234 um::

    the release 1.1 abstract differs from release 1.0's

Fillers and the frozen check
----------------------------

Release 1.0's final layout has a filler in every free site, and the ECO
must remove some to place new cells. A copy of release 1.0's final DEF
with three fillers removed passed sign-off's frozen check against the
original with nothing removed, and the same copy with one hold buffer moved
by one site (0.054 um) failed it::

    pass placement: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

    fail placement: 1 changes: hold1000 (was 175.716 7.02 R0, is 175.77 7.02 R0)

So the check does not count fillers, and the ECO starts from release 1.0's
final layout itself: it removes the fillers, places its cells and fills
again, and the frozen table names release 1.0's final DEF as the start.

ECO
---

The ECO added 404 cells: 32 logic cells and the four flops of the table
count logic, and 12 spare groups of 31 cells. Legalization with every start
cell locked moved the new cells 503.7 um in all and 3.6 um at most, and no
start cell moved. The table flags landed beside the table write registers
(63.99, 80.46 um), and ERRORS bit 3 beside bits 0 to 2 (86.51, 25.92 um).

The wires of the 180 nets on new cells (92 new nets and 88 whose
connections changed) were removed and routed again. Detailed routing began
with 152 violations between the new wires and the old ones, and cleared
them in its later iterations by rerouting 76 neighbouring nets whose
connections did not change, so sign-off counts 256 nets rerouted. No router
violation is left.

A first placement put the spare flops on the nearest ungated clock leaf,
which was not the leaf of the flop that each group joins the chain ahead
of. The three chain flops after those groups then missed hold at FF by up
to 27.2 ps, the skew between the two leaves::

    u_lane[4].u_mac.shadow_q[39]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  140.3  113.1  -27.2 (VIOLATED)
    u_window.slot_select_q[3][3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  131.0  105.4  -25.6 (VIOLATED)
    u_lane[5].u_mac.product_q[29]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  137.4  113.5  -23.9 (VIOLATED)

With the spare flops on that flop's own leaf the chain keeps its skew, and
no endpoint of the ECO came near the margins, so the ECO runs no hold
repair (runs/eco_hold_buffers.rst gives why the flow's block-wide repair
is avoided)::

    ECO endpoints: 498 register inputs, 79 timed, worst setup 326.2 ps, worst hold 17.5 ps

The ECO therefore added 0 hold cells for 0 repaired endpoints. The final
stage's check was seen failing once, with its hold margin raised to 20 ps
on the same layout::

    ECO endpoints: 469 register inputs, 79 timed, worst setup 326.2 ps, worst hold 17.5 ps
    Error: final_check.tcl, 45 ECO endpoints under the margins of 60 ps setup and 20 ps hold

(469 register inputs in that trial, whose ingress spare group still sat on
the ingress registers' gated leaf; 498 in the release.) The script that
writes the spare table stops on a table whose header or fields it does not
read, as it did on a two-column file. A first
spare group in the ingress band joined a chain on the ingress registers'
gated leaf, and sign-off's equiv check could not decide that flop's next
state (``1 of 7781 registers' next states are undecided:
spare_ingress_flop3``). That group now joins the window's registers on an
ungated leaf. The first sign-off of the ECO also failed parasitics, power
and IR, because the four new flops were named with bare brackets, which
read as a bus index in the parasitics (``net u_config.errors\[3\]$_DFF_P_
not found``). They now carry the escaped names that the database gives
synthesized registers.

Views
-----

The views check compared each port group's slack through release 1.1's
timing models with its flat timing, in both modes at SS and FF, and every
port agreed within 0.7 ps. The same check on release 1.0's views (run
views-compare) gives the change that the top level sees: every group moved
by less than 1 ps except the register ring's setup at SS, from 1,650.0 to
1,599.4 ps, because ``cfg_in_data`` now also feeds the read of bit 3. The
integration notes list the groups.

Sign-off
--------

Excerpt of ``make signoff``::

    build/gemv_engine/6_final.def: OK
    build/gemv_engine/views/gemv_engine.lef: OK
    release 1.1 abstract: equal to release 1.0's (fcd4c44a7ec5892566366c50472c7c6644a68899661cd870ed23bad0275c3471)
    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS gemv_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    core_clk SS   964 port registers: insertion  216.1 ps, skew  22.4 ps  pass
    core_clk FF   964 port registers: insertion  130.7 ps, skew  15.5 ps  pass
    cfg_clk  SS    86 port registers: insertion  122.0 ps, skew   4.0 ps  pass
    cfg_clk  FF    86 port registers: insertion   73.1 ps, skew   5.0 ps  pass
    scan shift passed: 16 chains, 1508 shift cycles
    four_state.log: 768 core cycles, 32 of 32 results, 0 wrong, 0 unknown samples
    utilization: 57.3% (cells, taps and macros over the core)
    SLVT cells: 1570 of 38213 (4.1%)
    macro power passed
    views check: PASS
    exit 0

Excerpt of ``signoff run signoff/gemv_engine.toml --release``::

    PASS  lock         2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       4 of 4 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       19 of 19 items passed
    figures: ... synth_cells=29346 die_area_um2=17891 cell_area_um2=5970.5 power_mw=47.178
        setup_slack_ns=0.071262 hold_slack_ns=0.0162 timed_endpoints=32998 excepted_endpoints=2016
    SIGNOFF PASS gemv_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check's figures were ``cells_added=404 cells_removed=0
cells_resized=0 cells_moved=0 nets_rerouted=256``. Ten more endpoints are
excepted than in release 1.0 (2,016 against 2,006). The count was not split
by exception for release 1.1; ERRORS bit 3 and its snapshot take paths from
the ``cfg_clk`` command registers as bits 0 to 2 do, and those fall under
the clock-crossing exceptions. Sign-off asked for no entry for
the spare cells: structure found no constant output, unread input or
undriven net among them, and crossings and equiv passed with the spare
flops on their chains.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run release-1.0)
     - Release 1.1 (run release-1.1)
   * - Setup at SS, func
     - +71.3 ps
     - +71.3 ps
   * - Setup at SS, shift
     - +1,517.8 ps
     - +1,518.2 ps
   * - Hold at SS and FF, both modes
     - +38.1 ps, +16.2 ps
     - +38.1 ps, +16.2 ps
   * - Placed cells, final utilization
     - 37,809, 57.0%
     - 38,213, 57.3%
   * - SLVT share
     - 4.2%
     - 4.1%
   * - Power in the workload, TT (estimate)
     - 47.1 mW
     - 47.2 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 1.08%, 0.78%
     - 1.08%, 0.78%
   * - ``core_clk`` insertion and skew at port registers, SS
     - 216.1 ps, 22.4 ps
     - 216.1 ps, 22.4 ps
   * - ``cfg_clk`` insertion and skew at port registers, SS
     - 122.1 ps, 5.4 ps
     - 122.0 ps, 4.0 ps
   * - Flops per scan chain
     - 484 or 485
     - 484 to 492 (48 spare flops)
   * - Cells added, removed, resized, moved (frozen check)
     - \-
     - 404, 0, 0, 0
   * - Nets rerouted
     - \-
     - 256 (180 of new cells, 76 by the router)
   * - Coverage, lines and branches
     - 100%, 97.7%
     - 100%, 97.7%
   * - Mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

Not checked
-----------

DRC ran on 40 of the die's 200 windows in the default draw and in the
draws with ``--seed`` 2 to 7 on the release 1.1 layout, all clean. Windows that no
draw reached are unchecked by the deck. Timing and power through the SRAM
rest on its typical view, and the macro is an empty cell in the GDS and a
black box in LVS. The equivalence checker did not decide the ECO netlist
against the patched RTL within its budget, so that comparison rests on
sign-off's equiv and rtl checks. The crossings of shift mode were not
searched by sign-off.

After the release, the interface fixed a tile's step 0 one cycle after its
start unless the stall holds it, and the testbench's ``command_window``
phase now requires exactly that with every stall counter at 0. It failed on
an RTL whose ``table_count`` event came one cycle early, which the release's
testbench passed, and on one whose event came one cycle late. The release's
layout and RTL do not change with it.
