Mutant survivors
================

The sign-off mutant check of run first-route drew 30 mutants over all modules
and 20 in control logic. The bench caught 27 of 30 and 18 of 20, above the
bars of 26 and 14, and left five survivors::

    17   stream_window.v:397  bit 0 of '{5{exactly[pick]}} & near_for[pick]' stuck at 0
    26   stream_window.v:480  bit 3 of 'least_lanes & short_for' stuck at 0 (window_short)
    28   decode_lane.v:84     bit 0 of a constant inverted in 'request_bound < 7'd24'
    106  drain.v:180          'write_group != 3'd7' stuck at 1 (write_partial)
    107  drain.v:120          take_q stuck at 1 as the condition of 'if (take_q)' (in_sum_q)

Each of the first three needs stimulus that the cases did not have. 28 needs
a lane that holds exactly 24 bits after a step that took no bits, which only
a table with zero-bit entries gives. 17 needs a step with exactly five
requests as the record's last grant, with *N* one above a multiple of 8.
26 drops only the stall after a step with exactly three requests that leaves
seven words while many remain, so it changes only where the lanes stop on a
partial record, never the data.

The model gained the case ``refill``: fixed-length codes that set each
lane's request steps, records whose last beat holds one word, and a second
tensor whose table has 70 zero-bit entries. The backpressure runs play it as
a fifth case, and the pause run sends its first tile one beat at a time and
checks from ``ADVANCE`` where the lanes stop. On patched copies of the RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Failing runs
     - First message
   * - 28
     - backpressure (3 seeds), pause
     - ``case refill: result 128 ... expected tdata 42f73946 ... got tdata 41aab508``
   * - 17
     - backpressure (3 seeds), pause
     - ``case refill: result 64 ... expected tdata 4402a1d5 ... got tdata 44264978``
   * - 26
     - pause
     - ``case refill: ADVANCE 89 with 22 of 59 refill beats sent, expected 88``

106 and 107 change no output under any input, so they remain as listed
survivors. With 106, the group-7 total is also written into the partial-sum
register. Its only reader is the adder for groups 1 to 7, and group 0 of the
next tile overwrites the entry 5 advancing cycles after its take, at least 27
cycles before group 1 reads it. With 107, the multiplier's input registers
also load in cycles without a take, but those values move through the
pipeline with the valid bit low and are never written.

In run final-route the check reached 100% of the 30 and 90% of the 20 in
control logic.
