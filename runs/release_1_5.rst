Release 1.5
===========

Release 1.5 adds ``gemv_engine_1g2``, a 1.2 GHz grade of release 1.4: the
same RTL laid out anew and closed at 833 ps on release 1.4's die and pins
(specification, Release 1.5). Release 1.4 stays as it is. The runs are named
in runs/README.rst.

Constraints
-----------

scripts/grade_constraints.tcl writes the grade's SDC pair and design file
from release 1.4's. Each rule must change an exact number of lines, or the
script stops. The functional file changes in six lines (the clock, the three
bounds of one core period, and the test ports' delay, 376 ps to 333.2 ps),
the shift file not at all, and the design file in three (the period, the
target and the name of the constraints). Both SDC files begin with a line
that names the generator.

scripts/check_grade_constraints.tcl undoes the grade's changes on the lines
where they belong and requires release 1.4's files byte for byte, with each
change present as often as expected. ``make grade-constraints-check`` also
requires the committed files to equal a fresh output of the generator, and
runs in CI. Seen failing on a copy whose stream input delay was 460 ps::

    FAIL build/grade_bad/gemv_engine_1g2_func.sdc line 34 differs beyond the period: set_input_delay {*}$core_edge -max 460 $stream_inputs
    grade constraints: FAIL, 1 differences

Trial
-----

The trial (run grade-trial, runs/grade_1g2_trial.rst) placed release 1.4's
RTL, synthesized at 833 ps, on release 1.0's floorplan with the block's
settings. Every class met the period at placement: the grant loop by
41.8 ps, the table loop by 23.7 ps, the drain by 21.9 ps, the stall by
94.7 ps and the weight and scale inputs by 108.8 ps. Carried on to a final
layout, it passed sign-off's timing group with +66.5 ps of setup at SS and
+12.6 ps of hold at FF. Release 1.4's own layout, timed at 833 ps, misses in
every loop, the drain and the weight inputs, so the deficit that the plan
took from it belongs to a layout made for 941 ps.

So none of the plan's four levers was needed for a class: the window's
logic keeps release 1.4's RTL, synthesis and repair choose the sizes and
threshold voltages (SLVT 6.5% of the cells in the end), and the floorplan
keeps release 1.0's macro row, lane and ring regions and the window's region
at the centre of the ingress band, which only grows wider below the
boundary strips (Layout).
No clock skew is scheduled. No RTL change was made, so there is no patch
and no sequential equivalence proof for this release.

Layout
------

The grade's own settings (flow/grade_1g2/settings.tcl) came in one at a
time, each judged at placement and after the clock tree's repair:

.. list-table::
   :header-rows: 1
   :widths: 18 42 13 13 14

   * - Run
     - Settings
     - Placed WNS (ps)
     - After tree repair, setup / hold (ps)
     - Outcome
   * - grade-trial
     - the block's
     - +21.9
     - +36.8 / +19.4
     - all classes met
   * - grade-spares
     - twelve spare groups (372 cells) on the region chains
     - +3.3
     - +33.3 / +20.0
     - kept
   * - grade-boundary-1
     - boundary strips at 0.70 density, 1 um beyond the pins; window
       region 30 um wide below them (density 0.78)
     - +22.4
     - +36.7 / -26.7
     - hold repair found no room
   * - grade-boundary-2
     - strips 6 um beyond the pins, window 36 um wide
     - +38.1
     - +35.7 / -19.6
     - 270 boundary registers missed hold
   * - grade-1
     - strips at 0.45, 10 um beyond the pins, window 42 um wide; hold aim
       of the last repair +18 ps
     - +17.8
     - +28.2 / +20.0
     - routed; views check failed
   * - grade-2
     - the ports' buffers in the strips, slew repair at about 200 ps
     - +3.3
     - +17.2 / +20.0
     - the released layout

Boundary strips. The inputs' minimum delay is 0 ps, so a register close to
its pin needs a hold buffer on almost every input. At 0.70 the strips held
the flops and nothing more, and the repair stopped with ``No room was found
in the rows for more hold cells``. In grade-boundary-2, 270 of the
endpoints that failed hold after the tree's repair were the two ingress
beats (128 each) and 14 bits of the scale FIFO's boundary register, the
worst at -19.6 ps::

    u_scales.input_data_q[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  250.4  230.7  -19.6 (VIOLATED)

At 0.45 and 10 um of margin the repair placed them. In grade-1 the ports'
buffers, which belonged to no region, were kept out of the strips and stood
below them, 100 of them in the row under the ingress strip and the
``core_rst_n`` buffer 15 um from its pin. In grade-2 each strip takes its
ports' buffers, so every stream input is pin, buffer and register within
the strip.

Slew. The views check of grade-1 failed on the shift models' arc from
``core_rst_n`` to ``scl_ready`` (model 24.7 ps below the flat setup slack at
SS). On that path the reset bypass gate (AND2x2) drove a 103 um net to the
scale FIFO's ready logic with 213 ps to 230 ps of slew, and 36 pins of the
block were above 200 ps, most of them ``cfg_out_data`` outputs. The grade's
slew repair now aims at 62% of the library limit (about 200 ps) in place
of 90%. That left the arc 15.1 ps apart (Views below). A further trial
(run grade-wire-80) bounded wires to 80 um as well: the arc's rise moved to
6.3 ps above the flat timing at the table's corner, so the bound was not
kept.

The placed classes of grade-2 (``make g12-classes``, ideal clocks)::

    streams_in        +73.6  wgt_tvalid -> u_window.ready_q
    table_loop        +41.4  u_lane[5].u_decode.u_table.u_sram -> u_lane[5].u_decode.address_q[5]
    grant_loop        +30.1  u_window.head_q[0] -> u_window.load_cut_q[5]
    stall             +88.9  u_window.ingress_count_q[0] -> u_lane[7].u_mac.advance_q
    drain             +36.3  u_drain.in_sum_q[16] -> u_drain.u_multiply.s1_magnitude[17]
    other              +3.3  u_results.read_index_q[0] -> u_results.data_q[19]

After routing, the ECO stage on the extracted layout resized or added 1,192
cells, 605 of them hold buffers, and rerouted 1,257 nets. The router left
no violation, and global routing ended with an overflow of 7 tracks on 7
gcell edges before detailed routing. The flow's timer read +59.5 ps of setup
at SS and +17.9 ps of hold at FF on the final layout.

.. list-table::
   :header-rows: 1

   * - Figure (grade-2)
     - Value
   * - Cells (without taps); taps; macros
     - 39,633 (6,095.1 um2); 2,501; 10
   * - Utilization (cells, taps and macros over the core)
     - 58.1%
   * - LVT, RVT, SLVT
     - 13.7%, 79.8%, 6.5%
   * - Spare cells
     - 372 in twelve groups, 48 spare flops on the chains
   * - Scan chains
     - 16 of 486 to 494 flops, chains 0 and 8 inverting
   * - Hold buffers (tree, routing, ECO stages)
     - 4,418, 687, 605
   * - ``core_clk`` at the 964 port registers, SS and FF
     - insertion 225.8 ps and 134.6 ps, skew 17.4 ps and 11.2 ps
   * - ``cfg_clk`` at the 86 port registers, SS and FF
     - insertion 104.2 ps and 63.8 ps, skew 5.2 ps and 3.8 ps

Views
-----

The abstract is byte-identical to release 1.0's (``make g12-lef``,
fcd4c44a...). The views check compares every port group of the functional
models with flat timing within 0.9 ps at SS and FF, the reset pins' setup
included (559.3 ps at SS, 678.0 ps at FF). In ``shift`` it fails on the
scale ports::

    FAIL setup shift SS     weights and scales: scl_ready flat 1621.2 ps, model 1606.1 ps, difference -15.1 ps, over 2.0 ps, 2 of 165 ports
    FAIL hold shift SS      weights and scales: scl_ready flat 134.9 ps, model 118.5 ps, difference -16.4 ps, over 2.0 ps, 2 of 165 ports
    FAIL setup shift SS     resets: core_rst_n flat 1621.2 ps, model 1606.1 ps, difference -15.1 ps, over 2.0 ps, 1 of 2 ports
    FAIL setup shift FF     weights and scales: scl_valid flat 5864.9 ps, model 5859.7 ps, difference -5.1 ps, over 2.0 ps, 2 of 165 ports
    FAIL hold shift FF      weights and scales: scl_ready flat 63.0 ps, model 53.5 ps, difference -9.5 ps, over 2.0 ps, 1 of 165 ports
    FAIL setup shift FF     resets: core_rst_n flat 1797.2 ps, model 1792.5 ps, difference -4.7 ps, over 2.0 ps, 1 of 2 ports

Every difference is pessimistic: the model reads less slack than the
layout. The worst is the combinational arc from ``core_rst_n`` to
``scl_ready``, which only ``shift`` times (``test_mode`` takes the pin
around the synchronizer to the ready gate). Probes on the grade-2 layout,
in the layout tool's timer with the views' parasitics and the shift model's
constraints, without derates, timed that path at the model's table points
and compared it with the model's tables:

.. list-table::
   :header-rows: 1

   * - Input slew, output load
     - Flat, rise
     - Model, rise
     - Flat, fall
     - Model, fall
   * - 0 ps, 1.34 fF
     - 310.58 ps
     - 321.05 ps
     - 301.39 ps
     - 301.56 ps
   * - 0 ps, 5.76 fF
     - 322.74 ps
     - 333.70 ps
     - \-
     - \-
   * - 0 ps, 46.08 fF
     - 429.47 ps
     - 440.49 ps
     - \-
     - \-

The model's rising arc stands about 10.5 ps above the flat path at every
load, and the falling arc agrees within 0.2 ps. The flat path does not move
with the slew of the other inputs (0 ps to 318 ps), and freeing
``test_mode`` from its case value moved it by 2.3 ps, so neither explains
the offset. Its cause is not found, and the grade's shift models stay
outside the 2 ps bar on these ports; they are listed in signoff/pending.
Release 1.4's models, from the same flow, pass.

Sign-off
--------

Run release-1.5 cloned commit 936e906 into an empty build folder and ran
``make signoff`` (release 1.4) and then ``make g12-signoff`` (the grade),
both with ``--record``. Release 1.4 gave SIGNOFF PASS, every own check
passed, and its rows of runs/signoff.csv came out unchanged, so its chain
still reaches the hashes of releases 1.0, 1.1, 1.2 and 1.4 with the shared
flow files of this release. The grade's rebuilt final DEF equalled
eco/release_1_5.sha256 (``make g12-held``), and its abstract release 1.0's.
Its sign-off run::

    PASS  frozen       3 of 3 items passed, 300 s
    PASS  slack        36 of 36 items passed, 394 s
    ERROR equiv        5 of 6 items passed, 917 s
            error registers: 1 of 7805 registers' next states are undecided: spare_drain_flop3
    PASS  clocks       16 of 16 items passed, 1643 s
    PASS  bench        16 of 16 items passed, 2353 s
    PASS  drc          3 of 3 items passed, 2548 s
    PASS  mutants      2 of 2 items passed, 2636 s
    PASS  ir           2 of 2 items passed, 2651 s
    figures: ... cell_area_um2=6095.1 wire_length_um=3.3378e+05 power_mw=53.73 period_ns=0.833 setup_slack_ns=0.0652 hold_slack_ns=0.017698 ...
    SIGNOFF FAIL gemv_engine_1g2 (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record

The bench ran release 1.4's locked testbench at 833 ps with release 1.4's
workload figures (99.05% lane advance, 46,523 cycles, 2.54 bits a weight),
and the power run took the workload at 833 ps. Slack from the timing
reports: setup +65.2 ps at SS and +192.0 ps at FF in ``func``, hold
+36.7 ps at SS and +17.7 ps at FF in both modes, setup +1,601.1 ps at SS in
``shift``. The frozen check found pins, pin order and outline unchanged
against release 1.4's final layout.

The equiv check leaves one register undecided: ``spare_drain_flop3``, a
spare scan flop whose D is a tie-low cell and whose SE is ``scan_en``
through buffers and inverters of even parity, so with ``scan_en`` at 0 it
loads 0, and whose output reaches only the next flop's scan input. No
other register, spare flops included, is undecided. The result did not
change with patience 4 in a separate run of the check, and the proof run in
its folder
(``abc.rest.aig``) keeps no unproved output. The project's own proof of the
final netlist against release 1.4's RTL, with ``scan_en`` held at 0, stands
in (``make g12-equiv-final``)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The release bars then ran in the same build at d4c2787, whose changes since
936e906 are the committed records and the pending rows (``signoff run
signoff/gemv_engine.toml --release`` and ``signoff run
signoff/gemv_engine_1g2.toml --release``, side by side)::

    SIGNOFF PASS gemv_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL gemv_engine_1g2 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

The grade's record check passes too (19 of 19 items); its only failure is
the equiv item, which the pending list names with its
``tool:`` reason, and the release bars allow no open item.

The own checks of ``make g12-checks`` passed (floorplan and scan targets on
the final layout, clock report, scan shift through 16 chains, cell report,
macro power at 2.26 mW and 1.13 mW) except the views check (Views above).

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade (run release-1.5)
     - Release 1.4 (run release-1.4)
   * - Synthesized standard cells
     - 29,847
     - 29,312
   * - Placed cells; cell area
     - 39,633; 6,095.1 um2
     - 38,592; 6,014.8 um2
   * - Utilization; SLVT share
     - 58.1%; 6.5%
     - 57.6%; 6.7%
   * - Setup at SS; hold at FF
     - +65.2 ps at 833 ps; +17.7 ps
     - +71.4 ps at 941 ps; +16.2 ps
   * - Wire length
     - 333,782 um
     - 327,996 um
   * - Power in the workload, TT; macros; leakage
     - 53.7 mW; 30.1 mW; 1.33 mW
     - 47.4 mW; 26.8 mW; 1.33 mW
   * - Static IR drop, VDD and VSS
     - 1.14%, 0.98%
     - 1.08%, 0.78%

DRC
---

The default draw of run release-1.5 and the 30 seeds that reached every
reachable window of release 1.2's die (``DRC_COVER_SEEDS``) were drawn on
the grade's GDS (run drc-draws-1-5), all clean, and checked 193 of the
die's 200 windows. Windows 16,5 and 15,7, which those seeds reached on
release 1.2's GDS, were not among them: a seed draws nearly the same
windows on any layout, and these two moved. Seeds 12 to 161 were then
started and stopped once their window layouts were cut, to read the windows
each would check. Seeds 81 and 146 reach 16,5 and seed 152 reaches 15,7, and
full draws of 81 and 152 were clean. With them the draws checked 195 of the
200 windows (``make drc15-coverage``, runs/release_1_5_windows.rst; the
target still fails, as it must while a window is unchecked).
Windows 4,4, 0,6, 7,6, 0,7 and 7,7, over SRAMs, are reached by no seed
from 2 to 239 on release 1.2's die and by none of the seeds drawn or probed
here, so the deck did not check them.

CI
--

``.ci/run`` (``make ci``) passed on a clean checkout of d94b97d in 18.2 min
with 8 threads, beside three DRC draws (the mutation check 778 s of it). It
now also holds the grade's constraints to the generator and to release
1.4's files, synthesizes the grade, runs the grade's early check on that
netlist and proves it equal to release 1.4's RTL::

    grade constraints: PASS
    signoff run signoff/gemv_engine_1g2.toml --early build/gemv_engine_1g2/synth.v
    SIGNOFF PARTIAL gemv_engine_1g2 (not signed off): 4 passed; not applicable: placement; ...

Open items, followed up
-----------------------

The grade's two open items were looked into again on its own database
(held final DEF ade5d12f..., and the folders of run release-1.5) before
release 1.6 laid out a level with the same flow. The grade's layout was not
rebuilt or changed.

Spare flop ``spare_drain_flop3``. The flow joined the drain's spare group
to chain 5 ahead of ``u_drain.u_partial[11].sum_q[13]`` and hung its four
flops on that register's clock leaf, behind ``u_drain.u_partial[11].u_gate``.
That gate opens only on a write of partial sum 11, and its enable stays low
through reset, because ``advance_q`` resets to 0. The spare has no reset, so
it keeps its power-up state until partial sum 11 is first written. Sign-off's
equivalence check takes a register that only the final netlist has as
constant only where its reset simulation sets it, so it leaves this one
undecided, although its ABC run proves every point it is given. The
structure is otherwise that of the decided spares. Every spare has its own
tie-low cell, every SE pin reaches ``scan_en`` through an even number of
inverters, and the last spare of each group drives one functional flop's SI.
The clocks differ. The lane spares sit behind ``u_lane[k].u_mac.u_gate``,
which the reset holds open, and the ingress, ring band and register node
spares on ungated clocks. Release 1.4's drain spares sit behind
``u_drain.u_gate``, which is open in reset. Copies of the grade's final DEF
were run through the same check, with only spare clock pins moved:

.. list-table::
   :header-rows: 1

   * - Spare clocks in the copy
     - Registers item
   * - as laid out
     - 1 of 7,805 undecided (``spare_drain_flop3``)
   * - drain spares on the write gate's own input clock
     - 7,805 of 7,805 proved
   * - drain spares on a leaf of ``u_drain.u_gate``, as in release 1.4
     - 7,805 of 7,805 proved
   * - lane 0's spares moved onto the write-gated leaf
     - 2 undecided, ``spare_lane0_flop3`` added

The check was also run again with the installed command
(``signoff run signoff/gemv_engine_1g2.toml --only equiv``) and still
leaves ``spare_drain_flop3`` undecided. The fault is the layout's, not the
check's, so the row in signoff/pending no longer starts with 'tool:'. The
grade's held layout stays as released, and the row stays. Release 1.6's flow
connects every spare flop to its domain's clock ahead of any clock gate
(``spare_free_clock``, flow/spares.tcl).

Shift models. The earlier probe, in the Views section above, set the table's
index value on the port as the load. That index already includes the pin's
own 1.34 fF, so its 10.5 ps rising and 0.2 ps falling offsets are wrong.
Measured again, model minus flat timing for ``core_rst_n`` to
``scl_ready`` without derates:

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - FF
   * - late rise
     - +14.3 to +14.6 ps
     - +7.4 to +7.7 ps
   * - late fall
     - +3.6 to +3.8 ps
     - +1.8 to +2.0 ps
   * - early rise
     - -0.3 ps
     - -0.15 ps
   * - early fall
     - -17.1 ps
     - -9.8 ps

The path ends at an OA21 that drives ``scl_ready``. Its A2 input carries
``core_rst_n`` through a repair buffer, and its B input carries it through an
inverter, an AND and a NOR whose other input is the live flop ``ready_q``.
The layout tool's model writer times the two inputs as switching together,
while its own timer, in the same session, does not. It also applies this to
other arcs that enter those pins, the clock arc of ``ready_q`` (hold of
``scl_ready``) and a second such gate on the way to ``scl_valid``. A model
written with the writer's handling of joint inputs turned off agrees with
the flat timing within 0.37 ps on these ports, and flat timing itself does
not move with that setting. Turned off for the whole shift session, it makes
ten other ports optimistic by up to 15.2 ps (``cfg_in_valid``, ``cfg_rst_n``,
``wgt_tready`` among them), where the timer does treat the gates as joint.
No setting of the flow therefore fixes it, and the cause is the model
writer's. A seven-cell netlist reproduces it (tools/joint_inputs), and the
views row in signoff/pending now starts with 'tool:'. Release 1.4's
synthesis of the same RTL has no such gate, and its shift model agrees with
flat timing within 0.58 ps.

Plain sign-off with the pending rows in place. Run grade-plain cloned commit
fa17c97 and ran ``make g12-signoff`` on the build of run release-1.5, whose
held layout rebuilt to its hash. Both pending rows were in place, the equiv
row still with its earlier 'tool:' wording::

    OPEN  equiv        5 of 6 items passed, 224 s
            error registers: 1 of 7805 registers' next states are undecided: spare_drain_flop3 [open: tool: ...]
    PASS  slack        36 of 36 items passed, 899 s
    PASS  clocks       16 of 16 items passed, 2575 s
    PASS  power        4 of 4 items passed, 3255 s
    PASS  drc          3 of 3 items passed, 3604 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN gemv_engine_1g2 (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

Its own checks then passed, scan shift included (16 chains, 1,514 shift
cycles), except the views check, which failed on the six shift-model items
above. So the grade is not signed off: the verdict is SIGNOFF OPEN, not
PASS, and ``make g12-signoff`` exits with a failure.
