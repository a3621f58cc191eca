Release 1.7: the grade's and the level's open items, closed by ECO
==================================================================

Release 1.7 changes two held layouts and nothing else. The grade
``gemv_engine_1g2`` gets a metal-only change on release 1.5's final layout
that moves the drain's spare flops to a clock that runs in reset, and the
level ``gemv_engine_lp`` gets a base-layer ECO on release 1.6's final
layout that brings every slew at SS to at most 200 ps. Release 1.4 is not
touched. Both ECOs are stages of their own (flow/release_1_7/grade.mk and
level.mk) that read their start only after make has rebuilt it to its held
hash, and each result is held by a hash of its own:

.. list-table::
   :header-rows: 1

   * - Layout
     - Start (held hash)
     - Result (held hash)
   * - grade
     - build/gemv_engine_1g2/6_final.def (``ade5d12f``)
     - build/gemv_engine_1g2_1_7/6_final.def (``b23010de``)
   * - level
     - build/gemv_engine_lp/6_final.def (``48146580``)
     - build/gemv_engine_lp_1_7/6_final.def (``7d4b38c3``)

The runs named below are in runs/README.rst.

Correlations
------------

Clock report against sign-off's clocks check (run clock-report-1-7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's clock report and sign-off's clocks check measured different
things on the same layout. Sign-off takes each register's latency midway
between its early and late arrival, over every register of the clock
(macros and clock gates left out, the two lockup latches on their falling
edge: 7,735 ``core_clk`` and 97 ``cfg_clk`` sinks), with its own SPEF per
corner. The report took the late, derated arrival at the port registers
only, with the router's extraction. Corner, libraries and constraints were
the same. Split of the difference, report before the fix minus sign-off
(ps, SS):

.. list-table::
   :header-rows: 1

   * - Layout, clock
     - Report before
     - Sign-off
     - Derate
     - Registers
     - Parasitics
     - Report after
   * - release 1.4, ``core_clk``
     - 202.58
     - 190.69
     - +16.28
     - -3.53
     - -0.88
     - 190.71
   * - release 1.4, ``cfg_clk``
     - 119.57
     - 111.77
     - +8.06
     - +0.07
     - -0.29
     - 111.73
   * - level (release 1.6), ``core_clk``
     - 211.41
     - 193.87
     - +17.81
     - +0.78
     - -1.09
     - 193.91
   * - level (release 1.6), ``cfg_clk``
     - 116.81
     - 109.87
     - +8.09
     - +0.23
     - -1.41
     - 109.90
   * - grade (release 1.5), ``core_clk``
     - 218.55
     - 201.68
     - +16.84
     - +1.08
     - -0.99
     - 201.62
   * - grade (release 1.5), ``cfg_clk``
     - 102.68
     - 95.83
     - +7.62
     - -0.09
     - -0.65
     - 95.80

At FF the same causes give the same order. The derate side is almost the
whole gap, and it is larger on ``core_clk``'s longer tree, so the earlier
statement that ``core_clk`` agreed better was wrong for the mean. The 23 ps
quoted for ``cfg_clk`` on the level in release 1.6's record compared two
layouts: the sign-off run it was read against was made on an earlier DEF
(``d711a54d``, 92.2 ps), and on the held layout the method's gap is 6.9 ps.

scripts/clock_report.tcl now counts and times as sign-off does and reads a
sign-off run's SPEF per corner where ``CLOCK_SPEF_DIR`` names it (the
sign-off targets pass their own run's folder). The port registers, found
with ``get_fanout`` and ``get_fanin`` under the modes' case analysis, keep
the insertion and skew bounds of 300 ps and 30 ps, and their largest
distance from the mean equals sign-off's ``port_skew`` items on all three
layouts. After the fix every mean is within 0.06 ps of sign-off's. The
bound check failed as it should with ``CLOCK_SKEW_LIMIT=5`` (all four rows)
and ``CLOCK_INSERTION_LIMIT=150`` (``core_clk`` at SS, 207.3 ps), and the
report stops on a missing SPEF and on an unrouted layout
(runs/own_checks.rst).

Hold at FF on the ring inputs (run hold-correlation-1-7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6's layout of run release-1.6a, where sign-off read ``ring_in[3]``
at +11.96 ps and the flow +16.3 ps, no longer exists, so the comparison was
made on release 1.6's held layout with sign-off's slack check run again on
it (+67.2 ps setup, +16.12 ps hold, as in run release-1.6b).
scripts/hold_correlation.tcl times every end in the layout tool with one
factor of sign-off's session changed at a time:

.. list-table:: Held level layout, func at FF, 288 ``ring_in`` ends (ps)
   :header-rows: 1

   * - Session
     - Worst ring end
     - ``ring_in[3]``
     - Flow minus sign-off
   * - sign-off
     - +17.07 (``ring_in[18]``)
     - +41.88
     -
   * - flow as it runs
     - +18.11 (``ring_in[76]``)
     - +47.71
     - -4.59 to +7.15
   * - with sign-off's reference pins
     - +19.05
     - +48.64
     - -3.66 to +8.08
   * - with sign-off's SPEF per corner
     - +15.93
     - +40.70
     - -1.21 to -1.01
   * - both
     - +17.10
     - +41.87
     - -0.04 to +0.15

Two causes make the whole gap. The layout tool's extraction reads the net
capacitance about 10% above sign-off's (median ratio 1.105 over 13,779 nets,
resistance within 1%), and the ``ring_in`` input buffers, HB1xp67 delay
cells driving long wires, slow by 4 ps to 5 ps with it, so the flow reads
those ends optimistic (+6.77 ps of the +5.83 ps on ``ring_in[3]``). And the
constraints take each input's delay from the register that the arrival
procedure picks as nearest the mean arrival: 134 registers lie within
0.05 ps of the mean with early arrivals 2.9 ps apart, and the two sessions
pick different ones (-0.93 ps on every ring end). The port's driver and
slew, the uncertainty, the derates, loading one corner, on-chip variation
and sign-off's Liberty copies change none of 8,835 compared ends.

The floor of the level's final hold round follows from the largest amount
by which the flow's timer read any end under 40 ps above sign-off, over
8,818 ends in both modes: 8.90 ps on release 1.6's layout (at
``u_config.scratch[21]``, a ``cfg_clk`` input end) and 8.62 ps on the ECO's
first result. The floor is therefore 12 ps + 8.9 ps = 20.9 ps.

Grade
-----

Spare flops and candidate points (run grade-candidates)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make g17-clocks`` traced the clock of all 48 spare flops. Only the drain
group's four pass a gate that can be shut in reset
(``u_drain.u_partial[11].u_gate``, whose enable needs ``advance_q``, reset
to 0). The lane gates and ``u_drain.u_gate`` are held open in reset
(``advance_q | ~rst_n``), and the ingress, ring band and ring node spares
have no gate.

Each candidate was changed, routed and spliced in a folder of its own and
timed by sign-off's timing and clocks checks. "Into" is
``u_drain.u_partial[11].sum_q[14]`` to ``spare_drain_flop0/SI``, "out" is
``spare_drain_flop3`` to ``u_drain.u_partial[11].sum_q[13]/SI``; func and
shift read the same.

.. list-table:: Hold on the group's scan paths (ps)
   :header-rows: 1

   * - Layout
     - Into, SS / FF
     - Out, SS / FF
     - Worst hold at FF
     - Setup at SS
   * - release 1.5, held
     - 62.7 / 21.8
     - 82.2 / 30.6
     - +17.7
     - +65.2
   * - write gate's input clock
     - 106.6 / 45.3
     - 29.4 / 1.6
     - +1.6
     - +65.2
   * - leaf of ``u_drain.u_gate``
     - 30.6 / -2.9
     - 71.0 / 29.5
     - -2.9
     - +65.2
   * - write gate's input clock, SI through two spare buffers (taken)
     - 105.3 / 44.0
     - 133.1 / 52.5
     - +17.7 (elsewhere)
     - +65.2

Neither point alone keeps the +12 ps bar at FF. Ahead of the write gate the
spares launch about 44 ps before ``sum_q[13]``, and on a leaf of
``u_drain.u_gate`` they sit behind a second gate whose leaf runs late
against ``sum_q[14]``. The input clock was taken because its miss is on the
connection that may pass spare cells, and ``spare_drain_buf0`` and
``spare_drain_buf1`` (no inversion) add cell and wire delay to it. Every
clock's mean arrival stayed within 0.03 ps of release 1.5's on every
candidate. The flow's timer read the same order on each.

Change, route and splice
~~~~~~~~~~~~~~~~~~~~~~~~

flow/release_1_7/grade/change.tcl moves the four clock pins to
``clknet_leaf_29_core_clk`` and threads the last spare's scan connection
through the two buffers, and stops if any cell is added, moved or changed.
route.tcl holds every other net as special wiring, cuts the old leaf's
wires to the moved pins back to their branch point, taps the new clock on
M4 (its M2 and M3 stubs are 3 nm to 21 nm long) and routes on M2 to M4;
flow/release_1_2/splice.py splices the new wiring into release 1.5's DEF::

    cut: clknet_leaf_1__08148_, 18 of 71 shapes
    tap: clknet_leaf_29_core_clk at (94.683 17.868) on M4, 26.69 um from its new pins
    router markers: 0 violations, 10 at taps
    wrote build/gemv_engine_1g2_1_7/6_final.def: 6 nets changed
    rule check of (58.12 14.88) to (99.56 53.63) um: 0 violations

The new and cut wiring lies on M1 to M4 and V1 to V3, so the frozen layers
are M5, M6, M7, V4, V5 and V6, written into the grade's configuration
before its first sign-off run. doc/spares_1g2.rst marks the cells and
wiring used. The stage's checks failed as they should on a wrong hash, an
unrouted copy (31 wiring faults), an inverting delay and an unknown clock
point, and the spare table's generator on a start that is not release
1.5's.

Sign-off of the grade's result (run grade-1-7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off ran on the result with the grade's new configuration, every group
but drc, bench, coverage, mutants and gatesim::

    PASS  equiv        6 of 6 items passed
          registers: 7805 of 7805 registers' next states proved equal to the synthesised netlist
    PASS  frozen       10 of 10 items passed (base_layers, pins, pin_order, outline, M5, M6, M7, V4, V5, V6: 0 changes)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Bar
     - Release 1.5
     - Release 1.7
   * - setup, func at SS
     - TNS 0
     - +65.2 ps
     - +65.2 ps
   * - hold at SS, func and shift
     - at least 0
     - +36.7 ps
     - +35.8 ps
   * - hold at FF, func and shift
     - at least +12 ps
     - +17.7 ps
     - +17.7 ps
   * - ``core_clk`` insertion at SS
     - under 300 ps
     - 201.68 ps
     - 201.73 ps
   * - skew at the port registers
     - within 30 ps
     - 13.19 ps
     - 13.19 ps
   * - ``core_clk`` mean arrival, SS / TT / FF
     - within 2 ps
     - 201.68 / 149.40 / 120.60 ps
     - 201.73 / 149.43 / 120.62 ps
   * - ``cfg_clk`` mean arrival, SS / TT / FF
     - within 2 ps
     - 95.83 / 71.84 / 58.46 ps
     - 95.83 / 71.84 / 58.46 ps
   * - equiv, registers decided
     - all
     - 7,804 of 7,805
     - 7,805 of 7,805
   * - workload power
     - none
     - 53.73 mW
     - 53.74 mW
   * - wire length
     - none
     - 333,781.8 um
     - 333,886.1 um

Hold at SS fell by 0.9 ps on ``ring_in[48]``, far from the change. Sign-off's
``clock_skew_ns`` figure (between related registers, not a bar) rose from
25.0 ps to 64.0 ps with the spares ahead of the write gate.

DRC
~~~

The 9 windows that hold changed shapes (6,3 6,4 6,5 7,3 7,4 8,2 8,3 9,1
9,2, routing only) were drawn on the new GDS by seeds 162, 216, 7 and 4,
chosen from release 1.5's draws that reached them; each draw passed with no
violation, and each window was reached (runs/release_1_7_grade_windows.rst,
``make drc17-grade``). The other windows keep release 1.5's draws, which
reached 195 of the 200 windows (runs/release_1_5_windows.rst); windows 4,4,
0,6, 7,6, 0,7 and 7,7 stay unchecked on the grade.

Level
-----

Ends over 200 ps at SS, by cause (run lp17-count)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's electrical check of release 1.6's held layout with the level's
new pair of constraints read 167 pins over 200 ps at SS (18 at TT, 5 at FF),
the worst ``cfg_out_data[16]`` at 316.6 ps. Release 1.6's own sign-off had
judged slew only against the library's limits, and so read 245.6 ps at a
cell pin and did not count the output ports. The pins were sorted by the
driver of their net; the flow's own extraction in ``make lp17-start`` gave
127 nets. The cost is the layout tool's workload estimate (``make
power-estimate`` with sign-off's activity), summed over the cells of each
mend, in run lp17-floor18:

.. list-table::
   :header-rows: 1

   * - Cause
     - Nets (sign-off, flow)
     - Worst at SS (sign-off, flow)
     - Mend
     - Power cost
   * - ``cfg_out_data`` output buffer, up to 177 um from its port
     - 29, 29
     - 316.6 ps, 317.4 ps
     - 13 drivers grown to BUFx8 to BUFx12; a BUFx6f repeater halfway on 16
       nets whose largest driver stayed over the aim
     - +0.007 mW
   * - ``ring_out`` output buffer on the port's 10 fF
     - 81, 83
     - 278.7 ps, 307.1 ps
     - 90 drivers grown from BUFx2 (to BUFx3 up to BUFx12), one repeater
     - +0.029 mW
   * - ``ring_in`` input buffer (HB1xp67)
     - 7, 13
     - 245.6 ps, 245.1 ps
     - input buffers to BUFx2, the delay put back at the sink
     - +0.002 mW
   * - delay cell ``input305`` before ``u_ring.stage_first[37]``
     - 1, 1
     - 205.3 ps, 218.1 ps
     - HB1xp67 to BUFx2
     - +0.000 mW
   * - other (``rebuffer2069``)
     - 0, 1
     - under 200 ps, 202.6 ps
     - INVx2 to INVx3
     - 0
   * - hold cells at the sinks (floor 18 ps)
     - 
     - 
     - 17 HB1xp67
     - +0.003 mW

The estimate summed to +0.038 mW and sign-off measured +0.067 mW, against
the 0.155 mW left to the goal, so no mend was held back.

Mends and the final hold round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each driver takes the next master of its ladder until every pin of its net
is under 165 ps (the bound less a 35 ps margin, since the router takes a
new path for a moved driver) on the start's extraction, and a net whose
largest driver stays over that gets a repeater halfway to its farthest
pin. Only new and grown cells move in legalization, with every other cell
locked (13.4 um at most), and only their nets are routed again. On the
extracted routes a driver within 5 ps of the bound grows one size more,
for up to three rounds. The route stage takes each clock net's wires off
the net while the router runs and puts them in as obstructions grown by the
tree's spacing rule: in a first run the router had moved segments of four
clock nets, which the final stage's comparison of the clock wiring caught.
The 654 clock nets are unchanged against the held DEF.

The final hold round gives each end under the floor at FF, in func and in
shift, an HB1xp67 at its sink that drives only the sink's pin. With the
floor at 18 ps (run lp17-floor18) 17 cells went in and sign-off read
+17.7 ps; with the floor at 20.9 ps from the correlation above (run lp17),
130 cells:

.. list-table:: Final hold round at a 20.9 ps floor, run lp17
   :header-rows: 1

   * - Round
     - Ends under the floor at FF
     - Hold cells
   * - placement, func, rounds 1 and 2
     - 101 (worst +3.1 ps), then 0
     - 101
   * - placement, shift, rounds 1 and 2
     - 3 (worst +17.5 ps), then 0
     - 3
   * - routes, func, rounds 1 to 3
     - 24 (worst +3.5 ps at ``u_ring.stage_first[20]``), 2, then 0
     - 26
   * - routes, shift
     - 0
     - 0

The flow's timer then read setup +60.2 ps at SS (sign-off +68.2 ps) and hold
+20.9 ps at FF in both modes. One net, ``net3973`` (an AND4-type driver with
no larger size), reads 201.8 ps in the flow's extraction; sign-off's
electrical check passes it. ``make lp17-cell-changes`` lists the cells from
the difference of the two DEFs in eco/cell_changes_1_7_lp.tsv (266 cells:
147 added, 56 resized in place, 63 resized and moved; none removed), and
``make lp17-cell-changes-check`` compares a fresh list with it (seen
failing on a list with one master changed).

Sign-off of the level's result (runs lp17-floor18 and lp17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both ran with the level's new configuration; lp17-floor18 ran every group
but drc, bench, coverage, mutants and gatesim (every one passed; its goals
check missed only the bench's figures, which it did not run), lp17 the
electrical, slack, power, clocks, parasitics and corners checks, all
passed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Bar
     - Release 1.6
     - lp17-floor18
     - lp17 (held)
   * - worst slew at SS, against 200 ps
     - at most 200 ps
     - 316.6 ps, 167 pins over
     - 198.0 ps, none over
     - none over
   * - workload power
     - at most 45.3 mW
     - 45.145 mW
     - 45.212 mW
     - 45.222 mW
   * - macros
     - at most 26.78 mW
     - 26.78 mW
     - 26.777 mW
     - 26.777 mW
   * - setup at SS, TNS 0
     - at least +60 ps
     - +67.2 ps
     - +67.9 ps
     - +68.2 ps
   * - hold at FF, func and shift
     - at least +12 ps
     - +16.1 ps
     - +17.7 ps
     - +19.9 ps
   * - ``core_clk`` mean arrival, SS and FF
     - within 5 ps of 190.7 and 116.1 ps
     - 193.9, 117.4 ps
     - 194.2, 117.5 ps
     - 194.2, 117.5 ps
   * - ``cfg_clk`` mean arrival, SS and FF
     - within 5 ps of 111.8 and 66.0 ps
     - 109.9, 66.1 ps
     - 109.5, 65.8 ps
     - 109.5, 65.8 ps
   * - clock power, sequential, combinational
     - none
     - 4.01, 7.93, 6.42 mW
     - 
     - 4.03, 7.93, 6.49 mW

Views
~~~~~

The level's views, clock report and floorplan check read release 1.4's
pair of constraints. The flow's constraint reader (flow/common.tcl) stops
on any query that names nothing, and the timer's handling of
``set_max_transition 200 [current_design]`` asks for a clock of the
design's name (``get_clocks -quiet gemv_engine``). That reader is an input
of every earlier stage's stamp, so it is not changed; the bound changes no
timing arc, and sign-off measures it. ``make lp17-lef``: the abstract
equals release 1.0's (``fcd4c44a``).

DRC
~~~

The ECO's router rewired neighbours of the changed nets, and
scripts/drc_windows.py finds changed routing elements in 198 of the 200
windows, so no window keeps release 1.6's draws: the whole coverage set is
drawn again on the new GDS (``make drc17-level``,
runs/release_1_7_level_windows.rst). The default draw and the 32 seeds
(2 to 11, 23, 33, 68, 80, 118, 125, 128, 129, 141, 151, 157, 159, 162, 171,
178, 187, 195, 214, 216, 234, 81 and 152), release 1.6's 12 undrawn seeds
among them, all passed with no violation and reached 194 of the 200
windows. The 12 seeds alone reached 170. No draw reached windows 4,4, 0,6,
7,6, 0,7, 7,7 and 12,7, which stay unchecked on the level's GDS, and
``make drc17-level`` exits 1 for that reason. The default draw of this
table is the working build's (``DRC17L_DEFAULT=build/drc17l_seeddefault``),
on the same final DEF as run release-1.7's, whose own default draw passed
too.

Sign-off from a clean checkout (run release-1.7)
------------------------------------------------

A clean clone of e3cef0e with an empty build folder ran ``make signoff``,
``make g12-signoff SIGNOFF_FLAGS=--record`` and ``make lp-signoff
SIGNOFF_FLAGS=--record`` side by side (5, 4 and 5 threads). The three
started together, and ``make signoff`` stopped at once because the grade's
make rewrote release 1.4's patched sources (build/eco/src_1_4) under it
("cp: target 'build/eco/src_1_4/': No such file or directory"); it was
started again in the same checkout two minutes later, once the sources
stood, and ran through. Every layout was rebuilt from synthesis and held to
its hash::

    build/gemv_engine/6_final.def: OK              (release 1.0)
    build/gemv_engine_1_1/6_final.def: OK          (release 1.1)
    build/gemv_engine_1_2/6_final.def: OK          (release 1.2)
    build/gemv_engine_1_4/6_final.def: OK          (release 1.4)
    build/gemv_engine_1g2/6_final.def: OK          (release 1.5)
    build/gemv_engine_lp/6_final.def: OK           (release 1.6)
    build/gemv_engine_1g2_1_7/6_final.def: OK      (release 1.7, grade)
    build/gemv_engine_lp_1_7/6_final.def: OK       (release 1.7, level)
    release 1.4 abstract: equal to release 1.2's (fcd4c44a...)
    abstract: equal to release 1.0's (fcd4c44a...)               (grade)
    level 1.7 abstract: equal to release 1.0's (fcd4c44a...)

Sign-off's verdicts::

    SIGNOFF PASS gemv_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemv_engine_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gemv_engine_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` exited 0 with every own check passing, and release 1.4's
figures equal its record (setup +71.4 ps, hold +16.2 ps at FF, 47.36 mW).
``make lp-signoff`` exited 0: the floorplan and scan targets, the clock
report (``core_clk`` 194.21 and 117.46 ps, ``cfg_clk`` 109.49 and 65.85 ps
at SS and FF, the same as sign-off's), scan shift through 16 chains, the
four-state check after reset, the cell report (SLVT 5.8%), the macro power,
the views check (every port within 1.0 ps) and the proof of the final
netlist against the level's RTL. ``make g12-signoff`` exited 2 on one own
check: the views check fails on the six shift-model items of release 1.5
(``scl_ready``, ``scl_valid`` and ``core_rst_n``, 15.1, 16.4, 5.1, 9.5,
15.1 and 4.7 ps), which signoff/pending lists with its 'tool:' reason; every
other own check passed, the proof of the final netlist against release
1.4's RTL included.

The rows that ``--record`` renewed were committed (66e0bae for the level,
9709904 for the grade), and the release bars then ran in the same checkout
with those rows in place::

    signoff run signoff/gemv_engine_lp.toml --release -j 5
    PASS  goals        14 of 14 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS gemv_engine_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/gemv_engine_1g2.toml --release -j 4
    PASS  goals        31 of 31 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS gemv_engine_1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Level, sign-off's figures against release 1.6's (run release-1.6b):

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Release 1.6
     - Release 1.7
   * - worst slew at SS
     - at most 200 ps
     - 245.6 ps at a cell pin (ports not judged)
     - 195.9 ps (``ring_out[245]``), TT 167.1 ps, FF 159.7 ps
   * - workload power; macros
     - at most 45.3 mW; no higher
     - 45.14 mW; 26.78 mW
     - 45.22 mW; 26.78 mW
   * - setup at SS, TNS 0
     - at least +60 ps
     - +67.2 ps
     - +68.2 ps
   * - hold at SS; at FF, func and shift
     - met; at least +12 ps
     - +40.5 ps; +16.1 ps
     - +39.8 ps; +19.9 ps
   * - shift setup at SS
     - met
     - +1,548.2 ps
     - +1,548.9 ps
   * - mean arrival, ``core_clk`` SS and FF
     - within 5 ps of 190.7 and 116.1 ps
     - 193.9, 117.4 ps
     - 194.2, 117.5 ps
   * - mean arrival, ``cfg_clk`` SS and FF
     - within 5 ps of 111.8 and 66.0 ps
     - 109.9, 66.1 ps
     - 109.5, 65.8 ps
   * - port skew at SS, ``core_clk``
     - within 47 ps
     - 17.7 ps
     - 13.8 ps
   * - SLVT share
     - at most 25%
     - 5.9%
     - 5.8%
   * - IR drop, VDD and VSS
     - at most 3%
     - 1.22%, 0.77%
     - 1.22%, 0.75%
   * - cells, cell area, wire
     - 
     - 40,076; 6,009.2 um2; 342,331 um
     - 40,223; 6,024.3 um2; 342,645 um
   * - frozen against release 1.6
     - pins, pin order, outline
     - 
     - 0 changes; 147 cells added, 119 resized, 63 moved, 1,619 nets rerouted

Grade, sign-off's figures against release 1.5's (run release-1.5):

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Release 1.5
     - Release 1.7
   * - setup at SS, TNS 0
     - met
     - +65.2 ps
     - +65.2 ps
   * - hold at SS; at FF, func and shift
     - met; at least +12 ps
     - +36.7 ps; +17.7 ps
     - +35.8 ps; +17.7 ps
   * - mean arrival, ``core_clk`` SS and FF
     - within 2 ps of release 1.5's
     - 201.68, 120.60 ps
     - 201.73, 120.62 ps
   * - mean arrival, ``cfg_clk`` SS and FF
     - within 2 ps of release 1.5's
     - 95.83, 58.46 ps
     - 95.83, 58.45 ps
   * - insertion and skew at the port registers, SS
     - under 300 ps, within 30 ps
     - 201.7 ps (mean), 13.2 ps
     - 201.7 ps (mean), 13.2 ps
   * - equiv, registers decided
     - all
     - 7,804 of 7,805
     - 7,805 of 7,805
   * - frozen against release 1.5
     - base layers, pins, order, outline, M5 to M7, V4 to V6
     - 
     - 0 changes each; 6 nets rerouted
   * - workload power at 1.2 GHz; IR drop
     - 
     - 53.7 mW; 1.14%, 0.98%
     - 53.74 mW; 1.14%, 0.98%

CI
--

``make ci`` (through .ci/run, 8 threads, empty build folder) passed on a
clean checkout of b982ce5 in 27.1 min, beside the grade's release-bar run
and four DRC draws. A first run at 9709904 passed in 39.5 min while two
release-bar runs and four DRC draws shared the machine. CI now also runs
``make level-constraints-check``.

Not checked
-----------

- DRC windows 4,4, 0,6, 7,6, 0,7 and 7,7 of the grade and 4,4, 0,6, 7,6,
  0,7, 7,7 and 12,7 of the level: no seed of the coverage set reaches them.
- The standard cells' leakage at SS of the level's release 1.7 layout was
  not measured again (release 1.6: 0.30 mW).
- The level's views were written and checked with release 1.4's pair of
  constraints (Views, above); sign-off reads the level's own pair.
