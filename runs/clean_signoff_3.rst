Sign-off from a clean checkout, with the placement regions
==========================================================

Run clean-signoff-3 cloned commit addc20c (the placement regions and the
repair of the scan enable tree) into an empty folder with an empty build
folder and ran ``make signoff SIGNOFF_FLAGS=--record``. The final DEF is
byte-identical to the one built in the working folder. runs/signoff.csv holds
the figures that it recorded.

Excerpt of the sign-off report::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... cell_area_um2=5848.3 wire_length_um=2.9575e+05 power_mw=46.549
        setup_slack_ns=0.067108 hold_slack_ns=0.009302 ...
    SIGNOFF PASS gemv_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup, func
     - +67.1 ps
     - +265.5 ps
   * - Setup, shift
     - +1,250.8 ps
     - \-
   * - Hold, func and shift
     - +19.3 ps
     - +9.3 ps
   * - Mean clock arrival at the registers, core_clk / cfg_clk
     - 192 ps / 111 ps
     - 116 ps / 66 ps

Other figures: clock skew 19.2 ps, port skew 9.2 ps, clock slew 35.6 ps,
37,115 placed cells, 56.8% utilization, no router violation, no DRC marker
beyond a stock block, IR drop 1.14% at the feed points of the integration
notes, 46.5 mW in the workload of which 26.8 mW is the macros', lines 100% and
branches 97.7% covered, mutants 100% and 90% caught.

Excerpt of the project's own checks on the same layout::

    core_clk SS   964 port registers: insertion  217.2 ps, skew  19.6 ps  pass
    core_clk FF   964 port registers: insertion  129.2 ps, skew  12.3 ps  pass
    cfg_clk  SS    86 port registers: insertion  118.1 ps, skew   2.6 ps  pass
    cfg_clk  FF    86 port registers: insertion   70.1 ps, skew   2.5 ps  pass
    scan shift passed: 16 chains, 1487 shift cycles
    four_state.log: 768 core cycles, 32 of 32 results, 0 wrong, 0 unknown samples
    utilization: 56.8% (cells, taps and macros over the core)
    SLVT cells: 1646 of 37115 (4.4%)
    macro power passed

The port-register skew of ``core_clk`` grew from 5.9 ps to 19.6 ps, because
the ring segment's two stages now sit in clusters 65 um apart (the earliest
and latest port registers are both ring flops); it stays inside 30 ps.

Three more draws of the DRC check on the same layout, ``signoff run --only
drc --seed 2`` (and 3, 4), passed as well, each on 40 windows.

What the run left out or estimated is as in runs/clean_signoff.rst: timing
and power through the SRAM rest on its typical view, the DRC deck ran on 40
of 200 windows in each draw, the macro is a black box in the GDS and in LVS, 17 of 24,081
compare points of the RTL check rest on random cycles, mutants 106 and 107
survive, and the crossings of shift mode were not searched.
