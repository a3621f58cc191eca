Release 1.8 testbench: release 1.4's tb/ with phases for the release of an
activation bank and the weight source's offer in the workload's figures. It
applies with patch -p1 to a folder that holds release 1.4's tb/, after
bench_1_4.patch, and the new phases are in tb/phases_bank.svh.

Changed expectations

  The workload run prints two more figures. stream_credit_bits_per_cycle
  is the credit that the weight source gains in each cycle (32 bits), and
  stream_credit_cap_bits is the cap of that credit (128 bits). Both are
  printed from CREDIT_PER_CYCLE and CREDIT_CAP, the constants that drive
  the source in credit mode, so a change of the source shows in them.

  test=layer ends with the phases bank_reload and bank_reload_late.
  Release 1.4's RTL fails both, with or without the power level's patches,
  because tile B starts in the cycle of tile A's release and reads bank 0
  before the reload is written.

  +test=bank_reload runs the two phases alone, and +only=NAME runs one of
  them. test=layer takes about 7 us longer, well inside the watchdog.

New phases

  bank_reload (test=layer): a table record, loads 0 (bank 0) and 1
  (bank 1) with load 2 (bank 0) right behind them, tile A on bank 0 with
  release and tile B right behind it on bank 0 without release. Every
  stream runs at full rate with psum_tready high. Tile A's header is held
  until loads 0 and 1 are written, so STALL_BANK counts only the wait of
  tile B. Tile B's header and state beat must be taken before the first
  beat of the reload, the reload's 256 beats must be taken in 256 cycles,
  and tile B's results must be those of load 2. STALL_BANK must read 256
  to 264. The reload starts only after the release and takes one beat a
  cycle, and the release, the loader's registers and the start add a few
  cycles.

  bank_reload_late (test=layer): the same records with load 2 held. For
  4000 cycles after tile A's last result no result of tile B may leave.
  Two SNAPSHOTs in that time must show STALL_BANK up by one less than the
  core cycles between them, with CYCLES, ADVANCE, TILES and the other
  stall counters unchanged. Load 2 is then let go, and tile B's results
  must be those of load 2. STALL_BANK must read at least 4254, the hold
  and the reload less the two cycles in which the SNAPSHOTs apply.

  The loads are random and the scales 1.0, so each result is the exact
  integer sum that the bench's own decoder gives, as in the drop phases.

diff -ruN a/tb/gemv_engine_tb.sv b/tb/gemv_engine_tb.sv
--- a/tb/gemv_engine_tb.sv
+++ b/tb/gemv_engine_tb.sv
@@ -218,6 +218,10 @@
   bit hold_mode = 1'b0;
   bit layer_mode = 1'b0;
 
+  // weight source credit in credit mode, in bits
+  localparam int CREDIT_PER_CYCLE = 32;
+  localparam int CREDIT_CAP = 128;
+
   // weight source state
   int wgt_epoch_seen = 0;
   int wgt_index = 0;
@@ -504,7 +508,7 @@
     if (wgt_epoch_seen != case_epoch) begin
       wgt_epoch_seen = case_epoch;
       wgt_index = 0;
-      wgt_credit = 128;
+      wgt_credit = CREDIT_CAP;
       wgt_junk_on_bus = 1'b0;
       wgt_pause_pending = 1'b0;
       tiles_taken = 0;
@@ -552,9 +556,9 @@
         bus_valid = 1'b0;
       end
       if (credit_mode) begin
-        wgt_credit += 32;
-        if (wgt_credit > 128)
-          wgt_credit = 128;
+        wgt_credit += CREDIT_PER_CYCLE;
+        if (wgt_credit > CREDIT_CAP)
+          wgt_credit = CREDIT_CAP;
       end
       if (wgt_pause_pending) begin
         if (result_index >= results_per_tile * wgt_pause_tiles) begin
@@ -1617,6 +1621,8 @@
     $display("FIGURE workload_cycles %0d", values[0]);
     $display("FIGURE bits_per_weight %0.4f", bits_per_weight);
     $display("FIGURE stream_bits_per_cycle %0.3f", stream_bits);
+    $display("FIGURE stream_credit_bits_per_cycle %0d", CREDIT_PER_CYCLE);
+    $display("FIGURE stream_credit_cap_bits %0d", CREDIT_CAP);
     if (values[1] != 32'(256 * tile_total))
       fail($sformatf("ADVANCE %0d, expected 256 per tile, %0d", values[1], 256 * tile_total));
     if (values[2] != 32'(tile_total))
@@ -3174,6 +3180,8 @@
 
   `include "phases_drop.svh"
 
+  `include "phases_bank.svh"
+
   // watchdog, about twice the longest run
   real time_limit = 200000.0;
 
@@ -3233,7 +3241,7 @@
       "reset_cfg": test_reset(1'b0, 1'b1);
       "reset_both": test_reset(1'b1, 1'b1);
       "table_count": ;
-      "overlong", "drop": ;
+      "overlong", "drop", "bank_reload": ;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     run_record_phases();
@@ -3252,6 +3260,7 @@
     config_phases();
     more_phases();
     drop_phases();
+    bank_phases();
 
     repeat (4) @(posedge cfg_clk);
     if (ring_queue.size() != 0)
diff -ruN a/tb/phases_bank.svh b/tb/phases_bank.svh
--- a/tb/phases_bank.svh
+++ b/tb/phases_bank.svh
@@ -0,0 +1,158 @@
+  // a tile right behind the tile that releases its bank, on the same bank
+  localparam int RELOAD_HOLD_CYCLES = 4000;
+  localparam int RELOAD_MARGIN = 8;
+
+  // add_tile sums against act_mem[0:255], so a tile on another load is
+  // built with that load swapped in
+  function automatic void swap_with_first_load(input int load);
+    logic [32:0] word;
+    for (int column = 0; column < 256; column++) begin
+      word = act_mem[column];
+      act_mem[column] = act_mem[256 * load + column];
+      act_mem[256 * load + column] = word;
+    end
+  endfunction
+
+  // Loads 0 and 1 fill both banks and load 2 reloads bank 0. Tile A reads
+  // load 0 and releases bank 0, and tile B names bank 0 again without
+  // release, so its results are those of load 2.
+  function automatic void build_reload_case(input string name);
+    build_start(name);
+    act_total = 768;
+    load_total = 3;
+    for (int column = 0; column < 512; column++)
+      act_mem[256 + column] = {column % 256 == 255, random32(RNG_SEQ)};
+    draft_clean();
+    add_table(64);
+    for (int tile = 0; tile < 2; tile++) begin
+      if (tile == 1)
+        swap_with_first_load(2);
+      void'(add_tile(tile, 0, 0));
+      wgt_mem[tile_first_beat[tile]][6:5] = {tile == 0, 1'b0};
+    end
+    swap_with_first_load(2);
+    parse_case();
+    if (tile_load[0] != 0 || tile_load[1] != 2)
+      fail($sformatf("%s: tiles A and B read loads %0d and %0d, expected 0 and 2", name, tile_load[0], tile_load[1]));
+  endfunction
+
+  // Tile A's header waits until loads 0 and 1 are written, so STALL_BANK
+  // counts tile B's wait alone. At full rate tile B's header and state
+  // beat are then taken before tile A's step 256, and the reload of bank 0
+  // is offered from the end of load 1 unless it is held.
+  longint reload_first_cycle;
+  int beats_at_reload;
+
+  task automatic start_reload_case(input bit reload_held);
+    longint started;
+    wgt_step_limit = tile_first_beat[0];
+    act_beat_limit = reload_held ? 512 : -1;
+    start_case();
+    while (act_index < 512)
+      @(posedge core_clk);
+    repeat (4) @(posedge core_clk);
+    #0.1;
+    wgt_step_limit = -1;
+    reload_first_cycle = -1;
+    started = core_cycle;
+    while (result_index == 0) begin
+      @(posedge core_clk);
+      #0.1;
+      watch_reload();
+      if (core_cycle - started > 20000)
+        fail($sformatf("%s: no result of tile A", case_name));
+    end
+    if (wgt_index < tile_first_beat[1] + 2)
+      fail($sformatf("%s: %0d beats of tile B's record taken at tile A's first result, so tile B does not wait behind tile A",
+                     case_name, wgt_index - tile_first_beat[1]));
+  endtask
+
+  function automatic void watch_reload();
+    if (reload_first_cycle < 0 && act_index > 512) begin
+      reload_first_cycle = core_cycle;
+      beats_at_reload = wgt_index - tile_first_beat[1];
+    end
+  endfunction
+
+  // The reload's first beat can be taken only after the release and its
+  // beats one a cycle, and tile B starts once all 256 are written, so
+  // STALL_BANK is at least 256. The release, the loader's registers and
+  // the start add a few cycles, which RELOAD_MARGIN bounds.
+  task automatic reload_at_once();
+    real started;
+    longint last_beat;
+    int stall;
+    started = $realtime;
+    pulse_reset(1'b1, 1'b0, "");
+    build_reload_case("bank_reload");
+    start_reload_case(1'b0);
+    while (act_index < act_total) begin
+      @(posedge core_clk);
+      #0.1;
+      watch_reload();
+    end
+    last_beat = core_cycle;
+    if (beats_at_reload < 2)
+      fail($sformatf("bank_reload: %0d beats of tile B's record taken when the reload starts, so tile B is not pending at the release",
+                     beats_at_reload));
+    if (last_beat - reload_first_cycle != 255)
+      fail($sformatf("bank_reload: the reload's 256 beats taken in %0d cycles at full rate", last_beat - reload_first_cycle + 1));
+    wait_case_done(20000);
+    check_counters(2, 2, 1'b0, 32'h0, case_name);
+    stall = int'(counter_values[4]);
+    if (stall < 256 || stall > 256 + RELOAD_MARGIN)
+      fail($sformatf("bank_reload: STALL_BANK %0d while tile B waits for the reload of its bank, expected 256 to %0d",
+                     stall, 256 + RELOAD_MARGIN));
+    $display("phase bank_reload: tile B pending at the release of its bank waits for the reload, taken in 256 cycles, STALL_BANK %0d, %0d results of loads 0 and 2 right (%0.0f ns)",
+             stall, psum_total, $realtime - started);
+  endtask
+
+  // Without the reload tile B waits with no result, and STALL_BANK counts
+  // every cycle but the two in which the SNAPSHOTs apply.
+  task automatic reload_late();
+    real started;
+    longint idle_from;
+    logic [31:0] first [8];
+    logic [31:0] second [8];
+    int stall;
+    started = $realtime;
+    pulse_reset(1'b1, 1'b0, "");
+    build_reload_case("bank_reload_late");
+    start_reload_case(1'b1);
+    wait_results(results_per_tile);
+    #0.1;
+    idle_from = core_cycle;
+    repeat (200) @(posedge core_clk);
+    #0.1;
+    stall_interval(4, 1'b0, first, second);
+    while (core_cycle < idle_from + RELOAD_HOLD_CYCLES) begin
+      @(posedge core_clk);
+      #0.1;
+    end
+    if (result_index != results_per_tile || act_index != 512)
+      fail($sformatf("bank_reload_late: %0d results and %0d activation beats %0d cycles after tile A's last result with load 2 held, expected %0d and 512",
+                     result_index, act_index, RELOAD_HOLD_CYCLES, results_per_tile));
+    act_beat_limit = -1;
+    wait_case_done(20000);
+    check_counters(2, 2, 1'b0, 32'h0, case_name);
+    stall = int'(counter_values[4]);
+    if (stall < RELOAD_HOLD_CYCLES + 256 - 2)
+      fail($sformatf("bank_reload_late: STALL_BANK %0d after tile B waited %0d cycles and the reload took 256, expected at least %0d",
+                     stall, RELOAD_HOLD_CYCLES, RELOAD_HOLD_CYCLES + 256 - 2));
+    $display("phase bank_reload_late: tile B gives no result for %0d cycles with load 2 held and STALL_BANK counting (%0d to %0d), then %0d results of loads 0 and 2 right, STALL_BANK %0d (%0.0f ns)",
+             RELOAD_HOLD_CYCLES, first[4], second[4], psum_total, stall, $realtime - started);
+  endtask
+
+  // +test=bank_reload runs both phases, or the one that +only names
+  task automatic bank_phases();
+    string only;
+    if (test_name != "layer" && test_name != "bank_reload")
+      return;
+    if (test_name != "bank_reload" || !$value$plusargs("only=%s", only))
+      only = "";
+    drop_stream_settings();
+    if (only == "" || only == "bank_reload")
+      reload_at_once();
+    if (only == "" || only == "bank_reload_late")
+      reload_late();
+  endtask
