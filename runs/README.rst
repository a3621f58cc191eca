Runs
====

One row for each run that reached a stage and decided something. Slack is
at the slow corner (SS, 0.63 V, 100 C) with derates and uncertainty; before
the clock tree it is timed with ideal clocks. A dash means that the stage
does not give the figure.

runs/signoff.csv holds sign-off's record of each configuration's latest
figures, which ``--record`` renews. Release 1.7 renewed the grade's and the
level's rows, so their rows of releases 1.5 and 1.6 (runs release-1.5 and
release-1.6b) are kept, copied unchanged, in runs/signoff_1_5_1_6.csv.
Release 1.8 renewed all three, and the rows it replaced (release 1.4's and
release 1.7's) are kept in runs/signoff_1_4_1_7.csv.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 9 9 9 9 7 12 7

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial-synth
     - aae3e91
     - synthesis
     - -51.7
     - -4,582
     - \-
     - \-
     - \-
     - 4,471.6
     - trial_synthesis.rst
   * - trial-place
     - aae3e91
     - detailed placement
     - +63.9
     - 0
     - not timed
     - \-
     - \-
     - 5,389
     - trial_placement.rst
   * - first-route
     - before 35e2fe9
     - sign-off
     - +61.5
     - 0
     - +6.4 (FF)
     - 0
     - 26 (V1.S.3)
     - 5,614
     - first_route.rst
   * - final-route
     - 35e2fe9
     - sign-off
     - +50.5
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 5,800
     - final_route.rst
   * - clean-signoff
     - 35e2fe9
     - sign-off, PASS
     - +50.5
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 5,800
     - clean_signoff.rst
   * - regions
     - de59584
     - final
     - +47.8
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - \-
     - regions.rst
   * - clean-signoff-2
     - de59584
     - sign-off, FAIL (slew)
     - +56.7
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 5,848
     - scan_enable_slew.rst
   * - clean-signoff-3
     - addc20c
     - sign-off, PASS
     - +67.1
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 5,848
     - clean_signoff_3.rst
   * - closure-2p2
     - b218da2
     - detailed placement
     - -72.3, then +17.9
     - -456.1, then 0
     - not timed
     - \-
     - \-
     - \-
     - closure_2p2.rst
   * - clean-signoff-4a
     - b218da2
     - sign-off, FAIL (crossings, port buffer)
     - +58.7
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 5,854
     - closure_2p2.rst
   * - clean-signoff-4
     - 6bf2a0c
     - sign-off, PASS
     - +71.3
     - 0
     - +16.2 (FF)
     - 0
     - 0
     - 5,922
     - closure_2p2.rst
   * - views-check
     - 408558c
     - hand-off views
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - views_check.rst
   * - release-1.0
     - dbb9cf0
     - sign-off and release bars, PASS
     - +71.3
     - 0
     - +16.2 (FF)
     - 0
     - 0
     - 5,922
     - release_1_0.rst
   * - hold-study
     - 816680e
     - release 1.0's ECO stage, copies
     - +59.7
     - 0
     - +12.7 (FF)
     - \-
     - 0
     - \-
     - eco_hold_buffers.rst
   * - eco-leaf
     - before b6cc5cf
     - release 1.1 ECO, final (spare flops on the nearest leaf)
     - +59.6
     - 0
     - -27.2 (FF)
     - \-
     - 0
     - \-
     - release_1_1.rst
   * - views-compare
     - 123c00c
     - views check on release 1.0's and 1.1's views
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1_1.rst
   * - release-1.1
     - 7ee0491
     - sign-off and release bars, PASS
     - +71.3
     - 0
     - +16.2 (FF)
     - 0
     - 0
     - 5,970.5
     - release_1_1.rst
   * - start-1-1
     - 7ee0491
     - release 1.1 rebuilt from a clean checkout, start of release 1.2
     - +71.3
     - 0
     - +16.2 (FF)
     - 0
     - 0
     - 5,970.5
     - release_1_2.rst
   * - metal-first
     - 15dc9fc
     - release 1.2 change, first build: frozen check, masks changed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1_2.rst
   * - mutant-draws
     - 574506d
     - mutation check, seeds 2 to 9 (8 and 9 miss the bars)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutant_draws.rst
   * - mutant-draws-2
     - 0245c6c
     - mutation check, default draw and seeds 3 and 4
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutant_draws.rst
   * - release-1.2
     - 59c58f8
     - sign-off, release bars and DRC draws 5 and 6, PASS
     - +71.3
     - 0
     - +16.2 (FF)
     - 0
     - 0
     - 5,970.5
     - release_1_2.rst
   * - start-1-2
     - 59c58f8
     - make signoff from a clean checkout, hashes of release 1.2's final
       DEF and abstract; every figure equals release-1.2's but the bench
       time, PASS
     - +71.3
     - 0
     - +16.2 (FF)
     - 0
     - 0
     - 5,970.5
     - release_1_3.rst
   * - mutant-draws-3
     - db180d7
     - mutation check with the directed phases, default draw and seeds 2
       to 13; seeds 11 to 13 again at 2c7ab37 with their new tests
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutant_draws.rst
   * - drc-coverage
     - 59c58f8
     - DRC draws with further seeds on release 1.2's final GDS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1_3_windows.rst
   * - release-1.3
     - 2c7ab37
     - make signoff from a clean checkout, then the release bars at
       55188b6, PASS
     - +71.3
     - 0
     - +16.2 (FF)
     - 0
     - 0
     - 5,970.5
     - release_1_3.rst
   * - cause-1-2
     - 59c58f8
     - release 1.2's RTL with probes on N = 2100, R + 1 and R - 1 (scratch
       bench, not kept)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1_4.rst
   * - guards-1-3
     - 2c7ab37
     - the guards of ``seven_grants`` and ``test_mode_reset`` on bad inputs,
       both seen failing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1_4.rst
   * - r14-trial-1
     - cbdc221
     - release 1.4 ECO with every changed register's whole cone (766
       cells), placement
     - -364.0
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1_4.rst
   * - r14-trial-2
     - 5bcbfb4
     - load terms with selects and the remaining cones (331 cells), routed,
       sign-off timing only
     - +37.4
     - 0
     - +16.2 (FF)
     - \-
     - \-
     - \-
     - release_1_4.rst
   * - r14-trial-3
     - bfa5d23
     - as trial 2 with buffered taps, SLVT selects and threshold-voltage
       swaps, routed, sign-off timing only
     - +52.9
     - 0
     - +16.2 (FF)
     - \-
     - \-
     - \-
     - release_1_4.rst
   * - mutant-draws-4
     - 5bcbfb4
     - mutation check, default draw and seeds 2 to 13, release 1.4 RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutant_draws.rst
   * - drc-draws-1-4
     - 72a580f
     - DRC draws with 13 seeds on release 1.4's GDS, all clean
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - release_1_4_windows.rst
   * - release-1.4
     - 72a580f
     - make signoff from a clean checkout, then the release bars at
       f641dc9, PASS
     - +71.4
     - 0
     - +16.2 (FF)
     - 0
     - 0
     - 6,014.8
     - release_1_4.rst
   * - grade-trial
     - 1f1c72c
     - 1.2 GHz grade at 833 ps with the block's settings: synthesis to the
       final layout, sign-off's timing group
     - +66.5
     - 0
     - +12.6 (FF)
     - 2 tracks
     - \-
     - \-
     - grade_1g2_trial.rst
   * - grade-spares
     - before 1f1c72c
     - as the trial with twelve spare groups, routed; figures after global
       routing's repair
     - +31.2
     - 0
     - +20.0 (FF)
     - 1 track
     - \-
     - \-
     - release_1_5.rst
   * - grade-boundary-1
     - before de24c9e
     - boundary strips at 0.70, 1 um beyond the pins, routed; figures
       after global routing's repair
     - +29.7
     - 0
     - -27.3 (FF)
     - \-
     - \-
     - \-
     - release_1_5.rst
   * - grade-boundary-2
     - before de24c9e
     - strips 6 um beyond the pins, routed; figures after global routing's
       repair
     - +29.5
     - 0
     - -14.7 (FF)
     - \-
     - \-
     - \-
     - release_1_5.rst
   * - grade-1
     - de24c9e
     - strips at 0.45 and 10 um; final layout, views, sign-off's timing
       group; views check failed
     - +60.6
     - 0
     - +17.3 (FF)
     - 3 tracks
     - \-
     - 6,088.2
     - release_1_5.rst
   * - grade-wire-80
     - before f63e568
     - as grade-2 with wires bounded to 80 um; final layout by the flow's
       timer, shift model at SS; not kept
     - +58.5
     - 0
     - +18.4 (FF)
     - \-
     - \-
     - \-
     - release_1_5.rst
   * - release-1.5
     - 936e906
     - make signoff (release 1.4: PASS) and make g12-signoff (grade: FAIL
       on equiv alone, a spare flop undecided) from a clean checkout
     - +65.2
     - 0
     - +17.7 (FF)
     - 7 tracks
     - 0
     - 6,095.1
     - release_1_5.rst
   * - drc-draws-1-5
     - 936e906
     - DRC draws with 32 seeds on the grade's GDS, all clean, 195 of 200
       windows with the default draw
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - release_1_5_windows.rst
   * - power-1-4
     - cb4ce9b
     - power breakdown of release 1.4's sign-off run: groups, units, tree levels, idle clocking, leakage at SS
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,014.8
     - power_1_4.rst
   * - grade-plain
     - fa17c97
     - make g12-signoff on run release-1.5's build with both pending rows in place: SIGNOFF OPEN (equiv)
     - +65.2
     - 0
     - +17.7 (FF)
     - \-
     - 0
     - 6,095.1
     - release_1_5.rst
   * - lp-tree
     - working tree
     - eight clock trees on lp-1's placement, judged by the layout tool's power and the mean arrival
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1_6.rst
   * - lp-1
     - working tree
     - power level with the counters' and window's gates, final; sign-off 45.762 mW
     - +61.0
     - 0
     - +18.0 (FF, flow)
     - \-
     - 0
     - \-
     - release_1_6.rst
   * - lp-2
     - working tree
     - lp-1 with the kit's delay cells for hold; sign-off 45.537 mW
     - +61.2
     - 0
     - +16.9 (FF, flow)
     - \-
     - 0
     - \-
     - release_1_6.rst
   * - lp-3
     - working tree
     - with the banks' and lanes' gates and a double-spacing rule on the clock nets; 45.656 mW, not kept
     - +107.5
     - 0
     - +18.1 (FF, flow)
     - \-
     - 0
     - \-
     - release_1_6.rst
   * - lp-4
     - working tree
     - with the MAC's gates, spacing rule kept; 45.119 mW
     - +61.4
     - 0
     - +15.9 (FF, flow)
     - \-
     - 0
     - \-
     - release_1_6.rst
   * - lp-5
     - working tree
     - every patch, lp-2's settings; 45.133 mW; full sign-off FAIL on the cfg_clk arrival goals
     - +65.4
     - 0
     - +18.6 (FF)
     - \-
     - 0
     - \-
     - release_1_6.rst
   * - lp-cfg-delay
     - working tree
     - buffers after cfg_clk's root on lp-5's tree stage, arrival in the layout tool's estimate
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1_6.rst
   * - release-1.6a
     - cb4ce9b
     - make signoff (release 1.4: PASS), g12-held and make lp-signoff (lp-6: PASS, 45.14 mW, hold +11.96 ps at FF) from a clean checkout
     - +67.2
     - 0
     - +11.96 (FF)
     - \-
     - 0
     - 6,009.1
     - release_1_6.rst
   * - release-1.6b
     - 1a61fdb
     - make lp-signoff on lp-7 in the same checkout: SIGNOFF PASS, 45.14 mW, every own check
     - +67.2
     - 0
     - +16.1 (FF)
     - \-
     - 0
     - 6,009.2
     - release_1_6.rst
   * - drc-draws-1-6
     - 1a61fdb
     - DRC draws with 21 seeds on the level's GDS, all clean, 182 of 200
       windows with the default draw
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - release_1_6_windows.rst
   * - clock-report-1-7
     - 03688e9
     - the mended clock report on release 1.4's, the grade's and the level's held layouts with sign-off's SPEF, against sign-off's clocks check (within 0.06 ps)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1_7.rst
   * - hold-correlation-1-7
     - 03688e9
     - sign-off's slack check run again on release 1.6's held level layout, and the flow's timer with one of sign-off's factors at a time (scripts/hold_correlation.tcl); repeated on the ECO's first result
     - +67.2
     - 0
     - +16.1 (FF)
     - \-
     - \-
     - \-
     - release_1_7.rst
   * - grade-candidates
     - e4ec19f
     - the drain spares on the write gate's input clock, on a leaf of u_drain.u_gate, and on the input clock with two spare buffers on the scan connection, each routed and timed by sign-off
     - +65.2
     - 0
     - +1.6, -2.9, +17.7 (FF)
     - \-
     - \-
     - \-
     - release_1_7.rst
   * - grade-1-7
     - e4ec19f
     - sign-off of the grade's metal-only change, all but drc, bench, coverage, mutants and gatesim; equiv 7,805 of 7,805
     - +65.2
     - 0
     - +17.7 (FF)
     - \-
     - \-
     - 6,095.1
     - release_1_7.rst
   * - drc-draws-1-7-grade
     - e4ec19f
     - DRC draws with seeds 162, 216, 7 and 4 on the grade's new GDS, every changed window reached, all clean
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - release_1_7_grade_windows.rst
   * - lp17-count
     - 4c0139d
     - sign-off's electrical check of release 1.6's held level with the level's new constraints, 167 pins over 200 ps at SS, and the mends' estimated cost
     - +67.2
     - 0
     - +16.1 (FF)
     - \-
     - \-
     - \-
     - release_1_7.rst
   * - lp17-floor18
     - 4c0139d (floor 18 ps)
     - the level's ECO with an 18 ps hold floor; sign-off all but drc, bench, coverage, mutants and gatesim: every slew at SS under 200 ps, 45.212 mW
     - +67.9
     - 0
     - +17.7 (FF)
     - \-
     - \-
     - 6,017.7
     - release_1_7.rst
   * - lp17
     - 4c0139d
     - the level's ECO with the 20.9 ps floor (held hash 7d4b38c3); sign-off's electrical, slack, power, clocks, parasitics and corners checks: 45.222 mW
     - +68.2
     - 0
     - +19.9 (FF)
     - \-
     - \-
     - \-
     - release_1_7.rst
   * - release-1.7
     - e3cef0e
     - make signoff (release 1.4: PASS), make g12-signoff and make lp-signoff with --record from a clean checkout, then --release of both: SIGNOFF PASS each
     - +68.2 (level), +65.2 (grade)
     - 0
     - +19.9, +17.7 (FF)
     - \-
     - 0
     - 6,024.3, 6,095.1
     - release_1_7.rst
   * - drc-draws-1-7-level
     - 184ae14
     - DRC draws with the default draw and 32 seeds on the level's release 1.7 GDS, all clean, 194 of 200 windows
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - release_1_7_level_windows.rst
   * - ci-1-7
     - b982ce5
     - make ci through .ci/run on a clean checkout, 8 threads: passed in 27.1 min (a first run at 9709904 passed in 39.5 min beside two release-bar runs and four DRC draws)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release-1.8-eco-0
     - before d7db719
     - release 1.8's ECO on the grade's and the level's release 1.7 layouts with release 1.4's route stage: the grade passed (1 net rerouted beyond the change); the level's router rerouted 36 nets beyond it, clock trunks among them, and a drain register fell to 59.5 ps at SS, under the 60 ps bar
     - +59.5 (grade), +59.5 (level)
     - 0
     - +17.9, +20.9 (FF)
     - \-
     - 0
     - \-
     - release_1_8.rst
   * - release-1.8-eco-1
     - before d7db719
     - the three ECOs with the wiring of every untouched clock net held while routing: release 1.4 and the grade passed the bars but the router moved 1,034 and 1,003 nets far from the change (1,182 violations in its first pass on release 1.4)
     - +59.6, +59.5, +60.2
     - 0
     - +17.0, +17.9, +20.9 (FF)
     - \-
     - 0
     - \-
     - release_1_8.rst
   * - release-1.8-eco-2
     - d7db719
     - the three ECOs with the clock wiring held on the level only: 11 cells added on each, 3, 1 and 3 nets rerouted beyond the change, every bar met, held by eco/release_1_8*.sha256
     - +59.6, +59.5, +60.2
     - 0
     - +17.0, +17.9, +20.9 (FF)
     - \-
     - 0
     - \-
     - release_1_8.rst
   * - shift-clocks-1-8
     - before 9d0e872
     - release 1.8's shift constraints on the held layouts of release 1.4, the grade and the level: the lockup hops timed (2,670.7 ps setup, 3,140.9 ps hold at SS at the least), sign-off's sdc, constrained, exceptions and slack checks pass on all three
     - +2,670.7 (hop)
     - 0
     - +3,036.6 (hop, FF)
     - \-
     - \-
     - \-
     - release_1_8.rst
   * - release-1.8
     - 673c716
     - make signoff, make g12-signoff and make lp-signoff with --record from a clean checkout: SIGNOFF PASS each (29 passed); own checks pass but the grade's views check (six shift-model items, tool:)
     - +71.4, +65.2, +68.2
     - 0
     - +16.2, +17.7, +19.9 (FF)
     - \-
     - 0
     - 6,016.4, 6,096.7, 6,025.9
     - release_1_8.rst
   * - release-1.8-release
     - 673c716 with 59240a3's record
     - signoff run --release in the clean checkout of run release-1.8, with the record that 59240a3 commits: block, grade and level SIGNOFF PASS, 30 passed each
     - +71.4, +65.2
     - 0
     - +16.2, +17.7 (FF)
     - \-
     - 0
     - \-
     - release_1_8.rst
   * - drc-draws-1-8
     - 02ada50
     - DRC draws on release 1.8's GDS over the windows with changed shapes, all clean: block 9 of 11 (default, seeds 80, 4, 10, 125, 214), grade 11 of 12 (default, seeds 234, 80, 4, 214), level 18 of 20 (default, seeds 80, 4, 10, 7, 125); seeds 214, 141 and 5 drawn clean too, none reaching 8,6; 7,6 and 7,7 of the block, 7,7 of the grade, 7,7 and 8,6 of the level unchecked
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - release_1_8.rst
   * - ci-1-8
     - 2c33e3f
     - make ci through .ci/run on a clean checkout with an empty HOME, 4 threads: passed in 47.2 min beside three release-bar runs and DRC draws (a first run at 635ec2d failed on lp18-proofs, whose miter lacked the new flags; mended in 48f9ec0)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
