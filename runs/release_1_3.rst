Release 1.3
===========

Release 1.3 keeps release 1.2's layout and changes no cell, wire, pin or
mask. It gives the testbench a directed test for every real survivor of the
mutation check's draws, checks the die with sign-off's DRC beyond the
default draw, and adds timing models for scan shift to the views
(specification, Release 1.3). Run release-1.3 cloned commit 2c7ab37 into an
empty folder with an empty build folder and ran ``make signoff`` with
``--record`` on 8 threads, then ``signoff run signoff/gemv_engine.toml
--release``, both with an empty ``HOME``. ``make signoff`` passed with every one of the project's own checks in 55
minutes, beside other runs. The release run followed in the same folder
after a pull to 55188b6, whose changes (the kept-run target and the tool
table) are not read by sign-off or by ``make signoff``. It gave SIGNOFF PASS with 30 checks passed in 26 minutes, and its record
check found all 19 figures within their bounds. signoff/pending holds one
row, the kept run below, under a key of the project's own, which no check
of sign-off reads.
The record written by ``--record`` equals release 1.2's runs/signoff.csv
byte for byte.

Held layout
-----------

The hashes in eco/release_1_2.sha256 come from run start-1-2, a clean
checkout of 59c58f8 with an empty build folder and ``make signoff`` on 4
threads (50 minutes, beside other runs). It rebuilt releases 1.0 and 1.1,
whose hashes matched, then the release 1.2 change, and signed it off with
every check passing. Of the 105 figures in its report, 104 equal run
release-1.2's; the other is the bench's simulation time (4.879 s against
4.41 s).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run release-1.2
     - Run start-1-2
   * - Placed cells
     - 38,213
     - 38,213
   * - Frozen figures against release 1.1
     - 0 added, 0 removed, 0 resized, 0 moved, 32 nets rerouted
     - the same
   * - Setup at SS, func and shift
     - +71.262 ps, +1,518.154 ps
     - the same
   * - Hold at SS and FF, both modes
     - +38.064 ps, +16.2 ps
     - the same
   * - Timed and excepted endpoints, power in the workload
     - 32,998, 2,016, 47.207 mW
     - the same

The hashes::

    646d362afa98dc5bab467e585adaf9ae6935290ec4112a3a0eee164e0465c74c  build/gemv_engine_1_2/6_final.def
    fcd4c44a7ec5892566366c50472c7c6644a68899661cd870ed23bad0275c3471  build/gemv_engine_1_2/views/gemv_engine.lef

``make metal-held`` compares the rebuilt DEF before the GDS and views are
written, and ``make metal-lef`` the abstract after. With the first digit
of the DEF's hash changed, on the start-1-2 build, it stopped::

    sha256sum: WARNING: 1 computed checksum did NOT match
    the rebuilt layout is not release 1.2's: release 1.3 stops here
    make: *** [Makefile:530: build/gemv_engine_1_2/held.pass] Error 1

The GDS carries its write time, so it is not held to a hash. It is streamed
from the held DEF by flow/stream_gds.py, unchanged since release 1.0, and
sign-off's drc and lvs hold it to the database.

Testbench
---------

The testbench is now the committed tb/ (tests/README.rst lists its files),
release 1.2's bench with the phases below. Each phase was written from the
interface, passed on release 1.2's RTL with the default seed and seeds 1 to
5, and failed on a hand-made copy of its mutant:

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Phase
     - Run
     - Mutant
     - Failing line on the mutant
   * - ``scale_exponents``
     - fpspecial
     - 4/9
     - ``result 16 (tile 0, row 4, token 0): expected tdata 0df6f000 ...,
       got tdata 00000000``
   * - ``queued_header``
     - hold
     - 7/97
     - ``result 0 (tile 0, row 0, token 0): expected tdata c45f0000 ...,
       got tdata 45bc7800``
   * - ``header_tlast``
     - layer
     - 9/22
     - ``after tile 0 (tensor 0) and COMMAND 3: register 17 reads 00000000,
       expected 00000002``
   * - ``short_tile``
     - pause
     - 6/24
     - ``case short_tile hangs: results 32/192, weight beats 110/276``
   * - ``window_offsets``
     - pause
     - 9/27
     - ``result 28 (tile 0, row 7, token 0): expected tdata c4b16000 ...,
       got tdata c2a80000``
   * - ``window_last_grant``
     - pause
     - 8/2
     - ``STALL_WINDOW 1 STALL_SCALE 0 STALL_OUTPUT 0 with every stream at
       full rate (N 56)``
   * - ``window_late_beat``
     - pause
     - 2/28
     - ``ADVANCE 251 TILES 0 STALL_WINDOW 455 with the last beat held after
       eight grants at step 250, expected ADVANCE 250``
   * - ``window_late_beat``
     - pause
     - 5/23
     - ``ADVANCE 256 TILES 1 STALL_WINDOW 1 with the last beat held after
       eight grants at step 250, expected ADVANCE 250``
   * - ``test_mode_command``
     - ring
     - 3/94
     - ``STATUS 00000000 in the frame after COMMAND 2, expected BUSY and not
       SNAPPED``
   * - ``slow_core_clock``
     - ring
     - 8/96
     - ``slow_core_clock at 3.000 ns, SNAPSHOT after SNAPSHOT with CLEAR:
       CYCLES 331 ADVANCE 256 TILES 1 ..., expected CYCLES 0 ADVANCE 0
       TILES 0``
   * - ``cfg_reset_commands``
     - reset_cfg
     - 6/17
     - ``CYCLES 1104 ADVANCE 1023 TILES 4 ... expected ADVANCE 1024 TILES 4``
   * - ``state_tlast``
     - layer
     - 13/28
     - ``after tile 0 (tensor 0) and COMMAND 3: register 17 reads 00000000,
       expected 00000002``
   * - ``scale_depth``
     - fpspecial
     - 11/6
     - ``11 scale beats taken and scl_ready 0 with no tile started, expected
       12 and 0``
   * - ``bank_wait``
     - hold
     - 11/105
     - ``0 results, ADVANCE 0 STALL_BANK 142 STALL_SCALE 142 ... expected
       0, 0, 0 and above 0``
   * - ``rounding_carry``
     - fpspecial
     - 12/27
     - ``result 0 (tile 0, row 0, token 0): expected tdata 3f800000 ...,
       got tdata 3f000000``
   * - ``seven_grants``
     - pause
     - 12/31
     - ``ADVANCE 29 with 9 refill beats sent, expected 28``
   * - ``test_mode_reset``
     - reset_core
     - 12/1
     - ``wgt/scl/act ready 1/1/1 one edge into a core reset with test_mode
       high``

Mutants 8/2, 2/28, 5/23 and 6/24 first stop on the RTL's own assertions; the
lines above are from copies built without them, as sign-off's mutated
netlists carry none.

The twelve runs, before in run release-1.2 and after in run release-1.3.
Simulated time is what the runs add; the wall times of the bench and of
the gate-level run on the final netlist (from the first random start) were
taken on a loaded machine and vary by a factor of two between runs:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Simulated, before and after
     - Bench wall, before and after
     - Gate level, before
     - Gate level, after
   * - ``test=workload``
     - 44, 44 us
     - 0.78, 1.40 s
     - 18.0 s
     - 19.3 s
   * - ``test=backpressure`` 1, 2, 3
     - 9, 9, 10 us, unchanged
     - 0.14 to 0.15, 0.21 to 0.42 s
     - 3.4 to 3.9 s
     - 3.9 to 4.1 s
   * - ``test=hold``
     - 2, 5 us
     - 0.06, 0.16 s
     - 1.0 s
     - 1.7 s
   * - ``test=layer``
     - 4, 7 us
     - 0.08, 0.20 s
     - 1.9 s
     - 2.7 s
   * - ``test=pause``
     - 13, 24 us
     - 0.22, 1.01 s
     - 5.4 s
     - 8.0 s
   * - ``test=fpspecial``
     - 1, 4 us
     - 0.02, 0.20 s
     - 0.6 s
     - 1.6 s
   * - ``test=ring``
     - 75, 81 us
     - 1.16, 1.55 s
     - 28.2 s
     - 29.9 s
   * - ``test=reset_core``, seed 4
     - 43, 43 us
     - 0.57, 1.58 s
     - 17.4 s
     - 15.2 s
   * - ``test=reset_cfg``, seed 5
     - 40, 43 us
     - 0.53, 0.60 s
     - 15.1 s
     - 12.5 s
   * - ``test=reset_both``, seed 6
     - 45, 45 us
     - 0.62, 0.94 s
     - 16.3 s
     - 19.6 s
   * - All twelve
     - 285, 309 us
     - 4.5, 8.6 s (sign-off's simulation time 4.41 and 4.98 s)
     - 115 s
     - 123 s

The twelve runs stay well inside sign-off's 40 seconds, and every
gate-level run passed within its time-out on both netlists.

Kept run
--------

One new test fails on release 1.2's RTL, a design fault, so it is the kept
run ``test=overlong`` outside the twelve (R21). ``make fault-runs`` runs it
on the simulator and fails::

    test=overlong: BENCH FAIL: case overlong_record hangs: results 64/160, weight beats 162/522,
        activation beats 256/256, scale beats 76/160, wgt 1/0 act 0/1 scl 1/0 psum 0/1
    make: *** [tools/checks.mk:91: fault-runs] Error 1

signoff/pending lists it under a key of the project's own, so sign-off's
checks do not see it. The RTL fix is the next release.

Mutant draws
------------

Run mutant-draws-3 drew the default and seeds 2 to 13 with the directed
phases (runs/mutant_draws.rst has every survivor and its class):


.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.2's bench (574506d; 10 to 13 at db180d7)
     - Release 1.3's bench
     - Bars
   * - default
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - pass
   * - 2 to 7
     - 27 or 28 of 30, 18 or 19 of 20
     - 28 to 30 of 30, 19 or 20 of 20
     - pass
   * - 8
     - 23 of 30, 15 of 20
     - 25 of 30, 17 of 20
     - fail, 25 of 30
   * - 9
     - 24 of 30, 17 of 20
     - 26 of 30, 19 of 20
     - pass
   * - 10
     - 30 of 30, 20 of 20
     - drawn once
     - pass
   * - 11
     - 27 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - pass
   * - 12
     - 26 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - pass
   * - 13
     - 24 of 30, 19 of 20
     - 25 of 30, 19 of 20
     - fail, 25 of 30

Seeds 2 to 9 were drawn with release 1.3's bench at db180d7 and seeds 11 to
13 again at 2c7ab37, after their real survivors had tests. No real survivor
remains. Seeds 8 and 13 miss the bar with survivors that are equivalent,
need a record outside the format, or are long counts. Release-1.3's own
draw (the default) caught 30 of 30 and 18 of 20, and its runs covered 100%
of lines and 98.3% of branches (97.7% on release 1.2).

DRC over the die
----------------

Sign-off's deck checks 40 of the die's 200 windows in a draw, and a seed
draws the same windows on any layout. Windows over the SRAMs are drawn far
less often than the others. Seeds 2 to 11 were drawn in full on release
1.2's final GDS (the build of run release-1.2, whose DEF is the held one).
To spend the deck's time on new windows, seeds 12 to 239 were then started
and stopped once their window layouts were cut, before the deck ran, and
the seeds that added the most windows not yet checked were drawn in full,
two or three side by side on 4 threads each. Only draws that ran to the end
count. The window of each layout is the one whose centre, 3 um in from each
edge, wholly holds five times more shapes than any other, because a layout
holds the whole cells and wires that touch its window.

The default draw and 30 seeds (2 to 11, 23, 33, 68, 80, 118, 125, 128, 129,
141, 151, 157, 159, 162, 171, 178, 187, 195, 214, 216 and 234) reached 195
of the 200 windows, and every draw was clean
(runs/release_1_3_windows.rst, written by scripts/drc_coverage.py from
the draws, as ``make drc-coverage`` runs it). Five
windows were not reached: 4,4, 0,6, 7,6, 0,7 and 7,7, all over the SRAMs,
which no seed from 2 to 239 drew.

Shift models
------------

The views check of run release-1.3, shift mode through the shift models,
worst slack of each port group in ps (flat, model):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Weights and scales
     - 1,537.2, 1,536.8
     - 58.3, 58.3
     - 1,745.6, 1,745.6
     - 28.3, 28.3
   * - Activations
     - 1,516.1, 1,516.2
     - 48.6, 48.6
     - 1,736.3, 1,736.3
     - 23.0, 23.0
   * - Partial sums
     - 5,640.6, 5,640.1
     - 91.8, 91.8
     - 5,803.2, 5,803.2
     - 40.6, 40.6
   * - Reduction ring
     - 5,638.1, 5,637.7
     - 35.7, 35.7
     - 5,818.0, 5,817.7
     - 19.0, 19.0
   * - Register ring
     - 4,812.5, 4,811.8
     - 41.2, 41.2
     - 5,423.0, 5,422.6
     - 16.1, 16.1
   * - Scan chains
     - 5,684.3, 5,683.9
     - 74.2, 74.2
     - 5,835.5, 5,835.4
     - 31.0, 31.0
   * - Resets, setup
     - 1,516.1, 1,516.2
     - \-
     - 1,736.3, 1,736.3
     - \-
   * - ``core_rst_n``, hold
     - \-
     - 144.9, 9.2
     - \-
     - 69.4, -3.2
   * - ``cfg_rst_n``, hold
     - \-
     - 180.4, 35.1
     - \-
     - 88.8, 16.4

Every port agreed within 0.7 ps, except the two reset pins' hold, where the
models are 135.6 and 145.4 ps pessimistic at SS and 72.6 and 72.4 ps at FF.
``scan_en`` and ``test_mode`` are held by case analysis and have no timed
path. The failures on bad inputs are in runs/views_check.rst.

Sign-off
--------

From ``make signoff`` of run release-1.3::

    build/gemv_engine_1_2/6_final.def: OK
    abstract: equal to release 1.2's (fcd4c44a7ec5892566366c50472c7c6644a68899661cd870ed23bad0275c3471)
    PASS  frozen       12 of 12 items passed, 282 s
    PASS  bench        16 of 16 items passed, 1544 s
    PASS  drc          3 of 3 items passed, 2268 s
    PASS  gatesim      24 of 24 items passed, 2689 s
    PASS  mutants      2 of 2 items passed, 2845 s
    SIGNOFF PASS gemv_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    core_clk SS   964 port registers: insertion  216.1 ps, skew  22.4 ps ... pass
    scan shift passed: 16 chains, 1508 shift cycles
    utilization: 57.3% (cells, taps and macros over the core)
    SLVT cells: 1570 of 38213 (4.1%)
    views check: PASS

From ``signoff run signoff/gemv_engine.toml --release``::

    PASS  drc          3 of 3 items passed, 1222 s
    PASS  mutants      2 of 2 items passed, 1306 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gemv_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run``, ``make ci``) passed on clean clones: at f2abf31 in 17.2
minutes on 8 threads, the first half beside the release run, and at
db180d7 in 18.1 minutes on 4 threads beside other runs. Its mutation check
of the longer bench took 806 s of that.

Against release 1.2
-------------------

Of the 105 figures in the two sign-off reports, 103 are equal. The two
that differ come from the bench: branch coverage (97.69% to 98.27%) and the
bench's simulation time (4.41 to 4.98 s).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run release-1.2
     - Run release-1.3
   * - Final DEF, abstract
     - 646d362a..., fcd4c44a...
     - the same
   * - Placed cells, cell area, utilization
     - 38,213, 5,970.5 um2, 57.3%
     - the same
   * - Frozen figures against release 1.1
     - 0 added, 0 removed, 0 resized, 0 moved, 32 nets rerouted
     - the same
   * - Setup at SS, func and shift
     - +71.3 ps, +1,518.2 ps
     - the same
   * - Hold at SS and FF, both modes
     - +38.1 ps, +16.2 ps
     - the same
   * - Wire length, vias
     - 322,865 um, 389,095
     - the same
   * - Clock insertion and skew at port registers, SS
     - 216.1/22.4 ps core, 122.0/4.0 ps cfg
     - the same
   * - IR drop, power in the workload
     - 1.08%/0.78%, 47.21 mW
     - the same
   * - DRC violations, router violations, LVS
     - 0, 0, pass
     - the same
   * - Lines and branches covered
     - 100%, 97.7%
     - 100%, 98.3%

Not checked
-----------

- Five DRC windows over the SRAMs (4,4, 0,6, 7,6, 0,7, 7,7) were not
  checked by any draw.
- The seeds chosen for the DRC draws were picked by the windows of layouts
  read with the earlier reading of scripts/drc_windows.py, which once gave
  two layouts the same window; the committed table uses the new reading,
  which agreed with the old on the draws compared.
- The kept run ``test=overlong`` fails on release 1.2's RTL; the fix is the
  next release. Recovery by a core reset after such a record was not tested.
- The long-count mutants (TILES past 131,071) stay untested.
- 11/23 and 11/100 are equivalent by argument from the netlist, not by a
  side-by-side run.
- The functional models' setup at the reset pins is optimistic by up to
  98.6 ps and is left out of the views check (runs/views_check.rst).
