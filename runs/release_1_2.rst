Release 1.2
===========

Release 1.2 gives PARAM the field ``REVISION`` (bits 7:4, reads 2) as a
metal-only change on release 1.1 (specification, Release 1.2). Run
release-1.2 cloned commit 59c58f8 into an empty folder with an empty
build folder and ran ``make signoff`` with ``--record``, then ``signoff run
signoff/gemv_engine.toml --release`` and ``make drc-draws``, all with an
empty ``HOME``. All three passed, with every one of the project's own
checks, and nothing stands in signoff/pending. They took 22, 19 and 16
minutes on 8 threads (the last two side by side, the DRC draws on 6). The
release run's record check compared the figures that ``--record`` had just
written to runs/signoff.csv and found all 19 within their bounds. The final
DEF is byte-identical to the development build's (646d362a...), on which
the layout figures of the sections below were first taken.

Start
-----

The start is release 1.1's final layout as make rebuilds it. Its reference
hashes come from run start-1-1: a clean checkout of 7ee0491 with an empty
build folder and ``make signoff`` on 8 threads. That run rebuilt release
1.0, whose hashes matched eco/release_1_0.sha256, and then the release 1.1
ECO. Its figures equal run release-1.1's:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run release-1.1
     - Run start-1-1
   * - Placed cells
     - 38,213
     - 38,213
   * - Frozen figures against release 1.0
     - 404 added, 0 removed, 0 resized, 0 moved, 256 nets rerouted
     - the same
   * - Setup at SS, func and shift
     - +71.3 ps, +1,518.2 ps
     - +71.262 ps, +1,518.226 ps
   * - Hold at SS and FF, both modes
     - +38.1 ps, +16.2 ps
     - +38.064 ps, +16.2 ps
   * - Timed endpoints, power in the workload
     - 32,998, 47.178 mW
     - 32,998, 47.178 mW

Its sign-off ran every check and passed all but the record, which compared
its figures with runs/signoff.csv as it stood at 7ee0491, still release
1.0's (``fail excepted_endpoints: 2016, recorded as 2006``); run
release-1.1 had recorded release 1.1's figures before its release run. The
hashes of its final DEF and abstract are eco/release_1_1.sha256::

    58c51166145bbef5da6c290ce5a79fe00802b6210e2ead8e5d5fbce8d3d4437f  build/gemv_engine_1_1/6_final.def
    fcd4c44a7ec5892566366c50472c7c6644a68899661cd870ed23bad0275c3471  build/gemv_engine_1_1/views/gemv_engine.lef

The development build of the same sources gave the same two hashes.
``make metal-start`` compares them with the rebuilt start. With the first
hash changed in one digit it stopped before the change::

    build/gemv_engine_1_1/6_final.def: FAILED
    build/gemv_engine_1_1/views/gemv_engine.lef: OK
    sha256sum: WARNING: 1 computed checksum did NOT match
    the rebuilt start is not release 1.1: the change stops here

The change
----------

flow/release_1_2/connect.tcl connects 18 spare cells of the ring node
group and changes 90 pin connections, and the stage stops if any cell was
added, moved or changed::

    revision field: 18 spare cells used, 18 new nets, 90 pin changes

The routing stage holds 39,596 nets as special wiring and routes 31 nets on
M2 and M3: the 18 new nets, ten tap nets, and the three response inputs
whose old wire served only the register and went with the cut. The taps lie
1.1 to 4.9 um from their new pins, except on the input of ``out_data[7]``,
whose wire near the register is on M4 to M6. Its tap is 23.1 um away, on
M3 beside its driver, and the old wire from there to the register stays as
a dead end::

    reroute: _27233_, whose wire served only the removed pins
    reroute: _27241_, whose wire served only the removed pins
    reroute: _27248_, whose wire served only the removed pins
    stub: _27256_ keeps wire on the kept layers beyond its cut
    tap: _27256_ at (68.157 34.287) on M3, 23.11 um from its new pins
    tap: net83 at (84.321 26.985) on M3, 1.07 um from its new pins
    held nets: 39596, taps: 10
    router markers: 0 violations, 31 at taps between a net and its tap

The router ran all its rounds on the 31 markers at the taps, where it sees
a tapped net and its tap net touching, and the stage counts them apart. The
first version of the stage failed on a pin that the router could not reach
(``No access point for spare_ring_node_nand6/B``): the cut had taken only
the via on the pin and left the tie net's M2 wire over it. The cut now also
removes the wire that served only the removed pins, back to its branch, and
``middle_first`` moved to another NAND2. A second version left a via's
landing alone on M3 when its wire was cut (a router min-area marker on the
tie net); such a via now goes with the wire, unless it leads to a kept
layer.

The splice checked each of the 83 removed elements against the routing
stage's list and changed 32 nets. The final stage then found::

    wiring: 10 Overlap, 14 DeadEnd
    rule check of (0.88 21.43) to (88.75 77.93) um: 0 violations
    changed endpoints: 4 register inputs, worst setup 442.9 ps, worst hold 70.3 ps

The overlaps are tap wires that run over the tapped wire, and the dead ends
are the 14 ends of ``out_data[7]``'s old wire. The router's rule check was
seen failing on the layout before the splice, whose old wires still touch
the moved pins (78 markers in the node's area).

Frozen check
------------

The ``layers`` list (M4 to M7, V3 to V6) was committed with the sign-off
configuration before any run (6201b8b). The frozen check passed on the
first build::

    pass base_layers: 0 changes
    pass layer/M4: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=32

A copy of the configuration with every layer from M1 listed showed the
masks that change::

    fail layer/M1: 30 changes
    fail layer/M2: 32 changes
    fail layer/M3: 32 changes
    fail layer/V1: 30 changes
    fail layer/V2: 32 changes

DRC draws
---------

The deck checks 40 of the die's 200 windows (20 columns by 10 rows of
9.92 um by 9.02 um) in a draw. scripts/drc_windows.py took the changed
routing elements from the two final DEFs, net by net, and found them in
four windows. A draw's windows are read back from the window layouts it
leaves. The seeds draw the same windows on any layout: seeds 5 and 6 drew
the same 40 windows each on release 1.1's layout and on release 1.2's. Of
the draws made on release 1.1 (default, seeds 2 to 7), seeds 5 and 6
together cover the four windows, so ``make drc-draws`` runs those two on
release 1.2 beside make signoff's default draw:

.. include:: release_1_2_windows.rst

Every draw was clean (``drc_violations`` 0). Of the other 196 windows,
those that no draw on release 1.1's layout reached stay unchecked by the
deck; none holds a changed shape.

Excepted endpoints
------------------

Sign-off counts, in each mode, the endpoints that each exception covers.
make exception-endpoints lists them (scripts/exception_endpoints.tcl),
and its counts equal sign-off's for every exception of the three
releases:

.. list-table::
   :header-rows: 1

   * - Mode
     - Exceptions (a max delay and a hold false path each)
     - 1.0
     - 1.1
     - 1.2
   * - func
     - reset pins
     - 7
     - 8
     - 8
   * - func
     - ``cfg_clk`` to ``core_clk``
     - 457
     - 459
     - 459
   * - func
     - ``core_clk`` to ``cfg_clk``
     - 35
     - 35
     - 35
   * - shift
     - reset pins to the synchronizers' first flops
     - 4
     - 4
     - 4
   * - shift
     - ``cfg_clk`` to ``core_clk``
     - 459
     - 461
     - 461
   * - shift
     - ``core_clk`` to ``cfg_clk``
     - 41
     - 41
     - 41
   * - both
     - sum over the 12 exceptions (``excepted_endpoints``)
     - 2,006
     - 2,016
     - 2,016

Release 1.1 added five endpoints, each counted by both exceptions of its
pair: the ``cfg_rst_n`` input of the reset release gate
``eco_tc_reset_released`` (func reset bound; the path ends there, since
``test_mode`` is 0), and the inputs of ERRORS bit 3 and its snapshot
(``cfg_clk`` to ``core_clk`` in both modes, from ``command_clear`` and
``command_snapshot``, or in shift from ``cfg_rst_n`` through the bypass).
Release 1.2 adds none. The reasons of four of the six pairs did not
describe every endpoint: the func reset bound named only the synchronizers
and not the ``test_mode`` bypass gates, the func crossing bounds left out a
scan hop that is unused while ``scan_en`` is 0 and the reset synchronizers'
first flops, and the shift crossing bounds named only the lockup latch
hops and not the node's functional crossings and the reset bypass into the
other clock. Their comments were rewritten; no command changed, and a
rebuild gave the same hashes of releases 1.0 and 1.1.

Records
-------

The release 1.1 record had a text replacement in four places: a make
signoff line read ``4.1% cells: 1570 of 38213 (4.1%)`` for the cell
report's ``SLVT cells: 1570 of 38213 (4.1%)``, two table rows read "4.1%
share" and "Static 1.08%, 0.78% drop" for the SLVT share and the static IR
drop, and a sentence read "failed parasitics, power and 1.08%, 0.78%" for
"IR". Its excerpt of make signoff also ended in ``make signoff exit 0``,
which no script prints. All were restored from the logs and scripts. Every
literal excerpt of the repository's records was compared with the logs
that are kept: 118 lines match a logged line, 70 are the start of one, and
the rest were compared by hand with the printing scripts; several excerpts
leave out the check times, which is noted here and not changed.

Step 0
------

The testbench used to find a tile's step 0 only through the CYCLES
counter, so a busy count and a ``table_count`` event both one cycle early
passed. The ``command_window`` phase now takes step 0 from the ADVANCE
snapshot, and CYCLES must agree with it. A mutant with both one cycle early
fails (``command_window: COMMAND 1 at offset -40: CYCLES 37 and 331 put it
37 cycles after step 0, ADVANCE 35 and 255 in step 36``), and release 1.1's
phase passed the same mutant.

Sign-off
--------

Excerpt of ``make signoff`` in run release-1.2::

    build/gemv_engine/6_final.def: OK
    build/gemv_engine/views/gemv_engine.lef: OK
    release 1.1 abstract: equal to release 1.0's (fcd4c44a7ec5892566366c50472c7c6644a68899661cd870ed23bad0275c3471)
    build/gemv_engine_1_1/6_final.def: OK
    build/gemv_engine_1_1/views/gemv_engine.lef: OK
    wrote build/gemv_engine_1_2/6_final.def: 32 nets changed
    wiring: 10 Overlap, 14 DeadEnd
    rule check of (0.88 21.43) to (88.75 77.93) um: 0 violations
    changed endpoints: 4 register inputs, worst setup 442.9 ps, worst hold 70.3 ps
    release 1.2 abstract: equal to release 1.0's (fcd4c44a7ec5892566366c50472c7c6644a68899661cd870ed23bad0275c3471)
    PASS  frozen       12 of 12 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 291 s
    PASS  lvs          7 of 7 items passed, 311 s
    PASS  bench        16 of 16 items passed, 558 s
    PASS  rtl          7 of 7 items passed, 788 s
    PASS  drc          3 of 3 items passed, 842 s
    PASS  gatesim      24 of 24 items passed, 861 s
    PASS  mutants      2 of 2 items passed, 971 s
    SIGNOFF PASS gemv_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    cfg_clk  SS    86 port registers: insertion  122.0 ps, skew   4.0 ps (u_config.out_data\[7\]$_SDFF_PP0_ 118.0, u_config.out_data\[29\]$_SDFF_PP0_ 122.0) pass
    scan shift passed: 16 chains, 1508 shift cycles
    four_state.log: 768 core cycles, 32 of 32 results, 0 wrong, 0 unknown samples
    utilization: 57.3% (cells, taps and macros over the core)
    SLVT cells: 1570 of 38213 (4.1%)
    macro power passed
    views check: PASS
    exit 0

Excerpt of ``signoff run signoff/gemv_engine.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       12 of 12 items passed, 213 s
    PASS  slack        36 of 36 items passed, 213 s
    PASS  lvs          7 of 7 items passed, 345 s
    PASS  equiv        6 of 6 items passed, 460 s
    PASS  drc          3 of 3 items passed, 990 s
    PASS  mutants      2 of 2 items passed, 1081 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=29495 die_area_um2=17891 cell_area_um2=5970.5 power_mw=47.207
        setup_slack_ns=0.071262 hold_slack_ns=0.0162 timed_endpoints=32998 excepted_endpoints=2016
    SIGNOFF PASS gemv_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpt of ``make drc-draws``::

    default: 40 windows, 0 with changed shapes: 
    seed5: 40 windows, 2 with changed shapes: 6,3 8,3
    seed6: 40 windows, 2 with changed shapes: 7,3 8,2
    changed shapes on 32 nets lie in 4 windows; 4 drawn, 0 not drawn

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run release-1.1)
     - Release 1.2 (run release-1.2)
   * - Setup at SS, func and shift
     - +71.3 ps, +1,518.2 ps
     - +71.3 ps, +1,518.2 ps
   * - Hold at SS and FF, both modes
     - +38.1 ps, +16.2 ps
     - +38.1 ps, +16.2 ps
   * - Changed register inputs, setup and hold (layout tool, SS and FF)
     - \-
     - +442.9 ps, +70.3 ps
   * - Placed cells, final utilization
     - 38,213, 57.3%
     - 38,213, 57.3%
   * - SLVT share
     - 4.1%
     - 4.1%
   * - Wire length
     - 322,719 um
     - 322,865 um
   * - Power in the workload, TT (estimate)
     - 47.178 mW
     - 47.207 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 1.08%, 0.78%
     - 1.08%, 0.78%
   * - ``core_clk`` insertion and skew at port registers, SS
     - 216.1 ps, 22.4 ps
     - 216.1 ps, 22.4 ps
   * - ``cfg_clk`` insertion and skew at port registers, SS
     - 122.0 ps, 4.0 ps
     - 122.0 ps, 4.0 ps
   * - Frozen check
     - against release 1.0: 404 cells added, none removed, resized or
       moved; 256 nets rerouted
     - against release 1.1: no cell added, removed, resized or moved; 32
       nets rerouted; M4 to M7 and V3 to V6 unchanged
   * - Masks that change
     - all (cells added)
     - M1, V1, M2, V2, M3
   * - Register ring model slack, setup SS / hold FF
     - 1,599.4 / 16.1 ps
     - 1,561.8 / 16.1 ps
   * - Spare cells left
     - 372 in 12 groups
     - 354: the ring node group keeps 13 of 31 (4 SDFHx1, 1 NAND2x1,
       3 NOR2x1, 2 INVx2, 2 BUFx2, TIELOx1), the others all 31
   * - Excepted endpoints
     - 2,016
     - 2,016
   * - Synthesized cells of the reference netlist
     - 29,346
     - 29,495

Not checked or open
-------------------

- The old wire of ``out_data[7]``'s input stays as a dead end of about
  20 um on M3 to M6 beside the register, on the driver's net. Those layers
  may not change, and near the register that wire has no M2 or M3 piece
  long enough to tap. The new input is routed from a tap beside the driver.
- The DRC deck reached the four windows with changed shapes (default draw
  and seeds 5 and 6) but not every other window of the die on release
  1.2's layout; the other windows hold release 1.1's shapes, and the draws
  on release 1.1's layout (default, seeds 2 to 7) are in
  runs/release_1_1.rst.
- The changed endpoints' margins come from the layout tool's extraction;
  sign-off's slack check over the whole block is the sign-off figure.
- No draw of the mutation check placed a mutant in the new read (default
  and seeds 2 to 9); the hand-written mutants of the term are all caught.
  The extra draws found ten real survivors that the testbench does not
  yet catch (runs/mutant_draws.rst).
