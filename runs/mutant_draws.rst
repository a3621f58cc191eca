Mutant draws beyond the default
===============================

Sign-off's mutation check draws 30 mutants over all modules and 20 in
control logic, and its default draw passes the bars on release 1.2 (30 of
30, 18 of 20, with the drain's 106 and 107 surviving as argued in
runs/mutants.rst). Run mutant-draws drew eight more with ``--seed 2`` to
``9`` on release 1.2's sources at 574506d, to look for a mutant in the new
read of PARAM. None of the nine draws placed one there: the change is one
constant in one case item (``{24'd0, REVISION, LANE_COUNT}``). The
testbench's own mutants of that term, written by hand, all fail every run
(tests/README.rst, Register ring checks).

The draws found weaker tests than the default draw shows:

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules
     - Control logic
     - Bars (26 of 30, 14 of 20)
   * - 2 to 7
     - 27 or 28 of 30 caught
     - 18 or 19 of 20 caught
     - pass
   * - 8
     - 23 of 30 caught
     - 15 of 20 caught
     - fail
   * - 9
     - 24 of 30 caught
     - 17 of 20 caught
     - fail

The 45 survivors of seeds 2 to 9 were each run again against a testbench
that runs the unmutated RTL beside the mutant and compares every output at
every edge, with directed runs added, and read against the interface:

.. list-table::
   :header-rows: 1

   * - Class
     - Survivors (seed/number)
     - Now
   * - Counter and stall events: a stall counter that never counts or
       counts in the applied cycle, a snapshot that follows its count, the
       output stall that no run raised
     - 3/3, 4/106, 4/28, 6/93, 7/9, 7/98, 8/14, 3/104, 4/99, 8/104, 9/91,
       9/110, 2/102, 5/108
     - caught by the ``stall_counters`` phase of ``test=ring`` (0245c6c)
   * - Equivalent: no output changes under any input (a reset that the
       next cycle undoes, a dead rounding path, a re-encoded FIFO head,
       a stale weight rewritten before use, the drain's 106 and 107
       again)
     - 3/28, 6/26, 8/7, 8/12, 8/23, 8/95, 8/108, 9/6, 9/9, 9/98, 2/25,
       2/31, 2/103, 5/30
     - nothing to catch
   * - Equivalent for every record the interface allows (a threshold pair
       that needs two grants in consecutive steps beyond 8 words)
     - 7/30, 8/32
     - nothing to catch
   * - Long count: a counter bit above 131,071
     - 8/21, 8/98
     - not reached by any short run
   * - Not fixed by the interface: the cycle of ``wgt_last`` on a table
       beat, ``psum_tuser`` while ``psum_tvalid`` is low, a CLEAR lost only
       at a core period of 3 ns
     - 9/2, 9/7, 8/96
     - cannot be caught by a test written from the interface
   * - Real and not caught
     - 4/9, 7/97, 9/22, 9/27, 8/2, 6/24, 6/17, 3/94, 2/28, 5/23
     - open, below

The open ones, each with the test that would catch it (seen failing on the
mutant in the side-by-side testbench, except the last):

.. list-table::
   :header-rows: 1

   * - Mutant
     - What changes
     - Test
   * - 4/9, fp_mul_bf16.v:17
     - A scale with exponent field exactly 0x10, a normal BF16 value, is
       taken as zero.
     - Scales with each single exponent bit set; scale 0x0800 gives
       ``result 0 ... expected 8de1a000, got 00000000``.
   * - 7/97, stream_window.v:90
     - A tile header is taken while an earlier tile still waits to load,
       and overwrites its tensor, bank, release and N.
     - Tables of zero bits (N = 16), the bank held back and the next header
       queued: ``expected c5896800, got 45f7f000``.
   * - 9/22, stream_window.v:90
     - ``wgt_tlast`` on a table or tile header no longer sets ``wgt_last``.
     - A header beat with ``wgt_tlast`` high: ERRORS 0, expected 2.
   * - 9/27, stream_window.v:567
     - Bit 6 of window word 13 is wrong when a step grants 7 or more words
       from head offset 7, or 8 from offset 6, which no test case does.
     - Tables whose state regions each have a fixed bit count, so that
       every head offset meets every grant count: ``result 28 ... expected
       462c3400, got 46248c00``.
   * - 8/2, stream_window.v:443
     - One extra stall cycle after a 5-grant step that leaves 0 to 3 or 8
       to 11 words, against the refill rule's 257 cycles a tile.
     - A stream at full rate that ends in such a tile must read
       STALL_WINDOW 0 and its exact CYCLES (the mutant reads 1 and 332
       for 331).
   * - 6/24, stream_window.v:421
     - After a record with N below 8 the stream hangs; the interface
       leaves that tile and the next open, but not the later ones.
     - A tile with N = 4 followed by three good tiles, whose results must
       be right.
   * - 6/17, reset_sync.v:12
     - A cfg reset does not reach the core end of the command crossing, so
       after an odd number of commands the core applies an empty command
       and loses that cycle's counter events.
     - CLEAR at idle, a cfg reset during traffic, SNAPSHOT at idle:
       ``ADVANCE 1023 ... expected 1024``.
   * - 3/94, reset_sync.v:17
     - With ``test_mode`` high the cfg end of the command crossing stays in
       reset, so a COMMAND never starts.
     - A run with ``test_mode`` high, ``scan_en`` low and a SNAPSHOT:
       STATUS must read BUSY.
   * - 2/28, stream_window.v:443, and 5/23, stream_window.v:478
     - After a step that grants all eight lanes with 9 to 15 words of the
       record left and its last beat not yet in the window, the window
       stall is dropped, and lanes take words that have not arrived. No
       case or run reaches that state; a replay of the refill rule found
       one such step in 20,000 random tables with bit counts up to 8.
     - That tile, with the record's last weight beat held back past the
       step; its results and STALL_WINDOW must be right. Not yet driven
       into the RTL.

Seeds 3 and 4 drawn again at 0245c6c (run mutant-draws-2) pass with 29 of
30 and 19 of 20, and 29 of 30 and 20 of 20; the targeted counter mutants
are caught. The ten open mutants stayed in this list until the testbench
gained their tests in release 1.3 (below); the design and the draw were not
changed for them.

Draws with the directed phases
------------------------------

Release 1.3 adds a directed phase for each open survivor and for slow core
clocks (tests/README.rst, Directed phases). Run mutant-draws-3 drew the
default and seeds 2 to 9 again at db180d7, with the same sources and the new
testbench:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (574506d), all modules
     - Before, control logic
     - After (db180d7), all modules
     - After, control logic
     - Bars after
   * - default
     - 30 of 30
     - 18 of 20
     - 30 of 30
     - 18 of 20
     - pass
   * - 2
     - 27
     - 18
     - 28
     - 19
     - pass
   * - 3
     - 28
     - 18
     - 29
     - 20
     - pass
   * - 4
     - 28
     - 18
     - 30
     - 20
     - pass
   * - 5
     - 28
     - 19
     - 29
     - 20
     - pass
   * - 6
     - 27
     - 19
     - 29
     - 20
     - pass
   * - 7
     - 28
     - 18
     - 29
     - 20
     - pass
   * - 8
     - 23
     - 15
     - 25
     - 17
     - fail (25 of 30)
   * - 9
     - 24
     - 17
     - 26
     - 19
     - pass

Every survivor of these draws is one of the classes above, and none is
real:

.. list-table::
   :header-rows: 1

   * - Class
     - Survivors after
   * - Equivalent
     - default 106, 107 (runs/mutants.rst); 2/25, 2/31, 2/103, 3/28, 5/30,
       6/26, 8/7, 8/12, 8/23, 8/95, 8/108, 9/6, 9/9, 9/98
   * - Equivalent for every record the interface allows
     - 7/30, 8/32
   * - Long count
     - 8/21, 8/98
   * - Not fixed by the interface
     - 9/2, 9/7

Seed 8 still misses the bar of 26 for all modules, as drawn: of its five
survivors in that part, three are equivalent, one needs no record the
interface allows, and one is a long count. The ten real survivors and the
CLEAR lost at a slow core clock (8/96) are caught. Coverage of the default
draw's runs rose from 97.7% to 98.3% of branches, with 100% of lines.

Long counts. Both 8/21 (bit 17 of a snapshot) and 8/98 (bit 21 of a count)
are in ``g_counter[2]``, which counts finished tiles (TILES). TILES only
rises by one a tile, and a tile takes at least 258 cycles from idle, so bit
17 needs 131,072 tiles, about 33.8 million core cycles (31.8 ms at 941 ps,
some 870 s in the simulator and about 10,600 s at gate level), and bit 21
about 541 million. Neither fits in a phase of the bench's 40 seconds, so
both stay the long-counter survivors that the bars allow for.

Seeds 10 to 13
--------------

Seeds 10 to 13 were then drawn once at db180d7 (run mutant-draws-3), and
their figures are recorded as drawn:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Bars
   * - 10
     - 30 of 30
     - 20 of 20
     - pass
   * - 11
     - 27 of 30
     - 18 of 20
     - pass
   * - 12
     - 26 of 30
     - 20 of 20
     - pass
   * - 13
     - 24 of 30
     - 19 of 20
     - fail (24 of 30)

Their 16 survivors, each run against a hand-made copy of the mutant and,
where equivalence is claimed by simulation, beside the unmutated RTL with
every output compared at every edge:

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Mutant
     - Line
     - Class
     - What changes, and the test
   * - 11/6
     - scale_fifo.v:60
     - real
     - The scale count resets to 1, so ``scl_ready`` falls with 11 beats
       held instead of 12. ``scale_depth``: ``11 scale beats taken and
       scl_ready 0 with no tile started, expected 12 and 0``.
   * - 11/7
     - config_node.v:196
     - long count
     - Bit 29 of a snapshot read; ERRORS has no such bit, and a counter
       needs 2\ :sup:`29` events.
   * - 11/23
     - stream_window.v:389
     - equivalent
     - Both forms give min(1, limit) for every limit (argued from the
       netlist).
   * - 11/100
     - drain.v:189
     - equivalent
     - An extra write of entry 1 while stalled writes the same total, and a
       group 7 total is rewritten by group 0 before any read, as for the
       drain's 106 (argued).
   * - 11/105
     - tile_control.v:84
     - real
     - STALL_BANK also counts while a tile is in progress. ``bank_wait``:
       ``0 results, ADVANCE 0 STALL_BANK 142 STALL_SCALE 142 ... expected 0,
       0, 0 and above 0``.
   * - 12/1
     - reset_sync.v:17
     - real
     - With ``test_mode`` high the core reset does not act on the drain's
       adder, while the interface has the reset pins act directly in scan
       test. ``test_mode_reset``: ``wgt/scl/act ready 1/1/1 one edge into a
       core reset with test_mode high``.
   * - 12/4
     - stream_window.v:198
     - equivalent for every record the interface allows
     - Bit 8 of the beats left needs N of 2,041 or more, where the refill
       rule allows at most 1,040 words.
   * - 12/27
     - fp_add32.v:186
     - real
     - A rounding carry does not raise the exponent. ``rounding_carry``:
       ``result 0 ... expected tdata 3f800000, got tdata 3f000000``.
   * - 12/31
     - stream_window.v:484
     - real
     - After a step of exactly seven grants with no beat pushed, the lanes
       take one more step. ``seven_grants``: ``ADVANCE 29 with 9 refill
       beats sent, expected 28``.
   * - 13/2
     - drain.v:180
     - equivalent
     - Partial sums are also written in stalls and idle cycles, of the
       held total or to an entry rewritten before use; equal side by side.
   * - 13/12
     - clock_gate.v:8
     - equivalent in zero-delay simulation
     - Slot 2 of the ingress captures its beat at the falling edge, which is
       a timing change that static timing judges; equal side by side.
   * - 13/21
     - mac_lane.v:53
     - equivalent
     - Extra loads between tiles are cleared by the next first column;
       equal side by side.
   * - 13/28
     - stream_window.v:109
     - real
     - ``wgt_tlast`` on a state beat no longer sets ``wgt_last``.
       ``state_tlast``: ``register 17 reads 00000000, expected 00000002``.
   * - 13/30
     - fp_mul_bf16.v:139
     - equivalent
     - A reset value that the first advance overwrites; equal side by side.
   * - 13/31
     - mac_lane.v:128
     - equivalent
     - As 2/103 and 5/30; equal side by side.
   * - 13/90
     - mac_lane.v:54
     - equivalent
     - As 8/7, a reset value that loads a zero product; equal side by side.

Each test passes on release 1.2's RTL with seeds 1 to 5 and is a phase of
an existing run (tests/README.rst, Directed phases). The three seeds with
real survivors were drawn again with the tests in place at 2c7ab37:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (db180d7)
     - After (2c7ab37)
     - Survivors after
     - Bars after
   * - 11
     - 27 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 11/7, 11/23, 11/100
     - pass
   * - 12
     - 26 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 12/4
     - pass
   * - 13
     - 24 of 30, 19 of 20
     - 25 of 30, 19 of 20
     - 13/2, 13/12, 13/21, 13/30, 13/31, 13/90
     - fail (25 of 30)

No real survivor remains in any draw from the default to seed 13. Seeds 8
and 13 miss the bar of 26 for all modules with survivors that are
equivalent, need a record outside the format, or are long counts.

While the phase for 12/4 was being weighed, a tile record with *N* = 2,100,
far above the rule's count, stopped release 1.2's weight stream, and the
tiles after it were lost. The interface leaves only that tile and the next
unspecified, so this is a design fault. Its test is the kept run
``test=overlong`` outside the sign-off runs, and signoff/pending lists it
(tests/README.rst, Kept runs).

Release 1.4
-----------

The default draw and seeds 2 to 13 were drawn again on release 1.4's RTL
with the release 1.4 bench of commit 5bcbfb4 (run mutant-draws-4, 3
threads a draw, three draws side by side, 476 to 1,253 s each). Every draw
passes the bar for control logic, and every draw but seed 8 passes the bar
for all modules:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, caught
     - Control logic, caught
   * - default
     - 30 of 30
     - 18 of 20
   * - 2, 3, 4, 5
     - 29 of 30 each
     - 20 of 20 each
   * - 6, 7, 11
     - 28 of 30 each
     - 20, 20 and 19 of 20
   * - 8
     - 25 of 30 (bar 26)
     - 17 of 20
   * - 9, 13
     - 26 of 30 each
     - 19 of 20 each
   * - 10, 12
     - 30 of 30 each
     - 20 of 20 each

The survivors outside the changed files (stream_window.v, tile_control.v,
config_node.v, gemv_engine.v) are those of release 1.3's draws under new
numbers, in the classes above. The survivors in the changed files:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Survivor
     - Class
   * - 4/20
     - ``level_loaded_cut`` bit 0 inverted, in the level compares formed at
       a load. At a load the cut ends on a beat boundary and the window
       holds whole beats, so the value is a multiple of 8, and its compares
       with the thresholds and with the words left (at least 16 for a
       record the interface allows) come out alike for it and the next
       value up. Equivalent for every record the interface allows.
   * - 6/24
     - ``under_near_pushed_loaded`` stuck at 1. It is read only in the
       first grant cycle after a load, where at least 16 words are left,
       so the term for many words left decides. Equivalent for every
       record the interface allows.
   * - 7/18
     - ``under_near_pushed_q`` stuck at 1 in every cycle. The lanes then
       stall when a beat is pushed while fewer than eight words of the
       record remain, although the words are present. Results stay right;
       only the stall counts and cycles change. Real: no run caught it
       (all twelve pass on the hand-made mutant), and the phase
       ``last_words_push`` was written for it (tests/README.rst).
   * - 7/32, 8/32
     - A threshold constant of the per-count level compares, as 7/30 and
       8/32 of release 1.3: equivalent for every record the interface
       allows.
   * - 2/26, 6/28
     - Reset values of ``pending_words_q`` and ``near_q``, rewritten before
       use (a tile loads both). Equivalent.
   * - 11/22
     - The constant of ``lane < remaining_limit``, as 11/23 of release 1.3:
       equivalent by the argument recorded there, not run side by side.
   * - 9/19
     - The cycle of ``wgt_last`` on a table beat, which the interface does
       not fix (as 9/2 of release 1.3).
   * - 8/22, 8/98, 11/7
     - Long counts: bits 17, 21 and 29 of the tile counter and its
       snapshot, as 8/21 and 8/98 of release 1.3.

Seed 8 misses the bar for all modules by one mutant with only equivalent,
outside-the-format and long-count survivors, as in release 1.3.
