Release 1.4
===========

Release 1.4 fixes the over-long record fault that release 1.3's kept run
found, reports records of the wrong length in ERRORS bit 4
(``refill_count``), and brings the change into release 1.2's layout as a
base-layer ECO. The runs are named in runs/README.rst.

Cause
-----

The kept run ``test=overlong`` was run on release 1.2's RTL
(build/eco/src_1_2/rtl) with the locked bench, built by Verilator as
sign-off builds it. It stops as release 1.3 recorded::

    BENCH FAIL: case overlong_record hangs: results 64/160, weight beats 162/522,
    activation beats 256/256, scale beats 76/160, wgt 1/0 act 0/1 scl 1/0 psum 0/1
    (time 19713.609 ns, core cycle 20950, cfg cycle 3943)

To find where it stops, a scratch copy of the bench (run cause-1-2, not
kept in the repository) adds
probes of ``u_window`` and ``u_control``, read at each falling edge of
``core_clk``, so that each line shows the state after the rising edge of its
cycle. The copy also adds two phases built like ``overlong_record``: a table
record and five tiles, of which tile 1 gets N = R + 1 or N = R - 1, where R
is the refill rule's count. Tile 1 is drawn again until R is a multiple of
8. For R + 1 the extra word sits alone in a refill beat of its own, which
carries ``wgt_tlast``. For R - 1 the word that becomes padding is inverted.
Each phase is followed by a well-formed case of a table record and three
tiles in the same core reset. The probe compares every result with the
bench's expected value, and ERRORS is read after a SNAPSHOT at the end of
each case. The runs were ``+test=cause_2100``, ``cause_over`` and ``cause_under``
with seeds 1 to 3, built by Verilator as sign-off builds the bench, on
release 1.3's cases. ``cause_2100`` runs ``overlong_record`` itself and gives
the failing line above.

N = 2100
~~~~~~~~

Tile 1's rule gives R = 316 words (40 refill beats), and its header asks for
263 beats. The lanes take 316 words, and tile 1 takes step 256 at core cycle
874 (821.993 ns). The parser pushes a refill beat only while ``level_q`` is
24 or less. The last push falls at cycle 868 (step 250, 6 cycles before step
256), and the last beat is accepted at cycle 869. From cycle 870 the ingress
holds two beats and ``wgt_tready`` stays low. After step 256 the window holds
words 316 to 343 of tile 1's own record::

    CAUSE tile 1 takes step 256 at cycle 874 (821.993 ns): 316 words granted, head_q 28 level_q 28 remaining_q 1784
    CAUSE cycle 875 (+1 from step 256, 822.934 ns): parse_q 2 beats_left_q 220 pending_valid_q 0
        pending_words_q 2100 level_q 28 head_q 28 remaining_q 1784 near_q 16 running_q 0 step_q 0
        step_count_q 257 wgt_tvalid 1 wgt_tready 0 ingress 2 requests 00 grant_q 0

No probed register changes after cycle 875, one cycle after step 256, when
``running_q`` falls. The same state is printed at +100, +1,000 and +10,000
cycles and at the bench's stop (cycle 20950). The signal that stops is the
window's ``push``, whose condition ``slot_free`` (``level_q`` 24 or less) never
holds again, and at the port it is ``wgt_tready``. This is a deadlock between
the parser and tile control. The parser is in ``PARSE_REFILL`` with 220 beats
left and waits for the level to fall. The level falls only by grants, which
are given only while a tile runs, and by the next tile's load. The next tile
can start only once ``pending_valid_q`` rises, but its header is 220 beats
further on. The results of tiles 0 and 1 are right.

N = R + 1
~~~~~~~~~

With R = 320, tile 1 takes exactly R words, and its results are right. At step
256 ``head_q`` sits at 0, a beat boundary, with one word of the record not
granted. The next load finds no padding to skip, so tile 2 starts on tile 1's
41st beat, which holds word 320 and seven padding words::

    CAUSE tile 1 takes step 256 at cycle 874 (821.993 ns): 320 words granted, head_q 0 level_q 24 remaining_q 1
    CAUSE load of tile 2 at cycle 875 (822.934 ns): head_q 0 level_q 32 remaining_q 1 pending_words_q 384 parse_q 2

Every later tile is wrong (tiles 2, 3 and 4 of the case and all three tiles
of the next case, 32 of 32 results each), and ERRORS reads 0 after both
cases. The stream does not stay eight words off. A tile that decodes shifted
words asks for a number of words that differs from its N: tile 2 had two
requests refused at step 255, and tile 3 took 319 of its 325 words. Seed 2
gives the same picture. With seed 3 (R = 336), tile 3 took 329 of its 338
words, and the stream then stopped as with N = 2100, with results 128/160::

    CAUSE at the end, cycle 21466 (20199.165 ns), 4 tiles loaded: parse_q 2 beats_left_q 1
        pending_valid_q 0 pending_words_q 338 level_q 31 head_q 9 remaining_q 9 ...
        running_q 0 ... wgt_tready 0 ingress 2

So on release 1.2 a record one word too long corrupts every later tile with
no error bit, as R26 expects, and it can also end in the same stop a few
tiles later.

N = R - 1
~~~~~~~~~

With R = 320 and N = 319, the lanes ask for one word more than the record
holds. The last request is refused at step 255 (two requests, one granted,
``remaining_q`` 1). By the RTL, the refused lane is still handed the next
word of the window, here the inverted padding word, because the word select
follows the requests and not the grants (this word was not probed). At tile
2's load ``head_q`` is 31, and the load skips the one
padding word, so tile 2 starts on its own first word::

    CAUSE tile 1 step 255: 2 requests, 1 granted, remaining_q 1, head_q 30, level_q 26
    CAUSE load of tile 2 at cycle 875 (822.934 ns): head_q 31 level_q 25 remaining_q 0 pending_words_q 388 parse_q 2

The stream stays in step. Every tile of both cases is right, tile 1 included,
and ERRORS reads 0. Seeds 2 and 3 agree, with the refused requests at step 255
and step 254. The bits of a word requested at step 254 or 255 can only be
used in the state updates of steps 255 and 256, and no later column is
decoded from those states. So these draws could not show a wrong tile 1.

.. list-table::
   :header-rows: 1
   :widths: 16 10 44 30

   * - Tile 1
     - Seeds
     - Release 1.2
     - Tiles after tile 1, ERRORS
   * - N = 2100, R = 316
     - 1
     - stops after tile 1, ``PARSE_REFILL`` with 220 beats left, ``level_q``
       28, ``wgt_tready`` low from cycle 870, nothing changes from cycle 875
       (step 256 + 1, 822.934 ns)
     - none leave, ERRORS not read
   * - N = R + 1
     - 1, 2
     - runs to the end, and tile 2 starts on tile 1's last beat
     - every one wrong (6 tiles), ERRORS 0
   * - N = R + 1
     - 3
     - tile 2 starts on tile 1's last beat, and the stream stops after tile 3
       with ``level_q`` 31 and one beat left
     - tiles 2 and 3 wrong, tile 4 never leaves, ERRORS not read
   * - N = R - 1
     - 1, 2, 3
     - the last request is refused at step 254 or 255, and the next load skips
       the padding
     - every one right, ERRORS 0

Not checked
~~~~~~~~~~~

- ERRORS was not read in the two runs that stop, because the bench ends at
  the hang.
- A refused request before step 254, where N is more than a few words
  short, was not run here. The ``short_tile`` phase covers N = 4.
- N = R + 1 with word R in a beat that also holds words of the record (R not
  a multiple of 8) was not run.
- The RTL's immediate assertions are compiled into this bench (62 sites in
  the generated C++, with or without ``--assert``), and none fired in these
  runs. None was made to fire in this build to show that they are live.

Change
------

The change list is eco/change_1_4.tsv, written by ``make r14-change``
(scripts/eco_load_terms.py, then scripts/eco_cones.py) from the patched
RTL's synthesis and release 1.2's final netlist, and held by make to the
committed file. The whole change was compared with the synthesis at all
8,706 registers, macro inputs and ports: ``compare: 0 differ, 0 missing``.
It has 349 cells and moves 69 pins of start cells.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Part
     - Cells
     - Contents
   * - Load terms (eco/load_terms_1_4.v)
     - 130
     - The level at a load, its seventeen threshold compares, the two
       compares with the words left, the head slot and its one-hot copy,
       and the stall term at a load, from registers only (106 gates). Each
       register output that they read passes one BUFx2 (24), so the loop's
       nets gain a single load.
   * - Selects
     - 31
     - One AO22x2 (SLVT) in front of each of the 42 loop register inputs
       that a load changes (``below_q[16:1]``, ``under_near_q``,
       ``under_near_pushed_q``, ``level_q[5:0]``, ``head_q[4:3]``, the
       four copies of ``slot_select_q``), and the inverter of the load
       select. The stall term at a load replaces release 1.2's net
       ``_29638_`` at its one load.
   * - New registers
     - 25
     - ``load_cut_q[5:0]``, ``load_slot_q[1:0]``, ``request_count_q[8:1]``,
       ``word_limit_q[3:0]``, ``record_short_q``, ``refill_error_q``,
       ``errors[4]``, ``errors_snapshot[4]``, all SDFHx1 scan flops, and
       one tie cell that holds two of them until the second part connects
       them
   * - Copied cones
     - 163
     - The parser's next state with the drop state (``parse_q``,
       ``beats_left_q``, ``last_error_q``), the new registers' inputs, and
       ERRORS bit 4 with its read at 0x17. Thirteen of them are patches on
       internal nets of the layout (for example ``_29505_`` for
       ``parse_q[0]``, 18 cells), which leave the old driver unread.

Timing
------

The ECO stages time every loop register and every register input on a net
of the change against 60 ps setup at SS and 12 ps hold at FF, in ``func``
and ``shift``, at placement (the start's extraction for unchanged nets,
placement estimates for the others) and after routing (extracted). Figures
of run release-1.4 by the flow's own timer, worst endpoint of each loop
register group, ``func``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Loop registers, setup SS
     - Release 1.2 (start)
     - Placed
     - Routed
   * - ``u_window.under_near_q``
     - 60.4 ps
     - 127.2 ps
     - 131.6 ps
   * - ``u_window.below_q``
     - 63.1 ps
     - 100.2 ps
     - 106.4 ps
   * - ``u_window.under_near_pushed_q``
     - 65.6 ps
     - 150.1 ps
     - 154.7 ps
   * - ``u_window.remaining_q``
     - 94.4 ps
     - 96.6 ps
     - 88.1 ps
   * - ``u_window.word_q``
     - 106.3 ps
     - 101.3 ps
     - 93.5 ps
   * - ``u_window.slot_select_q``
     - 154.7 ps
     - 120.6 ps
     - 121.5 ps
   * - ``u_window.head_q``
     - 165.5 ps
     - 138.8 ps
     - 125.6 ps

Hold of the loop registers at FF is 20.1 ps at the least, as at the start.
The worst changed register inputs after routing are ``load_cut_q[5]`` (82.5
ps) and ``beats_left_q[5]`` (92.3 ps), and the block's worst setup by this
timer is the start's own 59.6 ps in the drain (sign-off reads it +71.3 ps).

Three trial runs came before this one, in scratch folders (runs r14-trial-1 to 3):

* A copy of every changed register's whole fan-in cone added 766 cells,
  duplicated the global stall and the grant loop, and missed the loop by up
  to 364 ps at placement.
* The load terms with selects and the remaining cones, 331 cells, met the
  stall endpoints but left the loop at +36 ps: the select adds about 29 ps
  (AO22x2, LVT), and new logic tapped the parser's push nets. Sign-off read
  +37.4 ps at ``under_near_q`` on that layout.
* Buffered taps, SLVT selects and the threshold-voltage swap of the start
  cells on paths into the change brought the loop above 85 ps; the copied
  decode still drove up to 18 loads and left ``beats_left_q[5]`` at +52.9 ps
  by sign-off, until the fan-out limit on new nets split it.

Guards of two release 1.3 phases
--------------------------------

Two phases of release 1.3 hold a guard that checks that the phase reached
the state it tests, and neither guard had been seen failing. Each was made
to fail once on a scratch copy of the bench (run guards-1-3, on release
1.2's RTL with release 1.3's cases; the copies are not kept):

* ``seven_grants`` (``test=pause``) requires at least five stops after a
  step that grants seven words. With lane 7 started in states 16 to 31 like
  the other lanes, all eight lanes request together and no step grants
  seven: ``BENCH FAIL: seven_grants: only 0 stops after a seven-grant step``.
  The guard counts seven-grant steps in the bench's own replay of the
  refill rule, not in the engine's grants.
* ``test_mode_reset`` (``test=reset_core``) requires both stream readies
  high before its reset. With the core reset asserted four edges before
  ``test_mode`` rises, they are already low: ``BENCH FAIL: test_mode_reset:
  wgt_tready 0 scl_ready 0 before the reset, nothing to check``. No check
  reads ``test_mode`` itself; with ``test_mode`` left low the phase's main
  check fails instead, with a message that still says "with test_mode
  high". The check that ``test_mode`` stays high after the reset was not
  seen failing: with the phase's lowering of ``test_mode`` removed, the
  bench's port rule stops the run first.

Sign-off
--------

From a clean checkout of 72a580f with an empty build folder, ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` (run release-1.4) rebuilt release 1.0,
the release 1.1 ECO and the release 1.2 change, held them to their hashes,
ran the release 1.4 ECO and signed the result off::

    PASS  frozen       4 of 4 items passed, 216 s
    PASS  equiv        6 of 6 items passed, 1092 s
    PASS  slack        36 of 36 items passed, 256 s
    PASS  drc          3 of 3 items passed, 2167 s
    figures: ... setup_slack_ns=0.07141 hold_slack_ns=0.016198 ...
    SIGNOFF PASS gemv_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan shift passed: 16 chains, 1532 shift cycles
    views check: PASS

The frozen check against release 1.2's final DEF: pins, pin order, outline
and placement unchanged, 379 cells added, 0 removed, 925 resized, 0 moved,
849 nets rerouted. The 925 are the threshold-voltage swaps in place; the
placement rule does not count them, and sign-off refuses an ``except``
entry that matches no failure, so they are not named there (seen: ``fail
listed: 1 frozen.except names that match no change: _30512_``). The layout
stage lists them (build/gemv_engine_1_4/eco_cells.tsv, kind ``resized``),
and eco/vt_swaps_1_4.tsv, generated by scripts/vt_swaps.py from the two
final DEFs, lists each with its old and new master and its region: 279 from
LVT and 646 from RVT, 771 in the window's region and 154 outside any region.
The release bars then ran at f641dc9 in the same build, with the bench
that holds ``last_words_push`` (``signoff run signoff/gemv_engine.toml
--release``, 31 min)::

    PASS  bench        16 of 16 items passed, 1521 s
    PASS  mutants      2 of 2 items passed, 1856 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gemv_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its bench took 5.79 s of simulation, with 98.6% of branches and every line
covered, and its default mutant draw caught 30 of 30 and 18 of 20.

The final netlist was also proved against the patched RTL by the project's
own checker: ``make r14-equiv-eco`` in the release build gave ``Verdict:
EQUIVALENT (exit 0)``, with ``scan_en`` held at 0. On a bad input, release
1.2's netlist against an RTL with one bit of the head logic changed, the
same checker ended INCONCLUSIVE (exit 2) after 803 s, which the target
takes as a failure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (release 1.2's layout)
     - Release 1.4
   * - Setup at SS, func; hold at FF
     - +71.3 ps; +16.2 ps
     - +71.4 ps; +16.2 ps
   * - Setup at SS, shift
     - +1,518.2 ps
     - +1,513.4 ps
   * - Placed cells; cell area
     - 38,213; 5,970.5 um2
     - 38,592; 6,014.8 um2
   * - Utilization; SLVT share
     - 57.3%; 4.1%
     - 57.6%; 6.7%
   * - Synthesized cells of the patched RTL
     - 29,495
     - 29,312
   * - Wire length
     - 322,865 um
     - 327,996 um
   * - Power in the workload, TT; leakage
     - 47.2 mW
     - 47.4 mW; 1.33 mW
   * - Static IR drop, VDD and VSS
     - 1.08%, 0.78%
     - 1.08%, 0.78%
   * - Scan chains
     - 484 to 492 flops
     - 484 to 500 flops
   * - Lane advance; workload cycles; branch coverage
     - 99.05%; 46,523; 98.3%
     - 99.05%; 46,523; 98.6%
   * - Bench simulation in sign-off
     - 4.98 s
     - 5.99 s

DRC
---

Release 1.4 changed shapes in 81 of the die's 200 windows: 533 cells added
and 1,629 fillers removed where new cells stand, 925 cells with a new
master (the threshold-voltage swaps) and the wiring of 849 nets. The
default draw of run release-1.4 and 13 further seeds on release 1.4's GDS
(run drc-draws-1-4, the seeds that drc_coverage.py named from release 1.2's
draws) checked 80 of them, all clean (runs/release_1_4_windows.rst). Window
7,7, over an SRAM, holds 23 changed routing elements, and no seed from 2 to
239 draws it, so it is not checked. Of the unchanged windows, 93 were
checked again on release 1.4's GDS and the others on release 1.2's, except
4,4, 0,6, 7,6 and 0,7. The default draw and seed 4 read two windows each
other than on release 1.2's GDS; the table takes what each draw reached on
release 1.4's.

CI
--

``.ci/run`` (``make ci``) passed on clean checkouts: in 25.4 min at 3377f1d
with 4 threads beside the release run, and in 16.4 min at 47778e5 with 8
threads (the mutation check 765 s of it).
