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
are caught. The ten open mutants stay in this list until the testbench
gains their tests; the design and the draw are not changed for them.
