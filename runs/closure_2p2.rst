Closure on the 2.2:1 outline
============================

Run closure-2p2 took the layout from the floorplan on again after the
outline became a fixed goal of the locked limits (``die_area_um2`` at most
17,900 um2) and a review of the signed-off design found six points. The RTL
is unchanged (frozen at d792a4e). The last run of the series, clean-signoff-4,
cloned commit 6bf2a0c into an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--record``: SIGNOFF PASS, and every one of the project's own
checks passed. Its final DEF is byte-identical to the one built in the
working folder, and runs/signoff.csv holds the figures that it recorded.

Findings and fixes
------------------

Outline. The floorplan had applied the aspect ratio to the core, so the die
was 195.32 um by 91.26 um (2.140:1). The die is now 198.396 um by 90.180 um,
2.2000:1 and 17,891.4 um2, with the core 2.16 um inside it on every side
(318 rows of 3,594 sites, 16,663.4 um2). The derivation stays in the
specification's Sizing section, and the floorplan settings hold the sizes as
numbers. The floorplan check now holds the die's width, height and aspect
(within 0.5%) and the core margin. Run on the placement of the old outline
it failed::

    FAIL die is 195.318 x 91.260 um, the outline is 198.396 x 90.180
    FAIL die aspect 2.1402 against 2.2

Register ring pins. ``cfg_clk`` and ``cfg_rst_n`` came first on the west
edge, so every ``cfg_in`` pin stood two pin steps above its ``cfg_out``
pin. The west group now starts at the y of the east group, on the same layer
and track, and the clock and reset sit four steps above it. The floorplan
check holds every ``cfg_in_*``/``cfg_out_*`` pair to equal y, width and
layer; on the old placement it reported all 49 pairs, and the views check
(runs/views_check.rst) reports them in the LEF as well.

Reset exception in shift. The shift SDC excepted every path from
``core_rst_n`` and ``cfg_rst_n`` from hold, with the reason that the
synchronizer resolves either edge. In shift ``test_mode`` takes the pins
around the synchronizers to the registers' reset logic, so that reason held
only for the synchronizers' first flops. The exceptions now name those four
D pins, and the bypass paths are timed as the other inputs. On the layout
of clean-signoff-3 the bypass paths had +31 ps of hold at FF and the
synchronizer input -9.6 ps, which the exception keeps covering.

Sign-off counts the endpoints of each exception in the mode that reads it
and sums them over the 14 exceptions, so ``excepted_endpoints`` fell from
8,630 to 2,006:

.. list-table::
   :header-rows: 1

   * - Exceptions (a max delay and a hold false path each)
     - Mode
     - Endpoints, each
     - Sum
   * - Reset pins to the synchronizers
     - func
     - 7
     - 14
   * - ``cfg_clk`` to ``core_clk``
     - func
     - 457
     - 914
   * - ``core_clk`` to ``cfg_clk``
     - func
     - 35
     - 70
   * - Reset pins to the synchronizers' first flops (was: every path
       from the reset pins, 3,316)
     - shift
     - 4
     - 8
   * - ``cfg_clk`` to ``core_clk``
     - shift
     - 459
     - 918
   * - ``core_clk`` to ``cfg_clk``
     - shift
     - 41
     - 82

The functional reset exception names only its start points, so its seven
endpoints are the four synchronizers' first flops and three inputs of the
``test_mode`` bypass gates, where case analysis ends the paths (a timing
report from the reset pins on the final layout, func, SS).

Sizing. The specification now gives the planned size at ``LANES`` = 8 as
29,373 synthesized standard cells (29,383 instances with the macros, the
figure that the first synthesis had reported as cells) and 37,809 placed
cells (run clean-signoff-4), and explains the old figure of about 34,000,
which came from the trial placement before scan and the clock tree. The
README gives the same figures.

Views. The views held only the functional SDC, and the committed SDCs
source a helper of the sign-off command. ``make views`` now writes the SDC
of each mode from a session of its own on the final layout, so the port
budgets stand resolved against a register clock pin and both files need
nothing outside the views.

Layout
------

Placement on the new outline missed setup by 72.3 ps at placement: the
stream window's grant and level registers, which take a request from all
eight lanes, were placed at the west end, and lane 6's request crossed the
die to them. A 30 um placement region at the centre of the ingress band
holds those registers and their cones (99 flops, 1,277 cells, density
0.42); placement then closed at +17.9 ps.

The first clean-checkout sign-off (commit b218da2) failed two checks, both
from scan stitching::

    FAIL crossings  unlisted/func: u_config.scratch[26] (cfg_clk) to scan_out[0] (core_clk)
    FAIL electrical port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]

The chains are cut at equal lengths from one location order in which the
register ring's flops form a single run, and at the new outline a cut fell
inside that run. The run is now centred in the chain in which it falls, the
stitch errors out if a chain would start or end off ``core_clk``, and the
floorplan check reports such a chain (it named chains 0 and 1 on that
placement). The scan inputs had been unconnected when the ports were
buffered, and only hold buffers had stood in front of the others; the stitch
now gives each scan input a port buffer.

That run also had +58.7 ps of setup at SS but only +4.9 ps of hold at FF,
on the weight and ring port registers. Hold was repaired to 20 ps on
global-route estimates and lost about 15 ps once extracted. A new ECO stage
(flow/eco.tcl) reads the routed block, extracts it, repairs setup to 60 ps
and hold to 12 ps on the extracted parasitics, legalizes only new and resized
cells, and reroutes the nets of every cell that changed. On the final
layout it found 7 setup endpoints under 60 ps and 4 hold endpoints under
12 ps, added or resized 776 cells (463 of them hold buffers) and rerouted
623 nets, and the router ended with no violation. Why the hold repair
spends so many buffers on four endpoints was not looked into; they add
0.5% of cell area.

A partial sign-off of the next layout then found ``cfg_rst_n`` driving logic
with no port buffer: placement repair had replaced its port buffer with a
rebuffer, and the repair after the clock tree removed that. Every net from a
port to its buffer is now do-not-touch in every stage.

In the signed-off layout the placement stage ends at -90.4 ps: the
synchronized reset's fan-out from ``u_core_reset.stage_second`` was built
there from INVx1 rebuffers, and the repair after the clock tree closes it
(+41.7 ps estimated after the tree, +35.1 ps at global route, no overflow
after five extra iterations).

Results
-------

.. list-table:: Before (clean-signoff-3, commit addc20c) and after (clean-signoff-4, commit 6bf2a0c)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Die
     - 195.32 x 91.26 um, 17,824.7 um2, 2.140:1
     - 198.396 x 90.180 um, 17,891.4 um2, 2.200:1
   * - Core
     - 191.00 x 86.94 um, 16,605.4 um2
     - 194.076 x 85.860 um, 16,663.4 um2
   * - Utilization, final
     - 56.8%
     - 57.0%
   * - Placed cells
     - 37,115
     - 37,809
   * - Setup at SS, func: WNS and TNS
     - +67.1 ps, 0
     - +71.3 ps, 0
   * - Setup at SS, shift
     - \-
     - +1,517.8 ps
   * - Hold at SS, func and shift
     - +19.3 ps, +19.3 ps
     - +38.1 ps, +38.1 ps
   * - Hold at FF, func and shift
     - +9.3 ps, +9.3 ps
     - +16.2 ps, +16.2 ps
   * - ``core_clk`` insertion and skew at the port registers, SS
     - 217.2 ps, 19.6 ps
     - 216.1 ps, 22.4 ps
   * - ``core_clk`` insertion and skew at the port registers, FF
     - 129.2 ps, 12.3 ps
     - 130.7 ps, 15.5 ps
   * - ``cfg_clk`` insertion and skew at the port registers, SS
     - 118.1 ps, 2.6 ps
     - 122.1 ps, 5.4 ps
   * - Static IR drop, VDD and VSS
     - 1.14%, 0.79%
     - 1.08%, 0.78%
   * - DRC beyond a stock block, router violations
     - 0, 0
     - 0, 0
   * - Power in the workload (TT)
     - 46.5 mW
     - 47.1 mW
   * - Excepted endpoints
     - 8,630
     - 2,006
   * - SLVT share
     - 4.4%
     - 4.2%

Hold at FF is the ring and register ring ports' (``cfg_in_data[29]`` to
``u_config.scratch[29]``), and setup at SS a drain path from the multiplier
to the adder. The clock figures come from ``make clock-report`` and stay
inside the specification's 300 ps and 30 ps.

Excerpt of the sign-off report of clean-signoff-4::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  crossings    6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
            die_area_um2 pass 17891 (at most 17900)
    SIGNOFF PASS gemv_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of the project's own checks on the same layout::

    core_clk SS   964 port registers: insertion  216.1 ps, skew  22.4 ps  pass
    core_clk FF   964 port registers: insertion  130.7 ps, skew  15.5 ps  pass
    cfg_clk  SS    86 port registers: insertion  122.1 ps, skew   5.4 ps  pass
    cfg_clk  FF    86 port registers: insertion   73.2 ps, skew   5.8 ps  pass
    scan shift passed: 16 chains, 1487 shift cycles
    four_state.log: 768 core cycles, 32 of 32 results, 0 wrong, 0 unknown samples
    utilization: 57.0% (cells, taps and macros over the core)
    SLVT cells: 1570 of 37809 (4.2%)
    macro power passed
    views check: PASS

Two more draws of the DRC check on the same layout (``signoff run --only
drc --seed 2``, and 3, on the GDS streamed in the working folder from the
identical final DEF) passed as well, each on 40 windows.

Unchecked or estimated: as in runs/clean_signoff_3.rst, timing and power
through the SRAM rest on its typical view, the DRC deck ran on 40 of 200
windows, the macro is a black box in the GDS and in LVS, and the crossings of
shift mode were not searched by sign-off.
