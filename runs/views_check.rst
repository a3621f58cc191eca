Check of the hand-off views
===========================

The top level places 64 copies of ``gemv_engine`` from its abstract, its
netlist and its timing models, two for each mode, so these views must agree
with the final layout. ``make check-views`` reads the views in
build/gemv_engine/views (``make signoff`` points it at release 1.2's, in
build/gemv_engine_1_2/views) and fails when one of the following holds:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Fails when
   * - ``lef size``
     - the abstract's size differs from the die of the final DEF
   * - ``pin sides``
     - a pin is not on the edge that the floorplan settings give its port
       (the sides of the Integration notes, Pins)
   * - ``pin pair``
     - ``ring_in[i]`` and ``ring_out[i]``, ``cfg_in_valid`` and
       ``cfg_out_valid``, or ``cfg_in_data[i]`` and ``cfg_out_data[i]``
       differ in y, layer or width
   * - ``ports lef``, ``ports lib``, by mode and corner
     - a port of the netlist is missing from the view, has another
       direction there, or the view has a port that the netlist lacks
   * - ``model``, by mode and corner
     - the model's library is not named for its mode and corner
       (``gemv_engine_SS`` for ``func``, ``gemv_engine_shift_SS`` for
       ``shift``)
   * - ``clocks func``, ``clocks shift``
     - a clock of the mode's constraints file has another period or source
       port in the view's constraints of that mode, or only one of the two
       files defines it
   * - ``case func``, ``case shift``
     - a port has another case value in the view's constraints than in the
       mode's constraints file
   * - ``setup``, ``hold``, by mode and corner
     - the worst slack of a port group through the mode's model differs
       from the flat timing of the routed netlist by more than 2 ps, a
       single port of the group differs by more than that, or a port is
       timed in one run only. The hold of ``core_rst_n`` and ``cfg_rst_n``
       in ``shift`` fails only where the model's slack is larger than the
       flat one (section Shift models). Their hold in ``func`` fails where
       either run times it (section Reset pins in func).
   * - ``ports func``, ``ports shift``, by corner
     - a port other than the mode's clock ports is in no group

A missing view or constraints file, a line of the abstract, netlist header
or constraints that the script does not understand, and a timing session
that fails or runs past 300 s also fail the check. It prints one line for
each item and a verdict line. With both modes it ran in 25 s to 27 s on the
release 1.0 views (functional mode alone took 11 s to 15 s). ``make
signoff`` runs it after the views are built.

Timing comparison
-----------------

In each mode and at each corner the routed netlist is timed flat with its
own parasitics, the kit's cell Liberty of that corner and the macro's
Liberty. The model of that mode and corner is timed as the only cell of a
wrapper netlist with the same ports. Each run gives the setup and hold
slack of every port in these groups, the same in both modes:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
   * - weights and scales
     - ``wgt_*``, ``scl_*``
   * - activations
     - ``act_*``
   * - partial sums
     - ``psum_*``
   * - reduction ring
     - ``ring_in``, ``ring_out``
   * - register ring
     - ``cfg_in_*``, ``cfg_out_*``
   * - scan chains
     - ``scan_in``, ``scan_out``
   * - test controls
     - ``scan_en``, ``test_mode``
   * - resets
     - ``core_rst_n``, ``cfg_rst_n``

Every port is compared on its own, and the line of a group gives the worst
slack of each run and the largest difference at a single port. A port that
the mode holds at a case value passes only if neither run times a path
through it. ``scan_en`` and ``test_mode`` are such ports in both modes. The
groups cover every port but ``core_clk`` and ``cfg_clk``, and the check
fails if one is left out. Until the section Reset pins in func, the
functional groups were the first five only.

Both runs read constraints derived from the views' resolved SDC of the mode
(``gemv_engine_func.sdc`` or ``gemv_engine_shift.sdc``, as the layout tool
writes them). That file sets every port budget with ``-reference_pin`` on a
register near the mean clock arrival, and the model has no such register.
The check therefore removes the reference pin and moves each budget by the
mean arrival of the clock at that corner, measured in the flat run with the
sign-off helper that the committed SDC also uses: input delays grow by it
and output delays shrink by it. Both runs read this one file, so their port
constraints are the same. The figures are counted from the mean arrival, but
they are not sign-off's port slacks, because sign-off times the budgets from
the reference register's own early and late arrivals.

On the snapshot views below, the mean arrivals were 168.0 ps (``core_clk``)
and 88.6 ps (``cfg_clk``) at SS, and 104.0 ps and 54.2 ps at FF.

Because both runs read the same file, they agree on a wrong clock period or
a lost case value. The check therefore also reads the clocks and case values
of each view's constraints and of the mode's own constraints file in
constraints/, and compares them. Both files are read as Tcl with every
command other than ``create_clock``, ``set_case_analysis`` and
``get_ports`` ignored, so the mode's file needs neither the timer nor the
sign-off helper.

The driving cells are left out of both runs, because the models were written
without them and would count the one on ``core_clk`` into every arc. The
design's 5% derates apply to both runs. The macro's own 10% derate names the
macro's library cell and applies to the flat run only. It does not reach the
port groups, because every port path is a buffer and a wire to a register at
the boundary (Specification, Timing budgets). The shift mode's exceptions
from the reset pins name the synchronizers' first flops, which the model
lacks, so they also apply to the flat run only. That is why the reset
pins' hold is held to a bound in ``shift`` (section Shift models).

Tolerance
---------

A model's error is the same in all 64 copies, so it never averages out. On a
hop of either ring between abutting engines the top level times the
clock-to-output arc of one model and the check of the next, so two errors
add, which is 4 ps at the tolerance. That is half of the 8 ps hold
uncertainty, and the smallest port hold slacks below are 2.0 ps and 6.3 ps,
so a larger error could turn a hold result at the top level. The top level
also balances its clock tree against the latencies that the models carry,
and an error there acts like skew at every port of every copy. For setup,
4 ps is under 0.5% of the period. The models agreed within 0.4 ps, so the
tolerance is five times the error of the table interpolation, while a model
of the wrong corner was off by 5.0 ps to 487 ps.

Runs
----

The first run (``make check-views``) read the views of the layout with the
195.318 um by 91.260 um die. It failed on all 49 register-ring pairs, as
expected, since the west pins were two pin steps above the east ones::

    FAIL pin pair           cfg_in_data[0] at {layer y width} {M4 43.392 0.024}, cfg_out_data[0] at {M4 43.008 0.024}
    FAIL pin pair           cfg_in_valid at {layer y width} {M4 43.200 0.024}, cfg_out_valid at {M4 42.816 0.024}

Every other item passed there, and the timing groups agreed within 0.3 ps.

The pins were then moved and the layout rebuilt with a die of 198.396 um by
90.180 um. Its views and final DEF were copied to
build/views_check/snapshot, so that every run below saw one consistent set
while the layout was rebuilt again. On these views the check passes::

    make check-views VIEWS_CHECK_VIEWS=build/views_check/snapshot/views \
        VIEWS_CHECK_DEF=build/views_check/snapshot/6_final.def VIEWS_CHECK_DIR=build/views_check/good

    ok   lef size           198.396 x 90.180 um, the final die
    ok   pin pairs          reduction ring: 288 pairs at equal y, layer and width
    ok   pin pairs          register ring: 49 pairs at equal y, layer and width
    ok   ports lib SS       952 ports of the netlist, same directions
    ok   setup SS           weights and scales: flat 124.0 ps, model 123.6 ps, difference -0.4 ps
    views check: PASS

.. list-table:: Worst port slack (ps), flat and through the model
   :header-rows: 1

   * - Group
     - Check
     - SS flat
     - SS model
     - FF flat
     - FF model
   * - weights and scales
     - setup
     - 124.0
     - 123.6
     - 262.7
     - 262.4
   * - weights and scales
     - hold
     - 26.6
     - 26.6
     - 10.2
     - 10.2
   * - activations
     - setup
     - 189.2
     - 189.0
     - 350.1
     - 349.9
   * - activations
     - hold
     - 36.3
     - 36.3
     - 14.8
     - 14.8
   * - partial sums
     - setup
     - 207.0
     - 207.0
     - 382.7
     - 382.7
   * - partial sums
     - hold
     - 78.6
     - 78.6
     - 33.0
     - 33.0
   * - reduction ring
     - setup
     - 141.9
     - 141.7
     - 332.5
     - 332.3
   * - reduction ring
     - hold
     - 6.3
     - 6.3
     - 2.0
     - 2.0
   * - register ring
     - setup
     - 1712.2
     - 1712.0
     - 2234.2
     - 2234.0
   * - register ring
     - hold
     - 42.2
     - 42.2
     - 15.7
     - 15.7

Bad inputs
----------

Each bad input was a folder of links to the snapshot's views with one file
replaced, checked against the snapshot's DEF.

A copy of the abstract in which ``ring_out[20]`` and ``ring_out[21]`` were
exchanged (``sed`` on their PIN and END lines) failed on both pairs::

    FAIL pin pair           ring_in[20] at {layer y width} {M4 5.088 0.024}, ring_out[20] at {M6 5.056 0.032}
    FAIL pin pair           ring_in[21] at {layer y width} {M6 5.056 0.032}, ring_out[21] at {M4 5.088 0.024}
    views check: FAIL (2 failed)

The FF model given as ``gemv_engine_SS.lib`` failed on its library name and
on every group at SS. Every setup slack came out too large and four of the
five hold slacks too small, as a faster model gives::

    FAIL model SS           library gemv_engine_FF, not gemv_engine_SS
    FAIL setup SS           reduction ring: flat 141.9 ps, model 337.0 ps, difference +195.1 ps, over 2.0 ps
    FAIL hold SS            partial sums: flat 78.6 ps, model -6.1 ps, difference -84.7 ps, over 2.0 ps
    FAIL setup SS           register ring: flat 1712.2 ps, model 2199.6 ps, difference +487.4 ps, over 2.0 ps
    views check: FAIL (11 failed)

A missing ``gemv_engine_FF.spef`` gave ``FAIL file spef_FF``. An abstract
with a POLYGON line added to ``ring_in[7]`` stopped with "unparsed line
3604". ``PNR_TOOL=false`` gave ``FAIL timing flat SS`` and ``FAIL timing
flat FF``. The script exited 1 on every bad input, and make with 2.

Derates and driving cells
-------------------------

The first version of the comparison applied the derates to the flat run
only. The output groups then came out optimistic through the model, because
the model's clock-to-output arcs are underated while its setup and hold
checks already hold the derated clock tree. On the views of the earlier
layout, the flat arrival at ``ring_out[246]`` was 5% above the model's at
every port load from 0 fF to 64 fF (423.6 ps against 403.6 ps at 0 fF, at
SS). With the design's derates on both runs, every port of the five groups
agreed within 0.8 ps in setup and hold. The top level must therefore derate
the model as it derates any cell.

.. list-table:: Model minus flat, worst setup slack (ps), snapshot views
   :header-rows: 1

   * - Group
     - SS, derates on the flat run only
     - SS, on both
     - FF, on the flat run only
     - FF, on both
   * - weights and scales
     - +2.2
     - -0.4
     - +6.7
     - -0.2
   * - activations
     - +17.5
     - -0.3
     - +11.4
     - -0.2
   * - partial sums
     - +8.8
     - 0.0
     - 0.0
     - 0.0
   * - reduction ring
     - +24.4
     - -0.2
     - +12.3
     - -0.2
   * - register ring
     - -0.2
     - -0.2
     - -0.2
     - -0.2

The worst hold of each group agreed within 0.1 ps in both versions,
because it lies at an input in every group. Single output ports differed in
hold by up to 20.2 ps (``ring_out[246]``, earlier layout) while the derates
were on the flat run only. The figures in the table come from
scripts/views_timing.tcl run by hand on copies of the check's constraint
files in build/views_check/exp_derate, with the derate lines moved into the
flat run's file.

With the driving cells kept in both runs (build/views_check/exp_driver, the
model run also reading the kit's cells), the groups differed by up to
3.7 ps in hold (weights and scales at SS, 43.5 ps flat against 47.2 ps) and
3.0 ps (reduction ring at SS), over the tolerance.

Shift mode
----------

This section and the next record the check while the views had only the
two functional models, and the shift groups were timed through them. The
layout tool's timing model writer models the constraints that its session
has read, and it has options for the scene, corner, library name and cell
name, but none for a mode. The shift ports of the functional models
therefore carry what the functional constraints leave of them:

.. list-table:: Arcs of the shift ports in both models
   :header-rows: 1

   * - Ports
     - Arcs
   * - ``scan_in[0]`` to ``scan_in[15]``
     - setup and hold to ``core_clk``
   * - ``scan_out[0]`` to ``scan_out[15]``
     - clock to output from ``core_clk``
   * - ``scan_en``, ``test_mode``
     - none, only the pin capacitance

The ``scan_in`` arcs survive the functional case value ``scan_en`` = 0,
because the kit's scan flop (SDFHx1) has an unconditional setup and hold
check on SI beside the two that depend on SE. The ``scan_out`` arcs are
the last flop of each chain and a buffer, the same in both modes.
``scan_en`` and ``test_mode`` are held by case analysis in both modes (at 0
in ``func`` and at 1 in ``shift``), so no mode times a path through them and
the models need no arc for them. The top level must set the same case
values when it times the block in either mode. A mode in which ``scan_en``
switches (capture) is not constrained for the block, and a model for it
would need its own constraints.

The check was run on the release 1.0 views::

    make check-views VIEWS_CHECK_DIR=build/views_shift/run

    ok   clocks shift       core_clk 10000 ps, cfg_clk 10000 ps
    ok   case shift         scan_en 1, test_mode 1
    ok   setup shift SS     scan chains: flat 5684.4 ps, model 5684.1 ps, difference -0.4 ps, 32 ports within 0.5 ps
    ok   hold shift SS      scan chains: flat 74.3 ps, model 74.3 ps, difference +0.0 ps, 32 ports within 0.3 ps
    ok   setup shift SS     test controls: scan_en 1, test_mode 1 by case analysis, no timed path in either run
    views check: PASS

.. list-table:: Worst shift-mode slack of the scan chains (ps), release views
   :header-rows: 1

   * - Check
     - SS flat
     - SS model
     - FF flat
     - FF model
   * - setup
     - 5684.4
     - 5684.1
     - 5835.6
     - 5835.5
   * - hold
     - 74.3
     - 74.3
     - 31.1
     - 31.1

Every single port agreed within 0.5 ps at SS and 0.2 ps at FF. The mean
arrivals were the same in both modes, 171.0 ps (``core_clk``) and 87.0 ps
(``cfg_clk``) at SS, and 107.0 ps and 56.0 ps at FF. The functional groups
of the same run passed, each port within 1.1 ps.

Each bad input below was a folder of links to the release views with one
file replaced (build/views_shift/NAME_views), and each run exited 1 in the
script and 2 in make.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - ``core_clk`` at 941 ps in the shift SDC (``period``)
     - ``FAIL clocks shift`` only. Both timing runs read the wrong period
       and agreed (setup -3374.6 ps flat, -3374.9 ps model, at SS).
   * - ``scan_in[3]`` and ``scan_out[3]`` exchanged throughout the shift
       SDC (``swapped_sdc``)
     - ``FAIL setup`` and ``FAIL hold`` at both corners, as the timer drops
       an input delay on an output and the reverse
   * - ``scan_out[0]`` and ``scan_out[2]`` exchanged in the SS model
       (``swapped_lib``)
     - ``FAIL setup shift SS`` and ``FAIL hold shift SS``. The port and
       direction lists still matched.
   * - the shift SDC without ``set_case_analysis 1`` on ``scan_en``
       (``scan_en``)
     - ``FAIL case shift``, and ``FAIL setup`` and ``FAIL hold`` of the
       test controls at both corners
   * - no shift SDC (``missing``)
     - ``FAIL file sdc_shift``

::

    FAIL clocks shift       core_clk: 941 ps at core_clk in the view, 10000 ps at core_clk in the mode
    FAIL setup shift SS     scan chains: scan_in[3] has no timed path in the flat run, 2 of 32 ports
    FAIL setup shift SS     scan chains: scan_out[0] flat 5745.9 ps, model 5684.1 ps, difference -61.9 ps, over 2.0 ps, 2 of 32 ports
    FAIL hold shift SS      scan chains: scan_out[2] flat 208.7 ps, model 156.4 ps, difference -52.3 ps, over 2.0 ps, 2 of 32 ports
    FAIL case shift         scan_en: none in the view, 1 in the mode
    FAIL setup shift SS     test controls: scan_en flat 4419.4 ps, no timed path through the model, 1 of 2 ports

A comparison of the group's worst slack alone would have passed the
exchanged model pins, since the worst setup slack of the group (5684.1 ps)
only moved to another port. The check therefore compares every port.
``PNR_TOOL=false`` failed all four flat sessions
(``FAIL timing flat shift SS`` and the others).

Reset pins in shift mode
------------------------

In ``shift``, ``test_mode`` passes the reset pins around their
synchronizers to the registers' reset logic. This adds two kinds of path
that the functional constraints do not have: a combinational path from
``core_rst_n`` through the reset logic to ``wgt_tready``, ``scl_ready`` and
``act_tready``, and hold checks from both reset pins at the registers. The
models, written from the functional constraints, have neither. These ports
are outside the check's shift groups. They were compared by hand with the
check's constraint files of the release run (build/views_shift/allports),
against the release models and against a model written from the shift
constraints without the driving cells, with the timing model writer on the
final DEF and the views' parasitics (build/views_shift/shift_model, not part
of the flow).

.. list-table:: Shift-mode slack at SS (ps), setup / hold
   :header-rows: 1

   * - Port
     - Flat
     - Release model
     - Model from the shift constraints
   * - ``core_rst_n``
     - 1515.9 / 145.3
     - 5814.8 / none
     - 1516.0 / 9.2
   * - ``cfg_rst_n``
     - 4962.7 / 199.3
     - 5862.3 / none
     - 4962.7 / 32.3
   * - ``wgt_tready``
     - 1536.9 / 124.8
     - 5648.9 / 124.6
     - 1536.5 / 124.6
   * - ``scl_ready``
     - 1561.6 / 150.0
     - 5674.4 / 149.8
     - 1561.4 / 149.8
   * - ``act_tready``
     - 1515.9 / 151.2
     - 5628.4 / 151.1
     - 1516.0 / 151.1

At FF the release models read the ready outputs 4047 ps to 4048 ps
optimistic in setup, and the model from the shift constraints gave
``core_rst_n`` a hold slack of -3.2 ps against 69.7 ps flat. The release
models therefore cannot time shift mode at these five ports.

A model from the shift constraints has the combinational arcs from
``core_rst_n`` and hold arcs on both reset pins. It agreed within 1.1 ps at
SS and 0.7 ps at FF at every other port that is not a clock, and in setup at
the reset pins. The reset holds through it were 136 ps to 167 ps
pessimistic at SS and 73 ps to 78 ps at FF. The shift constraints exempt
the synchronizers' first flops from hold with ``-to``, and the writer leaves
out exceptions with ``-to`` (it warns that the model may be too tight). The
functional constraints name only the reset pins in their exceptions, so the
functional models keep them.

Shift-mode models for the top level would therefore need a second model at
each corner, written in the same session steps as the functional one but
from the shift constraints without the driving cells (the views flow reads
only the functional constraints for its models). Such a model has one hold
arc for each reset pin and clock, so it cannot exempt the synchronizers and
still check the bypass paths. The top level would either accept the
pessimism above or exempt the reset pins from hold and leave the bypass
paths to the block's own sign-off. The views' shift SDC needs no change for
the scan ports. The views now carry such models (section Shift models).

Shift models
------------

``make views`` now writes a second model at each corner,
``gemv_engine_shift_SS.lib`` and ``gemv_engine_shift_FF.lib``, in sessions
of their own. Each reads a copy of the shift constraints without the
driving cells (``gemv_engine_shift_model.sdc``) and the parasitics that the
functional session of its corner extracted. The functional models are
unchanged. The check times ``shift`` through the shift models, and its
groups now cover every port but the two clocks.

The reset pins cannot match in hold. The shift constraints exempt the
synchronizers' first flops from hold with ``-to`` on their D pins, the
model writer drops exceptions with ``-to`` and keeps one hold arc for each
reset pin and clock, and that arc then also holds the first flops. The
check therefore requires at these two pins only that the model's hold slack
is not larger than the flat one, and prints the pessimism. To confirm the
cause, the flat run was repeated by hand (scripts/views_timing.tcl on the
check's files, build/views13/exp_sync_hold) without the hold exception to
the synchronizers. It then read exactly the model's figures: 9.2 ps and
35.1 ps at SS, and -3.2 ps and 16.4 ps at FF.

The run was made on release 1.2's final DEF and views, copied to
build/views13/gemv_engine_1_2, with the sessions that the views rules run
(the layout tool on ``flow/views.tcl`` with ``VIEW_MODE`` and ``VIEW_CORNER``
set, as make sets them) and then the check script as ``make check-views``
calls it::

    tclsh scripts/check_views.tcl gemv_engine build/views13/gemv_engine_1_2/views \
        build/views13/gemv_engine_1_2/6_final.def build/views13/run1

    ok   model shift FF     library gemv_engine_shift_FF
    ok   ports lib shift FF 952 ports of the netlist, same directions
    ok   setup shift FF     resets: flat 1736.3 ps, model 1736.3 ps, difference +0.0 ps, 2 ports within 0.0 ps
    ok   hold shift FF      core_rst_n: flat 69.4 ps, model -3.2 ps, pessimistic by 72.6 ps
    ok   hold shift FF      cfg_rst_n: flat 88.8 ps, model 16.4 ps, pessimistic by 72.4 ps
    ok   ports shift FF     950 ports compared, all but the clocks core_clk, cfg_clk
    views check: PASS

The check took 19 s. ``make signoff`` of run release-1.3 then wrote the
models through the Makefile's rules from a clean checkout, and its views
check gave the same figures at every group (runs/release_1_3.rst, Shift
models). The functional models written by the changed script
were byte-identical to release 1.2's, and the functional groups gave the
same figures as before. The mean arrivals in ``shift`` were 171.2 ps
(``core_clk``) and 87.3 ps (``cfg_clk``) at SS, and 107.1 ps and 56.1 ps
at FF.

.. list-table:: Worst ``shift`` slack of each port group (ps), flat and through the shift models, release 1.2
   :header-rows: 1

   * - Group
     - Check
     - SS flat
     - SS model
     - FF flat
     - FF model
   * - weights and scales
     - setup
     - 1537.2
     - 1536.8
     - 1745.6
     - 1745.6
   * - weights and scales
     - hold
     - 58.3
     - 58.3
     - 28.3
     - 28.3
   * - activations
     - setup
     - 1516.1
     - 1516.2
     - 1736.3
     - 1736.3
   * - activations
     - hold
     - 48.6
     - 48.6
     - 23.0
     - 23.0
   * - partial sums
     - setup
     - 5640.6
     - 5640.1
     - 5803.2
     - 5803.2
   * - partial sums
     - hold
     - 91.8
     - 91.8
     - 40.6
     - 40.6
   * - reduction ring
     - setup
     - 5638.1
     - 5637.7
     - 5818.0
     - 5817.7
   * - reduction ring
     - hold
     - 35.7
     - 35.7
     - 19.0
     - 19.0
   * - register ring
     - setup
     - 4812.5
     - 4811.8
     - 5423.0
     - 5422.6
   * - register ring
     - hold
     - 41.2
     - 41.2
     - 16.1
     - 16.1
   * - scan chains
     - setup
     - 5684.3
     - 5683.9
     - 5835.5
     - 5835.4
   * - scan chains
     - hold
     - 74.2
     - 74.2
     - 31.0
     - 31.0
   * - resets
     - setup
     - 1516.1
     - 1516.2
     - 1736.3
     - 1736.3
   * - ``core_rst_n``
     - hold
     - 144.9
     - 9.2
     - 69.4
     - -3.2
   * - ``cfg_rst_n``
     - hold
     - 180.4
     - 35.1
     - 88.8
     - 16.4

``scan_en`` and ``test_mode`` are held at 1 and no path through them is
timed in either run. Apart from the reset holds, every port agreed within
0.7 ps at SS and 0.4 ps at FF. The reset holds were 135.6 ps (``core_rst_n``)
and 145.4 ps (``cfg_rst_n``) pessimistic at SS, and 72.6 ps and 72.4 ps at
FF. This confirms the hand-made model of section Reset pins in shift mode
at ``core_rst_n`` at FF (-3.2 ps through the model), and corrects its range
for release 1.2: the 167 ps there was ``cfg_rst_n`` at SS on release 1.0's
views, against 145.4 ps now.

The ports that the functional models could not time in ``shift`` moved as
follows at FF (setup / hold, from the port files of the check's runs):

.. list-table:: ``shift`` slack at FF (ps), setup / hold
   :header-rows: 1

   * - Port
     - Flat
     - Functional model
     - Shift model
   * - ``wgt_tready``
     - 1745.6 / 55.7
     - 5793.2 / 55.7
     - 1745.6 / 55.7
   * - ``scl_ready``
     - 1753.6 / 67.9
     - 5802.0 / 67.9
     - 1753.4 / 67.9
   * - ``act_tready``
     - 1736.3 / 69.4
     - 5784.2 / 69.3
     - 1736.3 / 69.3
   * - ``core_rst_n``
     - 1736.3 / 69.4
     - 5901.2 / none
     - 1736.3 / -3.2
   * - ``cfg_rst_n``
     - 5467.8 / 88.8
     - 5912.9 / none
     - 5467.8 / 16.4

Each bad input below was a folder of links to the views with one file
replaced (build/views13/bad_NAME_views), and each run exited 1:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - the functional FF model given as ``gemv_engine_shift_FF.lib``
       (``func_as_shift``)
     - ``FAIL model shift FF`` on the library name, ``FAIL setup`` of the
       weights and scales, activations and resets at FF, and ``FAIL hold``
       of the resets, which have no hold arc in that model
   * - the shift FF model with every hold table of ``core_rst_n`` lowered
       by 100 ps (``reset_hold``)
     - ``FAIL hold shift FF`` at ``core_rst_n`` only
   * - no ``gemv_engine_shift_SS.lib`` (``missing``)
     - ``FAIL file lib_shift_SS``
   * - the check's own scripts with the resets group left out of the
       shift groups (build/views13/bad_coverage_scripts)
     - ``FAIL ports shift SS`` and ``FAIL ports shift FF``

::

    FAIL model shift FF     library gemv_engine_FF, not gemv_engine_shift_FF
    FAIL setup shift FF     weights and scales: scl_ready flat 1753.6 ps, model 5802.0 ps, difference +4048.3 ps, over 2.0 ps, 2 of 165 ports
    FAIL setup shift FF     resets: core_rst_n flat 1736.3 ps, model 5901.2 ps, difference +4164.9 ps, over 2.0 ps, 2 of 2 ports
    FAIL hold shift FF      resets: core_rst_n flat 69.4 ps, no timed path through the model, 2 of 2 ports
    views check: FAIL (5 failed)

    FAIL hold shift FF      core_rst_n: flat 69.4 ps, model 96.8 ps, optimistic by 27.4 ps
    views check: FAIL (1 failed)

    FAIL file lib_shift_SS  build/views13/bad_missing_views/gemv_engine_shift_SS.lib is missing
    views check: FAIL (1 failed)

    FAIL ports shift SS     2 ports in no group, first cfg_rst_n
    FAIL ports shift FF     2 ports in no group, first cfg_rst_n
    views check: FAIL (2 failed)

The views rules of the Makefile were not run through make for this record.
The four sessions were started by hand with the variables that the rules
export, and the check script with the arguments of ``make check-views``.

Reset pins in func
------------------

Until this run the functional groups left out the scan, test and reset
ports. A trial with every port in ``func`` (build/views13/exp_func_all)
passed the scan chains and test controls within 0.5 ps and failed the
resets, and the check left the reset pins out of ``func``. On release 1.2's
views the functional models read the reset pins' setup 80.0 ps
(``core_rst_n``) and 98.6 ps (``cfg_rst_n``) optimistic at SS, and 50.7 ps
and 63.7 ps at FF, against the block's bound, which is ``set_max_delay 941
-ignore_clock_latency -from`` the two pins (table under Run).

Cause
~~~~~

The model writer times every input from an arrival of its own and takes
neither the input delays nor the exceptions of its session into the arcs.
A setup arc from a reset pin is the data delay to the synchronizer's first
flop plus its setup time, less that flop's clock latency, as for any input.
The bound ignores clock latency, so through the model the top level gains
the latency that the block does not grant. At ``core_rst_n`` at SS the arc
to ``cfg_clk`` ends at ``u_core_reset_cfg.stage_first``, whose clock pin
the flat run reaches at 80.0 ps (early arrival), the whole optimism. The
bound from ``cfg_rst_n`` also ends at test_mode bypass gates, whose paths
stop there with test_mode at 0. The latest, ``_46077_/A1``, is 18.5 ps
later than the flop ``u_cfg_reset.stage_first`` at SS (slacks 725.7 ps and
744.3 ps flat). These endpoints have no clock, so no arc can hold them, and
the 98.6 ps at SS is that flop's 80.1 ps of latency and those 18.5 ps.

No form of the constraint in the model's copy of the SDC reaches the arcs.
Each of these changes to ``gemv_engine_model.sdc`` gave an SS model
identical byte for byte to the one from the unchanged copy (a session like
the views rule's in build/h_views/explore, reading the views' parasitics):

- the input delay of ``core_rst_n`` set to 300 ps at ``core_clk``
- the bound without ``-ignore_clock_latency``
- the bound at 500 ps
- no bound

Setting the four first flops' clock pins to zero latency
(``set_clock_latency 0``) in the writing session gave arcs without latency,
equal in every row of the clock transition, and ``core_rst_n`` agreed with
the flat timing (678.0 ps). ``cfg_rst_n`` read 740.6 ps, still 14.8 ps
optimistic because of the bypass gate, and the ``min_clock_tree_path`` arcs
of ``core_clk`` and ``cfg_clk`` became zero, because those flops are sinks
of the clock trees.

Method
~~~~~~

flow/views.tcl now writes each functional model as before and then a
second one in the same session, and the groups of ``core_rst_n`` and
``cfg_rst_n`` in the second replace those in the first. Every other line
of the model is the first writer's. Before the second model is written, the
session lists the endpoints of each reset pin's bound (worst path to each
endpoint, ``find_timing_paths``) and sets the clock pin of each flop among
them to zero latency. Where an endpoint without a clock is later than a
flop, that flop's latency is set negative by the difference in slack,
which raises its arc to cover the gate. A table template named by the copied
groups must be defined alike in both models, or the session stops. The
session prints what it set:

::

    reset bound: core_rst_n to u_core_reset_cfg.stage_first$_DFF_P_/CLK, latency 0.00 ps
    reset bound: core_rst_n to u_core_reset.stage_first$_DFF_P_/CLK, latency 0.00 ps
    reset bound: cfg_rst_n to u_cfg_reset_core.stage_first$_DFF_P_/CLK, latency -14.83 ps
    reset bound: cfg_rst_n to u_cfg_reset.stage_first$_DFF_P_/CLK, latency -18.54 ps

At FF the two ``cfg_rst_n`` flops were set to -9.54 ps and -12.86 ps.

The check now compares every port in ``func`` as in ``shift``. The reset
pins' setup is compared within 2 ps like any port's. Their hold must be
timed in neither run, since the functional constraints take both pins out
of hold.

Run
~~~

The run used release 1.2's final DEF, netlist and GDS, copied with their
stamps to build/h_views/gemv_engine_1_2. The views were first written by
the unchanged rules (``make BUILD=build/h_views/gemv_engine_1_2
ECO_FINAL=1 THREADS=4 views``, with ``-o`` on the GDS, 52 s), and all of
them were identical byte for byte to build/gemv_engine_1_2/views. With the
changed script the same command took 62 s, and 79 s in a second run that
wrote the same files. The shift models, abstract, netlist, parasitics and
constraints were again identical to the earlier ones. Each functional model
kept all 952 pins, and everything outside the groups of the two reset pins
was identical to the model before, at SS and at FF. Those two groups kept
their two setup arcs, templates and axes, and only table values changed.
Then::

    make BUILD=build/h_views/gemv_engine_1_2 ECO_FINAL=1 VIEWS_CHECK_DIR=build/h_views/check_after check-views

    ok   setup func SS      scan chains: flat 249.3 ps, model 248.9 ps, difference -0.4 ps, 32 ports within 0.5 ps
    ok   setup func SS      test controls: scan_en 0, test_mode 0 by case analysis, no timed path in either run
    ok   setup func SS      resets: flat 678.0 ps, model 678.0 ps, difference +0.0 ps, 2 ports within 0.0 ps
    ok   hold func SS       core_rst_n, cfg_rst_n: not timed in either run, as the constraints exclude them
    ok   ports func SS      950 ports compared, all but the clocks core_clk, cfg_clk
    ok   setup func FF      resets: flat 791.5 ps, model 791.5 ps, difference +0.0 ps, 2 ports within 0.0 ps
    views check: PASS

The check took 19 s. Every other group gave the same figures as before the
change, and the scan chains in ``func`` agreed within 0.5 ps at SS and
0.2 ps at FF (hold 74.2 ps and 31.0 ps in both runs).

.. list-table:: Reset pins' setup in ``func`` (ps), from the check's port files
   :header-rows: 1

   * - Pin
     - Corner
     - Flat
     - Model before
     - Model after
   * - ``core_rst_n``
     - SS
     - 678.0
     - 758.0
     - 678.0
   * - ``cfg_rst_n``
     - SS
     - 725.7
     - 824.4
     - 725.7
   * - ``core_rst_n``
     - FF
     - 791.5
     - 842.2
     - 791.5
   * - ``cfg_rst_n``
     - FF
     - 818.2
     - 881.9
     - 818.2

Every model figure after the change was within 0.003 ps of the flat one.

A top level that times the reset pins against their clocks, without the
bound, gets no latency credit from these arcs. To see that this is
pessimistic, both runs were repeated by hand with the check's steps and
files, with the bound taken out of the common constraints
(build/h_views/explore/noexc). The clock-to-clock bounds then still
held the paths into the other domain. The new models read 651.1 ps and
725.7 ps at SS against 678.0 ps and 740.6 ps flat, and 764.3 ps and
818.2 ps at FF against 791.5 ps and 827.8 ps (``core_rst_n``, then
``cfg_rst_n``). The models before the change read 758.0 ps and 897.8 ps at
SS, and 842.2 ps and 927.0 ps at FF.

Bad inputs
~~~~~~~~~~

Each bad input was a folder of links to these views (build/h_views/NAME)
with one file or the two functional models replaced, and each run exited 1
in the script and 2 in make.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - the functional models written the old way, from
       build/h_views/gemv_engine_1_2/views_before (``bad_old_views``)
     - ``FAIL setup func SS`` and ``FAIL setup func FF`` of the resets
   * - functional models written with the flops at zero latency but no
       cover for the bypass gates (``bad_nogate_views``)
     - the same two items, at ``cfg_rst_n`` only
   * - the views' ``func`` SDC without the hold exception from the reset
       pins (``bad_hold_views``)
     - ``FAIL hold func SS`` and ``FAIL hold func FF`` of the resets

::

    FAIL setup func SS      resets: cfg_rst_n flat 725.7 ps, model 824.4 ps, difference +98.6 ps, over 2.0 ps, 2 of 2 ports
    FAIL setup func FF      resets: cfg_rst_n flat 818.2 ps, model 881.9 ps, difference +63.7 ps, over 2.0 ps, 2 of 2 ports
    views check: FAIL (2 failed)

    FAIL setup func SS      resets: cfg_rst_n flat 725.7 ps, model 740.6 ps, difference +14.8 ps, over 2.0 ps, 1 of 2 ports
    FAIL setup func FF      resets: cfg_rst_n flat 818.2 ps, model 827.8 ps, difference +9.5 ps, over 2.0 ps, 1 of 2 ports
    views check: FAIL (2 failed)

    FAIL hold func SS       resets: core_rst_n is timed where the constraints exclude it, flat 9.2 ps, model none, 2 of 2 ports
    FAIL hold func FF       resets: core_rst_n is timed where the constraints exclude it, flat -3.2 ps, model none, 2 of 2 ports
    views check: FAIL (2 failed)

The models without the gate cover were written by a copy of
flow/views.tcl with the negative latency taken out
(build/h_views/bad_nogate). The views rules of the Makefile ran through
make for this record, but ``make signoff`` did not run.

Open points
-----------

The difference with driving cells shows that the models are less exact at
the input slews that real drivers give than at the ideal ones that the check
uses. How large that error is at the top level's own drivers is not
checked. The check does not compare the views' netlist with the final
netlist, so views that are older than the layout are found only where the
die size differs.

The reset pins' hold in ``func`` is not compared with a slack, because the
functional constraints take both pins out of hold. If the top level times a
hold check there after all, the models have no arc for it.
