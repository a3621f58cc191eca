Release 1.0
===========

Run release-1.0 cloned commit dbb9cf0 into an empty folder with an empty
build folder, ran ``make signoff`` and then ``signoff run
signoff/gemv_engine.toml --release``, both with an empty ``HOME``. Both
passed, and nothing stands in signoff/pending. The final DEF is
byte-identical to the one of run clean-signoff-4 (commit 6bf2a0c; the
commits between them change documents and the views target only), so the
figures of runs/closure_2p2.rst and runs/signoff.csv are the release's. The
two steps took 39 minutes on 8 threads.

Excerpt of ``make signoff``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS gemv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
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
    make signoff exit 0

Excerpt of ``signoff run signoff/gemv_engine.toml --release``::

    PASS  lock         2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       19 of 19 items passed
    figures: ... die_area_um2=17891 core_area_um2=16663 cell_area_um2=5922.2 power_mw=47.091
        setup_slack_ns=0.071278 hold_slack_ns=0.016187 excepted_endpoints=2006
    SIGNOFF PASS gemv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Four more draws of the DRC check on the release build (``signoff run
--only drc --seed 4``, and 5, 6, 7) passed, each on 40 windows, as had the
draws with seeds 2 and 3 in runs/closure_2p2.rst.

The record check compared the main figures with runs/signoff.csv of run
clean-signoff-4 and found all 19 within its bounds.

What the release leaves out or estimates is listed in the README under
Open: the DRC deck ran on 40 of the die's 200 windows in each draw, timing
and power through the SRAM rest on its typical view, the macro is an empty
cell in the GDS and a black box in LVS, the crossings of shift mode were
not searched by sign-off, mutants 106 and 107 survive, and the placed-cell
count is below the estimate.
