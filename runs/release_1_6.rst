Release 1.6
===========

Release 1.6 adds ``gemv_engine_lp``, a new layout of release 1.4's function
at 941 ps on release 1.4's die and pins that draws less power in the
sustained workload (specification, Release 1.6). Its goal is at most
45.3 mW at TT, against release 1.4's 47.36 mW. The breakdown that ranked the
fixes is runs/power_1_4.rst. Every power figure below is sign-off's power
check (``signoff run ... --only power``) on the final layout of the run
named, in the workload of the locked testbench at TT, and rests on the
SRAM's single typical Liberty, so each is an estimate.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL patches
     - Layout settings beyond the block's
     - Power (mW)
     - Clock, sequential, combinational, macro (mW)
   * - release-1.4
     - \-
     - \-
     - 47.362
     - 4.678, 9.237, 6.676, 26.771
   * - lp-1
     - counters, window
     - spares from the start on free clocks, tree slew 60 ps, slew repair
       at 62%, ECO hold margin 18 ps
     - 45.762
     - 3.918, 8.406, 6.660, 26.778
   * - lp-2
     - counters, window
     - lp-1 and the kit's delay cells for hold
     - 45.537
     - 3.916, 8.486, 6.359, 26.776
   * - lp-3
     - and banks, lanes
     - lp-2 and a double-spacing rule on every clock net
     - 45.656
     - 4.097, 8.291, 6.494, 26.774
   * - lp-4
     - and MAC
     - as lp-3
     - 45.119
     - 3.991, 7.937, 6.414, 26.778
   * - lp-5
     - all five
     - as lp-2
     - 45.133
     - 4.013, 7.922, 6.420, 26.778
   * - lp-6
     - all five
     - lp-5 and a BUFx16f after ``cfg_clk``'s root
     - 45.144
     - 4.013, 7.932, 6.423, 26.777
   * - lp-7
     - all five
     - lp-6 and the ECO's later rounds padding ends under 18 ps
     - 45.145
     - 4.013, 7.932, 6.423, 26.777

The register node's counters and snapshots and the window's states (lp-1)
took 0.51 mW and 0.21 mW off their flops, and the tree 0.77 mW off its
buffers against release 1.4's, for 1.60 mW in all. The delay cells (lp-2)
took 0.24 mW off the hold buffers and 0.09 mW off the port buffers. The
spacing rule (lp-3) made the tree builder use 708 buffers in place of 412,
and the clock group rose by 0.18 mW, so it was dropped; the banks' and
lanes' gates of the same run took 0.17 mW off their flops. The MAC's gates
(lp-4) took 0.43 mW off the lanes' flops. lp-5 carried every patch and the
settings of lp-2, lp-6 added a buffer at ``cfg_clk``'s root (Clock arrival,
below), and lp-7, the level's layout, is lp-6 with one more delay cell from
the ECO's later hold round (Sign-off, below). lp-6's and lp-7's figures are
those of runs release-1.6a and release-1.6b.

Clock tree
----------

The tree was judged after the clock tree stage of lp-1's placement, with
the layout tool's own power report (flow/power_report.tcl, release 1.4's
workload activity, estimated parasitics) and the project's clock report for
the mean arrival at the port registers (run lp-tree). Release 1.5's grade
read 229.2 ps (SS) and 135.5 ps (FF) in the same way at its clock tree
stage and 202 ps and 121 ps at sign-off, so a tree aimed at release 1.4's
190.7 ps and 116.1 ps at sign-off reads about 218 ps and 131 ps here.

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency, skew (SS, builder)
     - Slew at registers (SS)
     - Clock group (mW)
     - Mean arrival SS, FF
   * - A: the block's (BUFx4, x8, x12f)
     - 220.1 to 249.3, 29.2 ps
     - 45.0 ps
     - 4.256
     - 240.9, 145.5 ps
   * - B: BUFx4 and x8 only
     - 242.6 to 270.2, 27.6 ps
     - 38.6 ps
     - 4.299
     - 268.5, 153.8 ps
   * - C: clusters of 32 within 40 um
     - 226.4 to 247.2, 20.8 ps
     - 44.6 ps
     - 4.670
     - 250.1, 148.0 ps
   * - D: slew aim 60 ps
     - 199.9 to 222.8, 22.9 ps
     - 58.9 ps
     - 3.934
     - 220.4, 130.4 ps
   * - E: B, C and D together
     - 235.4 to 263.3, 27.9 ps
     - 59.2 ps
     - 3.614
     - 257.4, 147.4 ps
   * - F: slew aim 70 ps
     - 198.8 to 217.3, 18.5 ps
     - 66.6 ps
     - 4.141
     - 216.3, 131.5 ps
   * - G: D and clusters of 24
     - 203.3 to 236.9, 33.5 ps
     - 62.3 ps
     - 3.885
     - 228.2, 137.2 ps
   * - H: slew aim 80 ps
     - 200.4 to 224.4, 24.1 ps
     - 75.4 ps
     - 3.812
     - 218.3, 130.9 ps

E drew least but arrived about 40 ps late, which the top level would see as
a 40 ps early input at its registers. D arrives where release 1.4's tree
does and its slew stays well under sign-off's 60 ps at TT, so the level's
tree aims at 60 ps (flow/lp/settings.tcl). F and H differ from D by less
than the spread between layouts (0.2 mW from one placement to the next) and
were not kept.

Levers not kept
---------------

- Clock gates inferred by synthesis (release 1.4's RTL, gates of ICGx2):
  53 gates for 617 bits, none for the register node's counters, whose
  enables lie on paths under a timing exception, and with the gates' test
  enable tied low, which would have needed the flow to join them to
  ``scan_en``. The RTL gates of the patches do the same work in the
  project's own wrapper.
- Power-weighted synthesis with the workload's port dump: 30,354 cells
  against 29,593, run once and not laid out. The synthesis runs the design
  from its ports, and how it models the SRAMs' read data was not
  established, so its choice of gates was not trusted.
- Downsizing for power (``repair_timing -recover_power``) after lp-1's clock
  tree: no cell changed with a 60 ps setup margin, and 0.02 mW at 40 ps.
  The setup bar keeps 60 ps for later ECOs, so sizing is not a lever here.
- A double-spacing rule on every clock net (lp-3, above).
- Raising Vt: not a lever at TT (runs/power_1_4.rst, Leakage at SS).

Hold
----

The delay cells left one end short in lp-5: ``ring_in[6]`` to
``u_ring.stage_first[6]`` at +6.8 ps at FF after the ECO's detailed route,
the next at +17.8 ps. A second repair round on the extracted routes with
the repair's own hold command inserted 559 delay cells to mend that end, so
the ECO stage now puts one delay cell (HB2xp67) before each end under a
floor and routes it, and repeats while any end is under the floor
(flow/eco.tcl, ``eco_rounds``). With a floor of 15 ps lp-5 took one cell and
lp-6 none; sign-off then read lp-6's worst end 4.3 ps below the flow's
extraction (Sign-off, below), so the floor is 18 ps, and lp-7 took one cell
(the flow's worst end after routing +18.1 ps, sign-off's +16.1 ps).

Clock arrival
-------------

Sign-off's full run of lp-5 passed every check but the goals on
``cfg_clk``'s mean arrival at the register node's 86 port registers
(``make lp-signoff`` without the buffer below)::

    FAIL  goals        12 of 14 items passed, 0 s
            fail clock_arrival_cfg_clk_func_SS_ns/min: 0.092207 (at least 0.1068)
            fail clock_arrival_cfg_clk_func_FF_ns/min: 0.055225 (at least 0.061)

The level's ``cfg_clk`` tree is two levels deep (97 sinks, 95.1 ps to
103.2 ps in the builder's estimate) and arrives 19.6 ps earlier at SS than
release 1.4's, whose tree came from release 1.0's layout. The grade's tree
from the same flow arrived at 95.8 ps (run grade-plain), so this is the
flow's tree, not the level's settings. ``core_clk`` met its goals at 194.3 ps
and 117.4 ps. The project's clock report is no guide here: it read
``cfg_clk`` at 115.3 ps on lp-5, 23 ps above sign-off, against 7.8 ps above
on release 1.4. On lp-5's clock tree stage, a buffer after the root buffer
added, in the layout tool's estimate:

.. list-table::
   :header-rows: 1

   * - Buffer after ``clkbuf_0_cfg_clk``
     - Added at SS
     - Added at FF
   * - BUFx16f
     - 19.7 ps
     - 12.1 ps
   * - BUFx12f
     - 19.7 ps
     - 11.3 ps
   * - BUFx8
     - 33.4 ps
     - 17.8 ps
   * - BUFx4
     - 52.9 ps
     - 26.1 ps

A BUFx16f, which drives the root's five loads as the root did, went in
after the tree (``clock_root_delay``, flow/cts.tcl). Sign-off's clocks check
on lp-6 (``--only clocks``):

.. list-table::
   :header-rows: 1

   * - Mean arrival at the port registers
     - Release 1.4
     - lp-5
     - lp-6
   * - ``core_clk`` SS, FF
     - 190.7, 116.1 ps
     - 194.3, 117.4 ps
     - 193.9, 117.4 ps
   * - ``cfg_clk`` SS, FF
     - 111.8, 66.0 ps
     - 92.2, 55.2 ps
     - 109.9, 66.1 ps

Views
-----

The views check of lp-5, in the working build, failed on one item::

    FAIL hold shift SS      partial sums: psum_tready flat 108.5 ps, model 102.6 ps, difference -5.8 ps, over 2.0 ps, 1 of 40 ports

A shift model at SS written with the model writer's joint-input handling off
gave 108.5 ps there, and was optimistic by up to 15.4 ps on six other port
groups (``cfg_in_data``, ``cfg_rst_n``, ``act_tvalid``, ``act_tlast``,
``scl_valid``), which is the fault of the grade's shift models
(runs/release_1_5.rst). The views check of lp-6 in run release-1.6a passed
every item in both modes at SS and FF, so the level's layout does not meet
that fault.

Sign-off
--------

Run release-1.6a cloned commit cb4ce9b into an empty build folder and ran
``make signoff`` (release 1.4) and, once release 1.4's layout was held,
``make g12-held`` and ``make lp-signoff``, both sign-off runs with
``--record``. Release 1.4 gave SIGNOFF PASS with every own check passing and
its rows of runs/signoff.csv unchanged; the grade's final DEF rebuilt to
eco/release_1_5.sha256; the level's layout rebuilt to its hash and gave::

    PASS  equiv        6 of 6 items passed, 338 s
    PASS  clocks       16 of 16 items passed, 835 s
    PASS  power        4 of 4 items passed, 1757 s
    PASS  mutants      2 of 2 items passed, 2487 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS gemv_engine_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with every own check passing (scan shift through 16 chains of 485 to 494
flops, the four-state check, clock report, floorplan targets, macro power,
views check, and the proof of the final netlist). Its hold at FF was
+11.96 ps, one end (``ring_in[3]`` to ``u_ring.stage_first[3]``), against
the bar of +12 ps; the next end had +16.1 ps. The flow's own extraction had
read the routed block's worst end at +16.3 ps, so the ECO's later rounds now
pad every end under 18 ps (flow/lp/settings.tcl), and lp-7 is lp-6 with one
more delay cell from that round. Run release-1.6b pulled that commit into
the same checkout and ran ``make lp-signoff`` again; release 1.4's layout
and everything else it reads were unchanged.

Slew
----

Sign-off's electrical check passes with every slew under the library's
320 ps, but the worst slew at SS is above release 1.5's repair target of
about 200 ps (R36): 245.6 ps at ``u_ring.stage_first[15]``'s D pin in run
release-1.6a, where the grade had 212.3 ps at an output buffer. The flow's
own extraction of lp-7, with a 200 ps bound set in a scratch session, finds
the slews over 200 ps at the output buffers of ``ring_out`` and
``cfg_out_data`` (with the ports' 10 fF load, as on the grade), at input
buffers that the hold repair resized to HB1xp67, and at ring flops' D pins
behind delay cells. The delay cells switch slowly by design, and slew repair
runs before the ECO's hold repair puts them in. Taking the delay cells out
again would give back about 0.2 mW (lp-1 against lp-2), more than the
level's margin to its power goal, so the item stays open with its figure
(signoff/pending, ``slew_lp``). Slew was the concern of R36 because of the
shift models' arcs, and the level's views check passes.

CI
--

``.ci/run`` (``make ci``) passed on a clean checkout of f3624e9 in 26.2 min
with 8 threads, beside two sign-off runs and two DRC draws. It now also
holds the level's design file to release 1.4's, runs the locked testbench,
coverage and mutants on the level's RTL beside release 1.4's (the two runs
side by side), proves the five patches (the window's proof took 128 s of it),
synthesizes the level, runs its early check on that netlist and proves it
equal to the level's RTL::

    level design file: eco/design_lp.json differs from eco/design.json only in its sources, under build/eco/src_lp
    SIGNOFF PARTIAL gemv_engine_lp (not signed off): 5 passed; not run: gatesim, size, equiv, ...
    stream_window: sby exit 0 after 128 s
    mac_lane: sby exit 0 after 6 s

Run release-1.6b gave::

    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed, 531 s
    PASS  clocks       16 of 16 items passed, 807 s
    PASS  power        4 of 4 items passed, 1924 s
    PASS  mutants      2 of 2 items passed, 2020 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS gemv_engine_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and every own check of ``make lp-checks`` passed: the floorplan and scan
targets on the final layout, the clock report, scan shift through 16
chains (1,514 shift cycles), the four-state check after reset on the
level's RTL (four-state and three random two-state starts, 0 unknown
samples), the cell report (57.6%, SLVT 5.9%), the macro power (2.95 mW
per table, 1.81 mW and 1.33 mW for the banks, against 2.0 mW and 1.0 mW),
the views check (every port within 1.0 ps) and the proof of the final
netlist against the level's RTL. ``--record`` added the level's 17 rows to
runs/signoff.csv.

Against release 1.4
-------------------

Sign-off's figures of run release-1.6b for the level and of run
release-1.6a for release 1.4:

.. list-table::
   :header-rows: 1

   * - Figure
     - Level (lp-7)
     - Release 1.4
   * - Workload power at TT
     - 45.14 mW
     - 47.36 mW
   * - Clock, sequential, combinational, macro
     - 4.01, 7.93, 6.42, 26.78 mW
     - 4.68, 9.24, 6.68, 26.77 mW
   * - Internal, switching, leakage
     - 35.83, 7.99, 1.33 mW
     - 37.85, 8.18, 1.33 mW
   * - Standard cells' leakage at SS, 100 C
     - 0.30 mW (SLVT 0.18 mW)
     - 0.32 mW (SLVT 0.20 mW)
   * - Setup at SS, func; hold at SS and FF
     - +67.2 ps; +40.5 ps, +16.1 ps
     - +71.4 ps; +38.1 ps, +16.2 ps
   * - Mean arrival, core_clk and cfg_clk, SS
     - 193.9 ps, 109.9 ps
     - 190.7 ps, 111.8 ps
   * - Clock slew at the registers, TT
     - 39.8 ps
     - 30.2 ps
   * - Worst slew, SS
     - 245.6 ps
     - 271.5 ps
   * - Synthesized cells, placed cells
     - 29,769; 40,076
     - 29,312; 38,592
   * - Cell area, utilization
     - 6,009.2 um2, 57.6%
     - 6,014.8 um2, 57.6%
   * - SLVT share
     - 5.9%
     - 6.7%
   * - Wire length
     - 342,331 um
     - 327,996 um
   * - Static IR drop, VDD and VSS
     - 1.22%, 0.77%
     - 1.08%, 0.78%

By unit (``make lp-power-breakdown`` and ``make r14-power-breakdown`` on the
two sign-off runs, standard cells only):

.. list-table::
   :header-rows: 1

   * - Unit
     - Level (mW)
     - Release 1.4 (mW)
   * - MAC rows (eight)
     - 4.590
     - 4.889
   * - decode rows (eight)
     - 2.688
     - 2.835
   * - clock tree buffers
     - 3.339
     - 4.104
   * - ring segment
     - 1.939
     - 1.955
   * - drain
     - 1.871
     - 1.835
   * - window
     - 1.446
     - 1.704
   * - port buffers
     - 0.972
     - 1.096
   * - result stream
     - 0.412
     - 0.413
   * - bank loader and read
     - 0.397
     - 0.432
   * - hold buffers
     - 0.311
     - 0.476
   * - register node
     - 0.208
     - 0.657

The register groups' clock pins take 4.077 mW in the level against
5.495 mW, and the part spent in cycles in which a group keeps its value
fell from 2.103 mW to 0.681 mW. The macros' share stays at 26.78 mW against
26.77 mW.

The release bars then ran at 544ad4c in the same checkout, after the rows
were committed (``signoff run signoff/gemv_engine_lp.toml --release``)::

    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gemv_engine_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

signoff/pending holds no row of the level's sign-off. It still holds the
grade's two rows (its layout is not rebuilt) and the level's own ``slew_lp``
(Slew, above).

DRC
---

The default draw of run release-1.6b and 21 seeds of the coverage set
(seeds 2 to 11, 23, 33, 68, 80, 118, 125, 128, 129, 141 and 151) were drawn on the level's GDS (run drc-draws-1-6),
all clean, and checked 182 of the die's 200 windows (runs/release_1_6_windows.rst,
written by scripts/drc_coverage.py, which exits 1 while a window is
unchecked). The coverage set's other seeds (157, 159, 162, 171, 178, 187, 195, 214, 216, 234, 81 and 152) were not drawn
before the release: two earlier layouts' GDS (lp-6 and the one before its
``cfg_clk`` buffer) took the first draws, which no longer count. So windows
4,4, 7,4, 8,4, 0,5, 15,5, 19,5, 0,6, 4,6, 7,6, 11,6, 12,6, 14,6, 16,6, 19,6, 0,7, 4,7, 7,7 and 12,7 are unchecked. On release 1.5's die no seed reached 4,4, 0,6,
7,6, 0,7 and 7,7; which of the others the seeds not drawn would reach on
this die is not known.
