Sign-off from a clean checkout
==============================

Run clean-signoff cloned commit 35e2fe9 into an empty folder with an empty
build folder and ran ``make signoff SIGNOFF_FLAGS=--record``: synthesis,
floorplan, scan, placement, clock trees, routing, fill, GDS and the views
from the committed files, then ``signoff run signoff/gemv_engine.toml`` in
both modes at every corner, then the project's own checks on the final
layout. The routed DEF is byte-identical to the one of run final-route.
runs/signoff.csv holds the figures that the run recorded.

Excerpt of the sign-off report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... setup_slack_ns=0.050512 hold_slack_ns=0.009126 power_mw=46.43 ...
    SIGNOFF PASS gemv_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpt of the project's own checks::

    core_clk SS   964 port registers: insertion  206.4 ps, skew   5.9 ps  pass
    core_clk FF   964 port registers: insertion  123.1 ps, skew   5.7 ps  pass
    cfg_clk  SS    86 port registers: insertion  118.2 ps, skew   1.6 ps  pass
    cfg_clk  FF    86 port registers: insertion   70.8 ps, skew   1.3 ps  pass
    scan shift passed: 16 chains, 1487 shift cycles
    four_state.log: 768 core cycles, 32 of 32 results, 0 wrong, 0 unknown samples
    utilization: 56.5% (cells, taps and macros over the core)
    SLVT cells: 1820 of 36737 (5.0%)
    ok   u_lane[0].u_decode.u_table.u_sram     2.957 mW (at least 2.0)
    ok   u_banks.u_bank1.u_sram                1.330 mW (at least 1.0)
    macro power passed

What the run left out or estimated, from its notes:

* Paths through fakeram7_256x32 and the macros' power rest on its typical
  timing view, so those figures are estimates.
* The DRC deck ran on 40 of the die's 200 windows of 10 um, as the command
  draws them. Another draw of 40 windows in run final-route was clean too.
  The other windows were not checked by the deck.
* The fakeram7_256x32 layout is a black box taken as its LEF pins, because
  the platform ships no GDS of it. LVS traces metal and vias to the cells'
  pins and extracts no device, since ASAP7 has no LVS deck.
* The check of the final netlist against the RTL rests on 20,000 random
  cycles for 17 of its 24,081 compare points, all in the drain multiplier's
  first stage. The equivalence proof of the placed netlist in CI covers the
  same logic in full.
* Two control mutants, 106 and 107, survive; runs/mutants.rst gives why
  neither can change an output.
* Shift mode was timed, but its crossings were not searched, because the
  mode only shifts the chains.
