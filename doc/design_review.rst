Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second review of the
plan added S1 and S2, the review of the release 1.1 plan R11 to R15, and the
review of the release 1.2 plan R16 to R20, the review of the release 1.3
plan R21 to R25, the review of the release 1.4 plan R26 to R30, the
review of the release 1.5 plan R31 to R34, the review of the release
1.6 plan R35 to R39, and the review of the release 1.7 plan R40 to R44.
R45 and R46 are faults found in release 1.7, which release 1.8 fixes.
Each
finding below has its
failing case, the fix that the design carries, and the test or run that
covers it. A run name such as
``test=reload`` is a run of the testbench; the others are layout and sign-off
runs recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The window term stalled whenever fewer than ``LANES`` words were left
       after grants. At the end of the last record before the weight stream
       pauses, the window falls below that while lanes still hold bits, no
       beat follows, and the stall never clears.
     - high
     - The window term compares the level with min(``LANES``, words of the
       tile record not yet granted).
     - ``test=pause``: the weight stream pauses at every record boundary
       until all earlier results have left, and every run ends its stream
       after the last tile.
   * - R2
     - The bank term froze the group-sum chain and the drain between tiles.
       When the next layer's activations are this layer's results, the
       host loads the next bank only after they leave, and both wait for
       ever.
     - high
     - The window, bank and scale terms count only while a tile is in
       progress. Between tiles the lanes wait idle with the stall low and
       the drain finishes.
     - ``test=layer``: each bank load is sent only after every earlier
       result has left.
   * - R3
     - Table and bank writes came through the lane clock gates, so a table
       record or bank load under a stall lost every write.
     - high
     - Each macro has its own clock gate, enabled by an advancing read or a
       write. Table writes do not wait for the stall.
     - ``test=hold``: the table record and both bank reloads are sent with
       ``psum_tready`` held low and the last scale group withheld, so the
       stall is high while they go in.
   * - R4
     - A reset of one side cleared only its end of a toggle handshake, so
       the other side saw a toggle and performed or repeated a command.
     - high
     - Each reset is synchronized into both domains and clears both ends of
       every crossing. A command in flight is dropped.
     - ``test=reset_core``, ``test=reset_cfg``, ``test=reset_both``, phase
       ``crossing_command``: each reset asserted in every core cycle from
       two before to 45 after a SNAPSHOT or CLEAR write, with checks that no
       command is applied twice or after the reset. Phase ``first_access``
       sends a SNAPSHOT at the first ``cfg_clk`` edge after each release.
   * - R5
     - ``wgt_tready`` came from a synchronously reset register and stayed
       high at the first edge of a reset, so the source counted a beat that
       the engine dropped.
     - medium
     - Superseded by S2. Ready outputs are gated by the synchronized reset
       after their register, so they fall at the edge at which the logic
       enters reset.
     - The reset runs, phases ``traffic`` and ``first_access``: no
       handshake completes at an edge at which the logic behind the port is
       in reset, and each ready rises by the fifth edge after the release
       and takes the beat that waits on it.
   * - R6
     - The kit's SRAM model ORs a write into the old word and starts as X,
       so a reload reads wrong data in simulation.
     - medium
     - The project's own model of fakeram7_256x32 replaces the word and
       gives X after an edge with ``ce_in`` low. Sign-off and every
       simulation use it.
     - ``test=hold`` and ``test=layer``: table and bank reloads with
       changed data.
   * - R7
     - Grant and merge in one cycle cross the lane row twice, about 1.3 ns at
       the slow corner against 941 ps.
     - high
     - The grant and the window head update stay in one cycle; the granted
       word is registered at the window and merged in the lane in the next
       cycle. The refill rule keeps 8 bits available at every step.
     - Runs trial-place and final-route: the grant and merge paths meet at
       SS (the window's worst placed path has +66.5 ps), and the worst paths
       of the block are in the drain's multiplier.
   * - R8
     - The activation word passed fewer registers to the inner lanes, so
       lanes ended a group in different cycles and the group-sum chain
       needed 33 cycles per group.
     - high
     - Every lane receives the activation word through the same number of
       registers, with the weights delayed to match.
     - An assertion in the RTL that all lanes end each group in the same
       cycle; group results checked in every run.
   * - R9
     - A scale FIFO of two tiles did not fit the ingress band, and the
       outline left out flop area.
     - medium
     - The scale FIFO holds three groups. The outline is sized from the
       first synthesis with flops counted.
     - Runs trial-synth and trial-place: the outline is sized from 5,108 um2
       of cells with scan flops, and the placed design measures 53.6%.
   * - R10
     - Adding 2.0 mW of macro power on top of the Liberty's own 1.345 pJ per
       edge would count every macro twice.
     - medium
     - The sign-off configuration sets no extra macro power. The project's
       own check reads each macro's power in the IR run against its stated
       figure.
     - Run clean-signoff-4: the project's macro power check reads about
       2.95 mW for each table macro and 1.3 to 1.8 mW for each bank from the
       sign-off power table, and the IR drop is 1.08%.
   * - S1
     - Column 255 of a releasing tile is on the bank's ``rd_out`` while the
       next cycle is frozen. The bank counted as released once all reads
       were issued, so the loader wrote it, and the broadcast register then
       took a wrong word for every lane.
     - high
     - A bank is released only after the broadcast register has taken the
       releasing tile's last column in an advancing cycle.
     - An assertion in the RTL that the loader never writes the bank that
       the tile in the broadcast pipeline reads, checked in every run;
       ``test=hold`` freezes the engine while bank loads wait.
   * - S2
     - A reset asserted asynchronously dropped ``wgt_tready`` between clock
       edges and cleared the far end of a crossing out of step with its
       clock, so the DMA and a register read could see a partial update.
     - high
     - Both edges of each reset are synchronized in every domain that it
       reaches, ready is gated by that registered reset, and the minimum
       reset length includes the synchronizer delay.
     - The reset runs, with the bench's check that ready and valid outputs
       change only just after their own clock edge, and phase
       ``crossing_snapshot``, which reads STATUS and the snapshot registers
       at every ``cfg_clk`` edge while a reset falls and rises.
   * - R11
     - About 380 spare cells with tied clocks and no chain: the floorplan
       check fails on flops off every chain, sign-off sees unclocked
       registers, the interface's rule that every flop is on a chain turns
       false, and a spare flop used later has neither a clock branch nor
       scan.
     - high
     - Spare flops are scan flops on the clock leaf of a region flop, with D
       tied, stitched into that flop's chain just ahead of it. The other
       spare inputs are tied low and the outputs open. AO22 stands in for
       the multiplexer that the library lacks.
     - ``make scan-shift`` on release 1.1's final netlist: 16 chains of 484
       to 492 flops, the 48 spare flops included, shift clean. Sign-off's
       structure, crossings and frozen checks of release 1.1 pass with no
       entry for the spares.
   * - R12
     - A table record with a count of 12 sets the bit, then a 20 ns core
       reset clears it while the tables are kept. Every later tile is
       wrong and ERRORS reads 0. A CLEAR does the same.
     - high
     - A flag per tensor, written with the tables and kept through a core
       reset like them. ERRORS bit 3 is set at every tile start whose
       tensor's flag is set, so it returns after a CLEAR or a reset.
     - ``test=reset_core`` and ``test=reset_both``, phases ``table_flag``
       and ``table_flag_kept``; ``test=ring``, phases ``clear_repeat`` and
       ``clean_record``.
   * - R13
     - A type-1 header with ``wgt_tlast`` high early, then a tile record.
       The engine takes the tile's beats as table beats, so a state A of
       0x90 or more sets the bit, which a rule framed on what the host sends
       says tile beats never do. A testbench written from that rule fails
       against correct RTL.
     - medium
     - The flags follow the words that the engine writes, whatever the host
       meant.
     - ``test=ring``, phase ``short_record``: ``wgt_last`` and
       ``table_count`` set together (ERRORS 0xA).
   * - R14
     - A newer synthesis, router, platform or sign-off helper rebuilds a
       different start, the frozen check compares release 1.1 with it and
       passes, and release 1.1 no longer matches what the top level
       integrated.
     - high
     - The SHA-256 of release 1.0's final DEF and abstract are committed.
       ``make start`` stops before the ECO when the rebuilt start differs,
       and ``make eco-lef`` fails when release 1.1's abstract differs.
     - Both checks, each seen failing once on a changed input
       (runs/release_1_1.rst), and passing in run release-1.1.
   * - R15
     - The plan allowed +50 ps setup and +5 ps hold at FF, while hold inside
       a block reads 4 to 6 ps worse in the top level's flat timing, and
       +4.9 ps at FF was what the flow's ECO stage had been written to fix.
     - medium
     - At least +60 ps setup at SS and +12 ps hold at FF in both modes,
       the ECO stage's own margins.
     - Run release-1.1 and its before-and-after table against release 1.0
       (runs/release_1_1.rst).
   * - R16
     - The release 1.1 ECO router removes the whole wire of every net on a
       changed cell, routes on M2 to M7 and moved 76 untouched neighbours;
       fixed wire types and do-not-touch do not stop it. The decode taps
       nets that run about 85 um from the west ports, and a ``layers``
       list written after the run would name whatever stayed unchanged.
     - high
     - The ``layers`` list (M4 to M7, V3 to V6) was committed before the
       first run. Every existing net is held as special wiring in a
       scratch database, only the new connections are routed, on M2 and
       M3, and spliced into the layout. Tapped nets keep their wire and are
       reached at a piece of it beside the node.
     - Sign-off's frozen check: base layers, pins, pin order, outline and
       the eight layers unchanged, 0 cells added, removed, resized or
       moved, 32 nets rerouted (runs/release_1_2.rst).
   * - R17
     - Only release 1.0's hashes were committed. Hashes taken from today's
       rebuild of release 1.1 would check the rebuild against itself, and a
       change in the 1.1 ECO's routing or fill would pass unseen.
     - high
     - eco/release_1_1.sha256 holds the hashes of a build of a clean
       checkout of 7ee0491 whose placed cells, frozen figures and slacks
       equal run release-1.1's (run start-1-1). ``make metal-start`` stops
       the change on a mismatch.
     - The start check, seen failing once on a changed hash and passing in
       the release run (runs/release_1_2.rst).
   * - R18
     - Every run checks after power-on that PARAM reads the lane count, and
       the ring checker expects the same, so PARAM = 0x28 fails all twelve
       runs on the RTL and the netlist and there is no sign-off.
     - high
     - The identity check and the ring checker read LANES, REVISION and
       bits 31:8 apart, each with its own message, and compare the word
       with the model's registers.hex. Background ring traffic includes
       writes to PARAM, frames at 0x01 for other nodes, answered and
       invalid frames at 0x01, and PARAM is read after each reset.
     - All twelve runs fail on release 1.1's RTL (``REVISION (bits 7:4)
       reads 0, expected 2``) and pass on release 1.2's; sign-off's bench
       and gate-level checks of release 1.2 (runs/release_1_2.rst,
       tests/README.rst).
   * - R19
     - Each DRC draw checks 40 of the 200 windows, and the changed shapes
       lie in a few windows near the node, so seven draws would reach a
       given window with a probability of about 0.79.
     - medium
     - scripts/drc_windows.py lists the windows that hold changed shapes
       from the difference of the two final DEFs and the windows that each
       draw checked, read back from its window layouts. Draws with further
       seeds were run until every such window had been checked.
     - The DRC draws of runs/release_1_2.rst, with each seed and the
       changed windows it drew.
   * - R20
     - A term for address 0x01 ORed in after the read data register's
       reset and frame decode drives ``cfg_out_data`` nonzero while
       ``cfg_out_valid`` is low, in reset, or on a frame at 0x01 that only
       passes the node.
     - high
     - The term is qualified as the node's own read: valid frame, response
       0, hop count 0, read, address 0x01, and the synchronized reset
       released, built from the nets of release 1.1's read of 0x17.
     - The ring checker compares ``cfg_out_valid`` and ``cfg_out_data`` at
       every ``cfg_clk`` edge, reset and idle cycles included. Mutants of
       the term that ignore the hop count, the response bit,
       ``cfg_in_valid`` or the reset each fail all twelve runs
       (tests/README.rst, Register ring checks).
   * - R21
     - The bench already has the twelve runs that sign-off allows, so a new
       test is a phase of a run, and the bench's fail() ends the run. One
       phase that fails on release 1.2's RTL fails the bench, both
       netlists' runs and every mutant draw, and nothing may be open at a
       release.
     - high
     - A new test that fails on release 1.2's RTL has found a design fault.
       It stays in the testbench under a run name of its own, outside the
       sign-off runs, run by make and seen failing, and is listed with its
       cause in the README and the pending list. The RTL fix is the next
       release.
     - Every directed phase passed on release 1.2's RTL with the default
       and seeds 1 to 5 before it joined a sign-off run. A tile record with
       *N* far above the rule's count stops release 1.2's weight stream, so
       that test was release 1.3's kept run ``test=overlong``: ``make
       fault-runs`` failed on it (``case overlong_record hangs: results
       64/160``), and signoff/pending listed it. Release 1.4 fixes the
       fault, and the run is a phase of ``test=pause`` (R26).
   * - R22
     - The GDS stream writes the library's write time into the library and
       every structure, so a hash of the GDS from a clean build of 59c58f8
       never matches a rebuild and make would stop every time.
     - medium
     - The final DEF and the abstract are hashed, as in releases 1.1 and
       1.2, and the GDS is streamed from the held DEF by the unchanged
       script.
     - ``make metal-held``, seen failing on a changed hash; run start-1-2
       gave the hashes (runs/release_1_3.rst).
   * - R23
     - A model with the late derate in its slow-corner tables reads
       ``ring_out[246]`` at 423.6 ps, while the flat early arrival for hold
       is about 383.4 ps, so hold through the model reads about 40 ps
       optimistic, and a top level that derates the model as the
       integration notes say derates it twice.
     - medium
     - The functional models stay underated, and the top level derates them
       like any cell. The integration notes give the rule and what an
       underated use reads (up to 24 ps early at SS).
     - The views check, unchanged for ``func``, which derates model and
       flat timing alike (runs/views_check.rst).
   * - R24
     - The model writer drops the exceptions to the reset synchronizers'
       first flops and keeps one hold arc per reset pin, so a shift model
       reads ``core_rst_n`` hold at -3.2 ps against 69.4 ps flat at FF, and
       a 2 ps bound at every port fails.
     - medium
     - The shift models are compared within 2 ps at every port except the
       two reset pins' hold checks, which must never be optimistic; their
       pessimism is given in the integration notes.
     - The views check in shift mode at SS and FF (runs/views_check.rst,
       section Shift models), seen failing on four bad inputs.
   * - R25
     - 2\ :sup:`17` cycles at 941 ps is 123,339 ns, past the bench's
       watchdog, and in that time only CYCLES passes 131,071.
     - low
     - The counter of each long-count mutant is read from the draw's list
       and driven past 131,072 counts only if a phase outside the workload
       run can do so in the bench's time; otherwise the mutant stays a
       long-counter survivor with the cycles it would need.
     - Both mutants (8/21, 8/98) change TILES, which needs 131,072 tiles, or
       about 33.8 million cycles (31.8 ms), and 2,097,152 tiles for bit 21.
       They stay long-counter survivors (runs/mutant_draws.rst).
   * - R26
     - A record one word longer than the refill rule's count, with the rule
       a multiple of 8, leaves the head on a beat boundary after step 256,
       so the next load skips nothing and every later tile starts on the
       leftover words, with no error set. A drop that flushes the window
       loses the next record's beats, and one that acts a cycle later acts
       on the next tile's count; both still pass the N = 2100 run.
     - high
     - At step 256 the window registers the next load's head slot and cut:
       the record's words not granted, rounded up to its last beat, or the
       whole level while a new parser state drops the beats still to come.
       The next record's beats in the window stay.
     - The model's cases ``drop_plus1`` (*R* = 336, *N* = 337),
       ``drop_plus7``, ``plus9``, ``plus24``, ``plus25``, ``plus40``,
       ``drop_2100``, ``drop_4095``, ``short_minus1`` (request refused at
       step 255), ``short_zero``, ``drop_twice`` and ``drop_table``, each at
       full rate and with the last beat held back (phase ``drop_cases``),
       and ``drop_core_reset``; each failed on release 1.2
       (tests/README.rst, Records of the wrong length; runs/release_1_4.rst,
       Cause).
   * - R27
     - Release 1.1's synthesis had 27 fewer cells than release 1.0's, yet
       its layout added 36; release 1.2's had 149 more, yet it used 18
       spares. Whole syntheses share neither net names nor cone boundaries
       with the layout netlist.
     - medium
     - The change is written on the layout netlist's own nets from the
       patched RTL's synthesis (scripts/eco_load_terms.py and
       scripts/eco_cones.py), compared with that synthesis at every register
       and port, and committed as eco/change_1_4.tsv, which make holds.
     - The change list and its counts (runs/release_1_4.rst, Change);
       sign-off's equiv and rtl checks on the final netlist.
   * - R28
     - Dropping words already in the window changes the head, the level,
       the level compares and the select copies, 78 of the 99 flops of the
       window's region, whose loop had 11 ps over the 60 ps bar; a
       short-record detector fed by the late requests is a new endpoint
       across half the die.
     - high
     - The skip enters only through the load's operands, formed a cycle
       ahead from registers, and the RTL forms every loop register's value
       at a load apart from the grant terms, so the layout keeps its own
       logic behind one select. The short record is found from a registered
       request count and word limit, compared a cycle later.
     - The ECO's timing at placement and after routing, every loop endpoint
       listed (runs/release_1_4.rst, Timing).
   * - R29
     - The rule's 41 refill beats with ``wgt_tlast`` on the last but *N* =
       2100 make the engine drop the next 222 beats, five whole tile records,
       and then read a refill beat as a header.
     - medium
     - The interface states that later tiles are right only when every
       record holds ceil(*N*/8) refill beats, that otherwise ``wgt_last``
       and ``refill_count`` are set, and that a core reset brings the stream
       back.
     - Phase ``tlast_resync`` (test=layer): both placements of
       ``wgt_tlast``, each followed by a core reset and good tiles.
   * - R30
     - Edited in place, release 1.3's testbench phases could change unnoticed
       while the fix is checked against the same bench.
     - medium
     - tb/ stays release 1.3's and is held in the lock. Release 1.4's change
       is eco/bench_1_4.patch, applied to a copy, whose description lists
       every changed expectation and every new phase.
     - Sign-off's lock check in CI (``make ci``).
   * - R31
     - The plan put the grant loop 41 ps to 44 ps short at 833 ps, from
       trial placement at 941 ps on the old outline. Release 1.4's routed
       loop registers, with SLVT already on their fan-in, have +88.1 ps and
       +93.5 ps at 941 ps, so about -20 ps and -15 ps at 833 ps, and the
       loop missed by 72 ps at placement before the window's region.
     - high
     - The timing plan starts from release 1.4's routed figures. The first
       placed run at 833 ps measures every class (grant loop, stall, table
       loop, drain, the four port groups, the crossings) before anything is
       fixed, and a rework of the window's logic comes ahead of floorplan
       and skew.
     - Run grade-trial: slack by class at placement, beside release 1.4's
       layout timed at 833 ps (runs/grade_1g2_trial.rst). Every class of
       the grade met 833 ps at placement, so no lever was needed.
   * - R32
     - A drain patch that misplaces the sticky or rounding bit of the 25-bit
       product, or a subnormal flush, gives wrong partial sums only for rare
       scale and sum pairs, which the locked bench and sign-off's random
       cycles can miss.
     - high
     - Every RTL change of the grade is proved equal to release 1.4's module
       at its outputs, cycle for cycle from reset and with the stall, by
       sequential equivalence, and an undecided proof means no change.
     - No RTL change was made: no placed report at 833 ps showed a path that
       layout could not close (runs/grade_1g2_trial.rst,
       runs/release_1_5.rst). The grade's RTL is release 1.4's, and no
       proof was run.
   * - R33
     - Through release 1.4's models the ``wgt_`` and ``scl_`` inputs have
       +102.5 ps at SS, so with 470 ps of external delay kept at 833 ps they
       are about -5.5 ps, and the capture clock cannot be delayed.
     - medium
     - The four port groups of ``core_clk`` are classes of the first placed
       run. Each stream input's first register, the scale FIFO's included,
       is held by a region under its pins.
     - Run grade-trial (port group rows); the boundary strips and their
       hold repair, the port group slacks at SS and hold at FF in the views
       check (runs/release_1_5.rst).
   * - R34
     - Rewriting ``gemv_engine_func.sdc`` with the period as a parameter
       changes a hashed input of every stage from synthesis on and stops
       release 1.4's rebuild at its first hash check; eco/design.json gives
       0.941 ns to the bench and power runs.
     - high
     - Release 1.4's constraints and design file stay byte-identical. The
       grade's pair and design file are generated from them by
       scripts/grade_constraints.tcl, with only the period and its derived
       values changed.
     - ``make grade-constraints-check`` in CI, seen failing on a changed
       input delay (runs/release_1_5.rst); release 1.4's hashes held by
       ``make signoff`` in run release-1.5.
   * - R35
     - With release 1.4's design file the bench, coverage and mutants would
       run on release 1.4's sources, not the level's. A patch that gives a
       register the next state ``e ? d : q`` where release 1.4 has ``d``
       fails sign-off's RTL check wherever ``e`` is 0 and ``d`` differs from
       ``q``, and patching release 1.4's sources moves its synthesis off its
       held hashes.
     - high
     - The level has its own design file, eco/design_lp.json, generated from
       release 1.4's with the level's sources (build/eco/src_lp) and held to
       that difference. Each patch is proved equal to release 1.4's module
       by sequential equivalence, and the bench, coverage and mutants run
       on the level's RTL in CI.
     - ``make lp-design-check`` in CI, seen failing on a changed bench time
       and on a source left in release 1.4's folder; ``make lp-proofs``;
       ``make lp-ci-bench`` (runs/release_1_6.rst).
   * - R36
     - Release 1.5's flow left one spare flop undecided in sign-off's
       equivalence check and shift models up to 16.4 ps off the layout's
       timing, and a new layout from the same flow meets both again.
     - high
     - The causes were found on the grade's database: the spare hung behind
       a write gate shut in reset (the layout's fault; the level's spare
       flops take the clock ahead of every gate), and the layout tool's
       model writer timing two reconvergent reset inputs of one gate as
       joint (a tool fault, reproduced on seven cells in tools/joint_inputs).
       Slew repair keeps release 1.5's target; the hold repair's delay cells
       come after it and leave the level's worst slew at SS at 245.6 ps,
       which stays open (signoff/pending, ``slew_lp``).
     - runs/release_1_5.rst (Open items, followed up); the level's equiv
       check and views check pass in run release-1.6b (runs/release_1_6.rst).
   * - R37
     - A new tree moves the mean clock arrival that the top level balances
       against; release 1.5's arrived 12 ps later at SS and 5 ps at FF, and
       the inputs' hold at the top level has about 6 ps to spare.
     - high
     - The level's tree is chosen for arrival as well as power, and its
       sign-off configuration holds each clock's mean arrival at SS and FF
       within 5 ps of release 1.4's as goals.
     - Run lp-tree (arrival of each tree tried); the goals in the level's
       sign-off run.
   * - R38
     - The level's limits were release 1.4's, so a layout that saves nothing
       would sign off.
     - high
     - The locked limits carry a goal on ``power_mw`` of at most 45.3 mW.
     - The level's power check and goals check (runs/release_1_6.rst).
   * - R39
     - The plan counted the macros' 1.29 mW of leakage in the standard
       cells, which would have made raising Vt look like a lever.
     - medium
     - The split puts 26.8 mW in the macros with their leakage and 20.6 mW
       in the standard cells, of which 0.04 mW is leakage at TT; Vt is not
       raised, and the standard cells' leakage at SS and 100 C is recorded
       (0.32 mW for release 1.4).
     - runs/power_1_4.rst (Groups, Leakage at SS).
   * - R40
     - A slew step or a new hold floor inside release 1.6's ECO stage
       changes flow/eco.tcl or the level's settings, which are inputs of the
       level's stamps (flow/eco.tcl also of release 1.0's), so the level's
       final DEF leaves eco/release_1_6.sha256 and release 1.4's chain
       reruns.
     - high
     - Each ECO is a stage of its own (flow/release_1_7/grade.mk and
       level.mk, scripts in flow/release_1_7/) that reads its level's held
       final DEF only after its hash check, writes its own folder and is
       held by a hash of its own (eco/release_1_7_1g2.sha256,
       eco/release_1_7_lp.sha256). No file that an earlier stage hashes is
       edited.
     - ``make signoff``, ``make g12-held`` and ``make lp-held`` at their held
       hashes from the clean checkout of run release-1.7
       (runs/release_1_7.rst).
   * - R41
     - The grade's frozen table started from release 1.4's DEF with pins,
       pin order and outline only, so a moved cell would pass, and its files
       named release 1.5's layout, whose equiv check fails. Neither
       configuration held the grade's arrival or the level's 200 ps slew.
     - high
     - Each configuration points at its ECO's result. The grade's frozen
       table starts from release 1.5's final DEF with base layers, pins,
       pin order, outline and the layers M5 to M7 and V4 to V6, fixed from
       the change's route before its sign-off run, and holds each clock's
       mean arrival within 2 ps of release 1.5's as goals. The level's
       frozen table starts from release 1.6's final DEF, and its modes read
       a generated pair with ``set_max_transition 200 [current_design]``
       (ps), held to release 1.4's pair by a check in CI.
     - The grade's frozen check in runs grade-1-7 and release-1.7;
       ``make level-constraints-check`` in CI, seen failing on a changed
       input delay and a changed bound (runs/own_checks.rst).
   * - R42
     - Moved ahead of the write gate, the drain's spare flops launch before
       the flop whose SI the last one drives, and a metal-only change can
       add no delay cell.
     - high
     - Both candidate points were timed by sign-off on routed copies. The
       write gate's input clock left +1.6 ps of hold at FF on the path into
       ``u_drain.u_partial[11].sum_q[13]/SI`` and a leaf of
       ``u_drain.u_gate`` -2.9 ps on the path into the group's first spare,
       so the input clock was taken and the last spare's scan connection
       passes the group's two spare buffers (+52.5 ps at FF).
     - Run grade-candidates and the grade's sign-off (runs/release_1_7.rst,
       Grade).
   * - R43
     - The kit's delay cells switch in about 250 ps at SS whatever their
       size, the ``ring_in`` input buffers are the first cell after the
       port, and no hold round follows a slew mend.
     - high
     - Every end over 200 ps is mended at its driver: the ``cfg_out_data``
       and ``ring_out`` output buffers and the ``ring_in`` input buffers are
       grown or given a repeater, and the delay that hold needs is an
       HB1xp67 beside the sink, driving only the sink's pin. A final hold
       round at FF in both modes follows, with a floor of 20.9 ps, the bar
       plus the largest amount by which the flow's timer read any end above
       sign-off (8.9 ps, run hold-correlation-1-7).
     - The level's sign-off in run release-1.7 with slew at SS and hold at
       FF (runs/release_1_7.rst, Level).
   * - R44
     - The mends' power was not measured against the level's 0.16 mW
       margin to its power goal.
     - high
     - The ends over 200 ps were counted by cause and each mend's cost
       estimated with the workload's activity on a scratch copy before the
       ECO; sign-off's power check judges the result, and an end whose mend
       would break the goal would stay in signoff/pending.
     - The count and cost table (runs/release_1_7.rst, Level) and the
       level's power check in run release-1.7.
   * - R45
     - A tile on a bank that the tile before it releases, with every stream
       at full rate: its start term reads the bank as loaded in the cycle of
       the release, since ``loaded_q`` drops only at the end of that cycle.
       The tile starts at once and reads the bank while the reload writes
       it, with ERRORS at 0, or reads the released data when no reload
       comes. Release 1.4's RTL, the grade and the level all do this.
     - high
     - A flag per bank, set when a releasing tile loads and cleared at its
       release, is taken out of ``bank_loaded``, so the tile waits idle for
       the reload and ``STALL_BANK`` counts the wait (eco/rtl_1_8.patch,
       specification, Release 1.8). ECO on the three delivered layouts.
     - ``bank_reload`` and ``bank_reload_late`` in ``test=layer``, which
       fail on release 1.4's and the level's RTL and pass with the fix;
       sign-off of the three levels in run release-1.8
       (runs/release_1_8.rst).
   * - R46
     - Scan shift with both clocks at 10 ns and ``cfg_clk`` 5 ns after
       ``core_clk``, which nothing forbade: each lockup latch passes its bit
       at its clock's falling edge, the instant at which the next chain
       flop of the other clock samples, so a hop into or out of the
       register node's run can drop or repeat a bit. The constraints called
       the clocks asynchronous and timed no hop.
     - high
     - The shift clocks come from one tester edge with ``cfg_clk`` within
       2 ns of ``core_clk`` (specification, Clocks, resets and modes). The
       shift constraints relate the clocks and add the offset to the
       uncertainty between them, so every hop is timed at SS and FF, and the
       10 ns bound without hold stays only on the functional crossings and
       the reset bypass.
     - Shift setup and hold of the hops in sign-off's slack check of the
       three levels (run release-1.8), and the scan shift simulation at
       +2 ns and -2 ns, seen failing at 5 ns.
