Release 1.4 testbench: release 1.3's tb/ for the record-length fix and the
refill_count error bit. It applies with patch -p1 to a folder that holds
release 1.3's tb/, and the new phases are in tb/phases_drop.svh.

Changed expectations

  PARAM reads 0x48. REVISION (bits 7:4) must read 4 wherever PARAM is read,
  and registers.hex of the short case must hold 0x48.

  ERRORS has bit 4, refill_count. Every run compares the whole ERRORS word,
  so bit 4 must read 0 after every well-formed record: in the counter check
  after each case, the workload, first_access, the table flag phases,
  command_window and the stream window phases.

  short_tile (test=pause): the record with N = 4 sets refill_count. The
  tile after it is now followed by a SNAPSHOT with CLEAR that must read
  ERRORS 0x10, where no ERRORS read followed before.

  overlong_record passes on the fixed RTL and is a phase of test=pause. It
  now starts with a CLEAR and must read ERRORS 0x10 after its five tiles.
  +test=overlong still runs it alone.

  +test=drop runs every new phase alone, outside the sign-off runs, and
  +only=NAME runs one phase or one model case of drop_cases.

  The watchdog stops a run after 200 us, about twice the longest run
  (test=ring, 87 us); it was 100 us.

New phases

  drop_cases: each of the model's twelve record-length cases at full rate
  and again with every bad record's last beat held. Results of the tiles
  the case specifies, ERRORS from errors.hex and the bench's own replay of
  the refill rule, unchecked.hex against that replay, and no hang. At full
  rate every beat of an over-long record offered after its tile's first
  result must be taken at once, and a held beat that the tile cannot need
  waits until the tile's results have left and must be taken at the first
  edge that offers it. Runs: test=hold (drop_plus1, drop_plus7),
  test=layer (drop_plus9, drop_plus24), test=fpspecial (drop_plus25,
  drop_plus40), test=pause (drop_2100, drop_table), test=reset_both
  (drop_4095, drop_twice), test=reset_core (short_minus1) and
  test=reset_cfg (short_zero).

  refill_event (test=ring): SNAPSHOT applied in steps 256, 257 and 258 of
  over-long tiles must read refill_count 0, 0 and 1, and 1 in the next
  SNAPSHOT. CLEAR applied in the same steps of short tiles must leave it 1,
  0 and 0. The step of each command is read from CYCLES and ADVANCE.

  tlast_resync (test=layer): N = 2100 on a record of the rule's beats, and
  N two beats below the rule's with wgt_tlast on the rule's last beat.
  Each must set wgt_last and refill_count, no later result may leave, and
  after a core reset the tiles on the kept tables must be right.

  drop_core_reset (test=reset_core): a core reset while the rest of a
  record with N = 2100 is dropped, then three tiles on the kept tables.

  drop_cfg_reset (test=reset_cfg): a cfg reset while the rest of a record
  with N = 2100 is dropped. The later tiles must be right and ERRORS must
  read 0x10 after the node is back.

  last_words_push (test=hold): two tiles in which only lane 3 decodes, one
  bit every second step, so fewer than 8 words of the first record are left
  from step 19 to its last grant at step 242. The next record's header and
  state beat are taken at once, and its three refill beats are held until
  a SNAPSHOT shows the first tile inside that stretch. A second SNAPSHOT,
  after those beats are taken, must read STALL_WINDOW 0 with ADVANCE and
  CYCLES each up by one less than the core cycles between the two
  captures. After the case ADVANCE must read 510, TILES 2 and every stall
  counter 0. The tile is a new row of window_counts in
  tb/phases_window.svh, which the window phases do not use.

diff -ruN a/tb/gemv_engine_tb.sv b/tb/gemv_engine_tb.sv
--- a/tb/gemv_engine_tb.sv
+++ b/tb/gemv_engine_tb.sv
@@ -12,7 +12,7 @@
   localparam int TAG_DEPTH = 4096;
 
   localparam logic [31:0] ENGINE_ID = 32'h4745_4D56;
-  localparam logic [3:0] REVISION = 4'd2;
+  localparam logic [3:0] REVISION = 4'd4;
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_PARAM = 8'h01;
   localparam logic [7:0] REG_SCRATCH = 8'h02;
@@ -3172,8 +3172,10 @@
 
   `include "phases_faults.svh"
 
+  `include "phases_drop.svh"
+
   // watchdog, about twice the longest run
-  real time_limit = 100000.0;
+  real time_limit = 200000.0;
 
   initial begin : watchdog
     #1;
@@ -3231,7 +3233,7 @@
       "reset_cfg": test_reset(1'b0, 1'b1);
       "reset_both": test_reset(1'b1, 1'b1);
       "table_count": ;
-      "overlong": overlong_record();
+      "overlong", "drop": ;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     run_record_phases();
@@ -3249,6 +3251,7 @@
       run_flag_phase(phase, test_name != "reset_cfg", test_name != "reset_core");
     config_phases();
     more_phases();
+    drop_phases();
 
     repeat (4) @(posedge cfg_clk);
     if (ring_queue.size() != 0)
diff -ruN a/tb/phases_drop.svh b/tb/phases_drop.svh
--- a/tb/phases_drop.svh
+++ b/tb/phases_drop.svh
@@ -0,0 +1,791 @@
+  // records of the wrong length and the refill_count error bit
+  localparam logic [31:0] REFILL_COUNT = 32'h10;
+  localparam logic [31:0] WGT_LAST = 32'h2;
+  localparam int DROP_CASES = 12;
+  localparam int EVENT_POINTS = 3;
+
+  string drop_case_names [DROP_CASES] = '{"drop_plus1", "drop_plus7", "drop_plus9", "drop_plus24", "drop_plus25", "drop_plus40",
+                                          "drop_2100", "drop_4095", "short_minus1", "short_zero", "drop_twice", "drop_table"};
+  string drop_case_runs [DROP_CASES] = '{"hold", "hold", "layer", "layer", "fpspecial", "fpspecial",
+                                         "pause", "reset_both", "reset_core", "reset_cfg", "reset_both", "pause"};
+
+  logic [31:0] unchecked_mem [TILE_DEPTH];
+  string drop_summary;
+  logic [31:0] case_errors_mem [2];
+  int record_words [RECORD_DEPTH];
+  int record_rule [RECORD_DEPTH];
+
+  function automatic int tile_record(input int tile);
+    for (int r = 0; r < record_total; r++)
+      if (record_kind[r] == 2 && record_tiles_before[r] == tile)
+        return r;
+    fail($sformatf("case %s has no record of tile %0d", case_name, tile));
+    return 0;
+  endfunction
+
+  // The refill rule's word count R for a tile record, or -1 when a request
+  // comes after word N-1, whose bits the rule then does not fix.
+  function automatic int rule_words(input int record);
+    logic [127:0] header;
+    logic [31:0] table_word;
+    logic [15:0] entry;
+    logic [7:0] states [8][2];
+    logic [63:0] buffers [8];
+    int held [8];
+    int table_record;
+    int words;
+    int next;
+    int available;
+    int bits;
+    int half;
+    header = wgt_mem[record_first[record]][127:0];
+    words = int'(header[19:8]);
+    table_record = -1;
+    for (int r = 0; r < record; r++)
+      if (record_kind[r] == 1)
+        table_record = r;
+    if (table_record < 0) begin
+      fail($sformatf("case %s: tile record %0d comes before any table record", case_name, record));
+      return 0;
+    end
+    for (int lane = 0; lane < lanes; lane++) begin
+      states[lane][0] = wgt_mem[record_first[record] + 1][16 * lane +: 8];
+      states[lane][1] = wgt_mem[record_first[record] + 1][16 * lane + 8 +: 8];
+      buffers[lane] = '0;
+      held[lane] = 0;
+    end
+    next = 0;
+    for (int step = 0; step <= 256; step++)
+      for (int lane = 0; lane < lanes; lane++) begin
+        available = held[lane];
+        if (step >= 1) begin
+          half = (step - 1) % 2;
+          table_word = wgt_mem[record_first[table_record] + 1 + states[lane][half] / 4][32 * (states[lane][half] % 4) +: 32];
+          entry = header[4] ? table_word[31:16] : table_word[15:0];
+          bits = int'(entry[7:4]);
+          states[lane][half] = entry[15:8] + 8'(buffers[lane] & ((64'd1 << bits) - 64'd1));
+          buffers[lane] = buffers[lane] >> bits;
+          available -= bits;
+        end
+        if (step <= 255 && held[lane] < 24) begin
+          if (next >= words)
+            return -1;
+          buffers[lane] |= 64'(wgt_mem[record_first[record] + 2 + next / 8][16 * (next % 8) +: 16]) << available;
+          available += 16;
+          next++;
+        end
+        held[lane] = available;
+      end
+    return next;
+  endfunction
+
+  // N and R of every tile record of the case, and the tiles whose results
+  // the interface leaves open: each one with N other than R, and the next.
+  // Returns ERRORS as the bench expects it after the case.
+  function automatic logic [31:0] judge_records(output string summary);
+    bit bad [TILE_DEPTH];
+    logic [31:0] errors;
+    int tile;
+    errors = '0;
+    summary = "";
+    for (int r = 0; r < record_total; r++)
+      if (record_kind[r] == 2) begin
+        tile = record_tiles_before[r];
+        record_words[r] = int'(wgt_mem[record_first[r]][19:8]);
+        record_rule[r] = rule_words(r);
+        bad[tile] = record_rule[r] != record_words[r];
+        if (bad[tile]) begin
+          errors = REFILL_COUNT;
+          summary = {summary, $sformatf(", tile %0d N %0d R %0s", tile, record_words[r],
+                                        record_rule[r] < 0 ? "above N" : $sformatf("%0d", record_rule[r]))};
+        end
+        tile_unchecked[tile] = bad[tile] || (tile > 0 && bad[tile - 1]);
+      end
+    return errors;
+  endfunction
+
+  // unchecked.hex and errors.hex of a model case must agree with the rule.
+  // Unwritten entries keep all ones, which neither file can hold.
+  task automatic check_case_files(input logic [31:0] errors);
+    string base;
+    base = {"tests/cases/", case_name, "/"};
+    if (!file_exists({base, "unchecked.hex"}) || !file_exists({base, "errors.hex"}))
+      fail($sformatf("case %s has no unchecked.hex or errors.hex", case_name));
+    foreach (unchecked_mem[t])
+      unchecked_mem[t] = '1;
+    case_errors_mem[0] = '1;
+    case_errors_mem[1] = '1;
+    $readmemh({base, "unchecked.hex"}, unchecked_mem);
+    $readmemh({base, "errors.hex"}, case_errors_mem);
+    for (int t = 0; t < tile_total; t++)
+      if (unchecked_mem[t] !== 32'(tile_unchecked[t]))
+        fail($sformatf("case %s: unchecked.hex gives %0h for tile %0d, the refill rule gives %0d", case_name, unchecked_mem[t], t,
+                       tile_unchecked[t]));
+    if (unchecked_mem[tile_total] !== '1)
+      fail($sformatf("case %s: unchecked.hex has more lines than the %0d tiles", case_name, tile_total));
+    if (case_errors_mem[0] !== errors || case_errors_mem[1] !== '1)
+      fail($sformatf("case %s: errors.hex gives %0h, the refill rule gives %0h", case_name, case_errors_mem[0], errors));
+  endtask
+
+  task automatic wait_weights_taken(input int beats, input int limit, input string what);
+    int waited;
+    waited = 0;
+    while (wgt_index < beats) begin
+      @(posedge core_clk);
+      #0.1;
+      waited++;
+      if (waited > limit)
+        fail($sformatf("%s: weight stream stopped at beat %0d of %0d, wgt_tvalid %0d wgt_tready %0d", what, wgt_index, beats,
+                       wgt_tvalid, wgt_tready));
+    end
+  endtask
+
+  // The tile's first result leaves after its step 256, so from then on, at
+  // full rate, every beat of the over-long record must be taken when it is
+  // offered.
+  task automatic watch_drop(input int record, output int refused, output int beats, output int cycles);
+    longint started;
+    wait_results(results_per_tile * record_tiles_before[record] + 1);
+    #0.1;
+    refused = 0;
+    beats = record_last[record] + 1 - wgt_index;
+    started = core_cycle;
+    while (wgt_index <= record_last[record]) begin
+      if (wgt_tvalid && !wgt_tready)
+        refused++;
+      @(posedge core_clk);
+      #0.1;
+      if (core_cycle - started > 8 * beats + 100)
+        fail($sformatf("case %s: drop of record %0d stopped at beat %0d", case_name, record, wgt_index));
+    end
+    cycles = int'(core_cycle - started);
+  endtask
+
+  // Beats of an over-long record that its tile can need: the lanes take a
+  // step only with min(LANES, words not yet granted) words beyond the
+  // grants, so up to LANES words after word R-1 must have arrived.
+  function automatic int needed_beats(input int record);
+    int extra;
+    extra = record_words[record] - record_rule[record];
+    return (record_rule[record] + (extra < lanes ? extra : lanes) + 7) / 8;
+  endfunction
+
+  function automatic bit beat_after_end(input int record);
+    return record_rule[record] >= 0 && record_rule[record] < record_words[record]
+           && record_last[record] - record_first[record] - 1 > needed_beats(record);
+  endfunction
+
+  // With the last beat held: where the tile cannot need that beat, it waits
+  // until the tile's results have left, so it comes after step 256 and must
+  // then be taken at once. Otherwise it waits 200 cycles, in which the
+  // lanes may stop for it.
+  task automatic hold_last_beat(input int record, output int waited);
+    int tile;
+    int beat;
+    tile = record_tiles_before[record];
+    beat = record_last[record];
+    wgt_step_limit = beat;
+    if (beat_after_end(record)) begin
+      wait_results(results_per_tile * (tile + 1));
+      wait_weights_taken(beat, 2000, $sformatf("case %s, drop of record %0d up to its held beat", case_name, record));
+    end else begin
+      wait_weights_taken(beat, 20000, $sformatf("case %s, record %0d up to its held beat", case_name, record));
+      repeat (200) @(posedge core_clk);
+    end
+    #0.1;
+    wgt_step_limit = -1;
+    waited = 0;
+    while (wgt_index <= beat) begin
+      @(posedge core_clk);
+      #0.1;
+      waited++;
+      if (waited > 2000)
+        fail($sformatf("case %s: held beat %0d of record %0d never taken", case_name, beat, record));
+    end
+  endtask
+
+  // Each model case at full rate, then with every bad record's last beat
+  // held. A core reset before each pass sends the first load to bank 0, as
+  // the case files expect.
+  task automatic drop_cases();
+    logic [31:0] errors;
+    string summary;
+    string rate;
+    string held;
+    int refused;
+    int beats;
+    int cycles;
+    int waited;
+    real started;
+    for (int c = 0; c < DROP_CASES; c++) begin
+      if (!drop_runs(drop_case_names[c], drop_case_runs[c]) && !drop_runs("drop_cases", drop_case_runs[c]))
+        continue;
+      started = $realtime;
+      rate = "";
+      held = "";
+      for (int pass = 0; pass < 2; pass++) begin
+        pulse_reset(1'b1, 1'b0, "");
+        load_case(drop_case_names[c]);
+        errors = judge_records(summary);
+        check_case_files(errors);
+        start_case();
+        for (int r = 0; r < record_total; r++)
+          if (record_kind[r] == 2 && record_rule[r] != record_words[r]) begin
+            if (pass == 0 && record_rule[r] >= 0) begin
+              watch_drop(r, refused, beats, cycles);
+              if (refused != 0)
+                fail($sformatf("case %s: %0d beats of the over-long record %0d refused at full rate after the tile's first result",
+                               case_name, refused, r));
+              if (beats > 0)
+                rate = {rate, $sformatf(", its last %0d beats taken in %0d cycles after the tile's first result", beats, cycles)};
+            end
+            if (pass == 1) begin
+              hold_last_beat(r, waited);
+              held = {held, beat_after_end(r) ? $sformatf(", record %0d held past step 256 and taken %0d cycles after it is let go", r, waited)
+                                              : $sformatf(", record %0d held 200 cycles", r)};
+              if (beat_after_end(r) && waited > 2)
+                fail($sformatf("case %s: the held last beat of the over-long record %0d taken at the edge %0d after it is let go, not at the first that offers it",
+                               case_name, r, waited));
+            end
+          end
+        wait_case_done(20000);
+        check_counters(tile_total, tile_total, 1'b0, errors, pass == 0 ? case_name : {case_name, " held"});
+      end
+      $display("phase drop_cases: %s%s at full rate%s and with the last beat held%s, ERRORS %0x, %0d tiles of %0d right (%0.0f ns)",
+               case_name, summary, rate, held, errors, tile_total - count_unchecked(), tile_total, $realtime - started);
+    end
+  endtask
+
+  function automatic int count_unchecked();
+    int total;
+    total = 0;
+    for (int t = 0; t < tile_total; t++)
+      if (tile_unchecked[t])
+        total++;
+    return total;
+  endfunction
+
+  // Gives the last tile built N words: a longer record gets random words in
+  // its padding and in added beats, a shorter one loses beats from its end.
+  function automatic void resize_last_tile(input int words);
+    int first;
+    int beats;
+    first = tile_first_beat[tile_total - 1];
+    beats = (words + 7) / 8;
+    tile_beat_total -= wgt_total - first;
+    wgt_mem[first][19:8] = 12'(words);
+    wgt_mem[wgt_total - 1][128] = 1'b0;
+    if (wgt_total > first + 2 + beats)
+      wgt_total = first + 2 + beats;
+    while (wgt_total < first + 2 + beats)
+      append_beat({random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ)}, 1'b0);
+    wgt_mem[wgt_total - 1][128] = 1'b1;
+    tile_beat_total += wgt_total - first;
+  endfunction
+
+  function automatic int tile_words(input int tile);
+    return int'(wgt_mem[tile_first_beat[tile]][19:8]);
+  endfunction
+
+  function automatic void drop_stream_settings();
+    wgt_gap_pct = 0;
+    act_gap_pct = 0;
+    scl_gap_pct = 0;
+    psum_ready_pct = 100;
+    pace_random = 1'b0;
+    credit_mode = 1'b0;
+    pause_mode = 1'b0;
+    hold_mode = 1'b0;
+    layer_mode = 1'b0;
+    wgt_step_limit = -1;
+    act_beat_limit = -1;
+    scl_beat_limit = -1;
+  endfunction
+
+  // directed phases, each a list of parts: one case built from a tile plan,
+  // run by the part's own task
+  localparam int DIRECTED_PHASES = 4;
+  localparam int PART_TILES = 0;
+  localparam int PART_EVENT = 1;
+  localparam int PART_TLAST_EARLY = 2;
+  localparam int PART_TLAST_LATE = 3;
+  localparam int PART_CORE_RESET = 4;
+  localparam int PART_CFG_RESET = 5;
+  localparam int PART_END = 6;
+
+  int plan_tensor [$];
+  int plan_words [$];
+  int plan_extra [$];
+  string directed_note = "";
+
+  function automatic string directed_name(input int phase);
+    case (phase)
+      0: return "refill_event";
+      1: return "tlast_resync";
+      2: return "drop_core_reset";
+      default: return "drop_cfg_reset";
+    endcase
+  endfunction
+
+  function automatic string directed_run(input int phase);
+    case (phase)
+      0: return "ring";
+      1: return "layer";
+      2: return "reset_core";
+      default: return "reset_cfg";
+    endcase
+  endfunction
+
+  function automatic int part_kind(input int phase, input int part);
+    case (phase)
+      0: return part == 0 ? PART_EVENT : PART_END;
+      1: return part == 0 ? PART_TLAST_EARLY : part == 1 ? PART_TLAST_LATE : part == 2 ? PART_TILES : PART_END;
+      2: return part == 0 ? PART_CORE_RESET : part == 1 ? PART_TILES : PART_END;
+      default: return part == 0 ? PART_CFG_RESET : PART_END;
+    endcase
+  endfunction
+
+  // the bad tile of a part, or -1
+  function automatic int part_bad_tile(input int kind);
+    case (kind)
+      PART_TLAST_EARLY: return 1;
+      PART_TLAST_LATE: return 2;
+      PART_CORE_RESET: return 0;
+      PART_CFG_RESET: return 1;
+      default: return -1;
+    endcase
+  endfunction
+
+  // N of each tile: -1 keeps the rule's count plus the extra words
+  function automatic void plan_tile(input int words, input int extra);
+    plan_tensor.push_back(plan_tensor.size() % 2);
+    plan_words.push_back(words);
+    plan_extra.push_back(extra);
+  endfunction
+
+  function automatic void plan_part(input int kind);
+    case (kind)
+      PART_EVENT: begin
+        for (int t = 0; t <= EVENT_POINTS; t++)
+          plan_tile(-1, 9);
+        for (int t = 0; t <= EVENT_POINTS; t++)
+          plan_tile(-1, -1);
+        plan_tile(-1, 0);
+        plan_tile(-1, 0);
+      end
+      PART_TLAST_EARLY, PART_TLAST_LATE:
+        for (int t = 0; t < (kind == PART_TLAST_LATE ? 5 : 4); t++)
+          plan_tile(-1, 0);
+      PART_CORE_RESET: begin
+        plan_tile(2100, 0);
+        plan_tile(-1, 0);
+        plan_tile(-1, 0);
+      end
+      PART_CFG_RESET:
+        for (int t = 0; t < 5; t++)
+          plan_tile(t == 1 ? 2100 : -1, 0);
+      default:
+        for (int t = 0; t < 3; t++)
+          plan_tile(-1, 0);
+    endcase
+  endfunction
+
+  // Parts without a table record decode with the tables kept through the
+  // core reset before them.
+  function automatic bit part_table(input int kind);
+    return kind != PART_TILES && kind != PART_TLAST_LATE;
+  endfunction
+
+  function automatic string part_name(input int kind);
+    case (kind)
+      PART_EVENT: return "refill_event";
+      PART_TLAST_EARLY: return "tlast_early";
+      PART_TLAST_LATE: return "tlast_late";
+      PART_CORE_RESET: return "drop_core_reset";
+      PART_CFG_RESET: return "drop_cfg_reset";
+      default: return "kept_tables";
+    endcase
+  endfunction
+
+  function automatic void build_part(input int kind);
+    int words;
+    build_start(part_name(kind));
+    if (part_table(kind)) begin
+      draft_clean();
+      add_table(64);
+    end
+    while (plan_tensor.size() > 0) begin
+      void'(add_tile(plan_tensor.pop_front(), 0, 0));
+      words = plan_words.pop_front();
+      if (words < 0)
+        words = tile_words(tile_total - 1) + plan_extra[0];
+      void'(plan_extra.pop_front());
+      if (words != tile_words(tile_total - 1))
+        resize_last_tile(words);
+    end
+    build_finish();
+    if (part_table(kind))
+      void'(judge_records(drop_summary));
+  endfunction
+
+  // wgt_tlast off the beat that N gives: N = 2100 on a record of the rule's
+  // beats, or N two beats short of them with the first leftover beat a tile
+  // header for the bank that is not loaded. The bench's own parse stays that
+  // of the beats as sent.
+  function automatic void shape_part(input int kind);
+    int bad;
+    int beats;
+    bad = part_bad_tile(kind);
+    beats = (tile_words(bad) + 7) / 8;
+    if (kind == PART_TLAST_EARLY)
+      wgt_mem[tile_first_beat[bad]][19:8] = 12'd2100;
+    if (kind == PART_TLAST_LATE) begin
+      wgt_mem[tile_first_beat[bad]][19:8] = 12'(8 * (beats - 2));
+      wgt_mem[tile_first_beat[bad] + beats][19:0] = {12'd4095, 2'b00, ~build_bank[0], 1'b0, 4'd2};
+    end
+    for (int t = bad; t < tile_total; t++)
+      tile_unchecked[t] = 1'b1;
+  endfunction
+
+  // The stream is held in the middle of the N = 2100 record until the bad
+  // tile's results have left and refill_count reads 1. The core reset that
+  // starts the next part falls 30 beats after the stream is let go.
+  task automatic core_reset_drop_run();
+    int record;
+    int middle;
+    record = tile_record(part_bad_tile(PART_CORE_RESET));
+    middle = (record_first[record] + record_last[record]) / 2;
+    wgt_step_limit = middle;
+    wait_results(results_per_tile);
+    wait_weights_taken(middle, 2000, "drop_core_reset, the record up to its middle");
+    run_command(SNAPSHOT);
+    expect_register(REG_ERRORS, REFILL_COUNT, "drop_core_reset: ERRORS with the drop half done");
+    wgt_step_limit = -1;
+    wait_weights_taken(middle + 30, 200, "drop_core_reset, drop after the hold");
+    if (wgt_index + 60 > record_last[record])
+      fail($sformatf("drop_core_reset: refill beat %0d of the record taken before the reset", wgt_index - record_first[record] - 2));
+    directed_note = $sformatf("core reset after refill beat %0d of 263 of a record with N 2100 (R %0d) while it is dropped",
+                              wgt_index - record_first[record] - 2, record_rule[record]);
+  endtask
+
+  // From the first result of the bad tile on, its step 256 has passed and
+  // the engine drops the rest of the record while the cfg reset falls.
+  task automatic cfg_reset_drop_run();
+    int bad;
+    int record;
+    int fall_beat;
+    bad = part_bad_tile(PART_CFG_RESET);
+    record = tile_record(bad);
+    wait_results(results_per_tile * bad + 1);
+    #0.1;
+    fall_beat = wgt_index - record_first[record] - 2;
+    if (wgt_index + 100 > record_last[record])
+      fail($sformatf("drop_cfg_reset: refill beat %0d of the record taken before the reset", fall_beat));
+    pulse_reset(1'b0, 1'b1, "");
+    directed_note = $sformatf("cfg reset after refill beat %0d of 263 of a record with N 2100 (R %0d) while it is dropped",
+                              fall_beat, record_rule[record]);
+  endtask
+
+  // The engine follows N: after the bad tile no result may leave, and ERRORS
+  // must read wgt_last and refill_count before the next part's core reset.
+  task automatic tlast_run(input int kind);
+    int bad;
+    int beats;
+    logic [31:0] values [8];
+    bad = part_bad_tile(kind);
+    beats = record_last[tile_record(bad)] - tile_first_beat[bad] - 1;
+    wait_results(results_per_tile * (bad + 1));
+    wait_weights_taken(kind == PART_TLAST_EARLY ? wgt_total : tile_first_beat[bad] + 2 + beats, 2000, $sformatf("tlast_resync, %s", case_name));
+    repeat (400) @(posedge core_clk);
+    #0.1;
+    if (result_index != results_per_tile * (bad + 1))
+      fail($sformatf("tlast_resync, %s: %0d results after the tile with N %0d, expected none while the engine follows N",
+                     case_name, result_index - results_per_tile * (bad + 1), tile_words(bad)));
+    run_command(SNAPSHOT);
+    read_snapshot(values);
+    if (values[7] != (WGT_LAST | REFILL_COUNT) || values[2] != 32'(bad + 1))
+      fail($sformatf("tlast_resync, %s: ERRORS %0x TILES %0d before the reset, expected %0x and %0d", case_name, values[7],
+                     values[2], WGT_LAST | REFILL_COUNT, bad + 1));
+    if (directed_note != "")
+      directed_note = {directed_note, ", "};
+    directed_note = {directed_note, $sformatf("N %0d with wgt_tlast on refill beat %0d, %0d of %0d beats taken, ERRORS %0x", tile_words(bad),
+                                              beats, wgt_index, wgt_total, values[7])};
+  endtask
+
+  // SNAPSHOT and CLEAR applied in steps 256, 257 and 258 of a bad tile,
+  // each aimed from a first point in mid-tile, as command_window does for
+  // the tile start. A SNAPSHOT (over-long tiles) gives the step it was
+  // applied in through CYCLES, which counts from step 0. A CLEAR (short
+  // tiles) gives it through the busy cycles left after it, against those
+  // of its first point. refill_count must read 0, 0 and 1 after the
+  // SNAPSHOTs and 1, 0 and 0 after the CLEARs, which puts its event in the
+  // cycle after step 256.
+  function automatic string command_name(input int command);
+    if (command == SNAPSHOT)
+      return "SNAPSHOT";
+    return "CLEAR";
+  endfunction
+
+  task automatic refill_event_run();
+    real capture;
+    longint capture_cycle;
+    longint offer_cycle;
+    int command;
+    int tile;
+    int offset;
+    int aim;
+    int applied;
+    int calibrated [2];
+    int busy;
+    logic [31:0] values [8];
+    logic [31:0] second [8];
+    logic [31:0] expected;
+    string outcomes [2];
+    wait_weights(tile_first_beat[0]);
+    while (act_index < 256)
+      @(posedge core_clk);
+    tile = 0;
+    outcomes = '{"", ""};
+    for (int sweep = 0; sweep < 2; sweep++)
+      for (int point = -1; point < EVENT_POINTS; point++) begin
+        command = sweep == 0 ? SNAPSHOT : CLEAR;
+        aim = 256 + point;
+        offset = point < 0 ? -100 : calibrated[sweep] - aim;
+        if (command == SNAPSHOT)
+          run_command(CLEAR);
+        @(posedge cfg_clk);
+        #0.1;
+        capture = cfg_edge_time + 2.0 * CFG_PERIOD;
+        forever begin
+          capture_cycle = longint'($floor((capture - core_start) / period_ns)) + 2;
+          if (capture_cycle + offset > core_cycle + 3 && capture_phase_fits(capture))
+            break;
+          capture += CFG_PERIOD;
+        end
+        offer_cycle = capture_cycle + offset;
+        fork
+          begin
+            #(capture - 2.0 * CFG_PERIOD + 0.1 - $realtime);
+            send_command(command);
+          end
+          begin
+            while (core_cycle < offer_cycle - 1)
+              @(posedge core_clk);
+            #0.1;
+            wgt_step_limit = tile_first_beat[tile + 1];
+          end
+        join
+        finish_command(command);
+        if (ring_capture_time[write_tag] < capture - 0.001 || ring_capture_time[write_tag] > capture + 0.001)
+          fail("refill_event: command frame not captured at the planned edge");
+        wait_results(results_per_tile * (tile + 1));
+        #0.1;
+
+        // the step of the command, checked two ways where both apply
+        if (command == SNAPSHOT) begin
+          read_snapshot(values);
+          run_command(SNAPSHOT);
+          read_snapshot(second);
+          applied = int'(values[0]);
+          if (values[1] != 32'(applied <= 256 ? applied - 1 : 256) || second[1] != 32'(applied <= 256 ? 255 : 256))
+            fail($sformatf("refill_event: SNAPSHOT with CYCLES %0d reads ADVANCE %0d, then %0d", values[0], values[1], second[1]));
+          expected = applied >= 258 ? REFILL_COUNT : 32'h0;
+          if (second[7] != REFILL_COUNT)
+            fail($sformatf("refill_event: SNAPSHOT after the one applied in step %0d reads ERRORS %0x", applied, second[7]));
+        end else begin
+          run_command(SNAPSHOT);
+          read_snapshot(values);
+          second = values;
+          if (point < 0) begin
+            applied = 256 - int'(values[1]);
+            busy = int'(values[0]) + applied + 1;
+          end else begin
+            applied = busy - 1 - int'(values[0]);
+          end
+          if (values[1] != 32'(applied <= 256 ? 256 - applied : 0))
+            fail($sformatf("refill_event: CLEAR %0d busy cycles before the end reads ADVANCE %0d after the tile", values[0], values[1]));
+          expected = applied <= 256 ? REFILL_COUNT : 32'h0;
+        end
+        if (second[3] != 0 || second[4] != 0 || second[5] != 0 || second[6] != 0)
+          fail($sformatf("refill_event: stalls window %0d bank %0d scale %0d output %0d, so the step cannot be told from the counts",
+                         second[3], second[4], second[5], second[6]));
+        if (point < 0) begin
+          if (applied < 2 || applied > 250)
+            fail($sformatf("refill_event: first %s applied in step %0d, not in mid-tile", command_name(command), applied));
+          calibrated[sweep] = applied + offset;
+        end else begin
+          if (applied != aim)
+            fail($sformatf("refill_event: %s applied in step %0d, aimed at %0d", command_name(command), applied, aim));
+          if (values[7] != expected)
+            fail($sformatf("refill_event: %s applied in step %0d of a tile with N %0d: ERRORS %0x, expected %0x",
+                           command_name(command), applied, tile_words(tile), values[7], expected));
+          outcomes[sweep] = {outcomes[sweep], $sformatf(" %0x", values[7])};
+        end
+        tile++;
+      end
+    wgt_step_limit = -1;
+    directed_note = $sformatf("SNAPSHOT in steps 256 to 258 of over-long tiles reads ERRORS%s, CLEAR there leaves%s after short tiles",
+                              outcomes[0], outcomes[1]);
+  endtask
+
+  function automatic string directed_summary(input int phase);
+    case (phase)
+      0: return "so refill_count is set in the cycle after step 256";
+      1: return "the engine follows N, and after each core reset the tiles on the kept tables are right";
+      2: return "3 tiles on the kept tables right after it";
+      default: return "the later tiles right and ERRORS 10 once the node is back";
+    endcase
+  endfunction
+
+  // Every part starts from a core reset, which also ends the part before.
+  task automatic run_directed(input int phase);
+    real started;
+    int kind;
+    started = $realtime;
+    directed_note = "";
+    for (int part = 0; part_kind(phase, part) != PART_END; part++) begin
+      kind = part_kind(phase, part);
+      pulse_reset(1'b1, 1'b0, "");
+      plan_part(kind);
+      build_part(kind);
+      if (kind == PART_TLAST_EARLY || kind == PART_TLAST_LATE)
+        shape_part(kind);
+      if (kind == PART_EVENT)
+        wgt_step_limit = tile_first_beat[0];
+      start_case();
+      case (kind)
+        PART_EVENT: refill_event_run();
+        PART_CORE_RESET: core_reset_drop_run();
+        PART_CFG_RESET: cfg_reset_drop_run();
+        PART_TLAST_EARLY, PART_TLAST_LATE: tlast_run(kind);
+        default: ;
+      endcase
+      if (kind == PART_TILES || kind == PART_CFG_RESET || kind == PART_EVENT)
+        wait_case_done(20000);
+      if (kind == PART_TILES || kind == PART_CFG_RESET)
+        check_counters(tile_total, tile_total, 1'b0, kind == PART_CFG_RESET ? REFILL_COUNT : 32'h0, case_name);
+    end
+    $display("phase %s: %s, %s (%0.0f ns)", directed_name(phase), directed_note, directed_summary(phase), $realtime - started);
+  endtask
+
+  // Two tiles in which only lane 3 decodes, one bit every second step, so
+  // the record's last seven words are granted over two hundred steps. The
+  // next record's header and state beat are taken early and its refill
+  // beats are held until a SNAPSHOT shows the first tile past the point
+  // where fewer than eight of its words are left. They then enter the
+  // window while every word that the lanes still need is there, so no step
+  // may wait.
+  localparam int LAST_WORDS_TILE = 7;
+
+  function automatic int words_left_at(input int record, input int step);
+    int left;
+    left = window_words(record);
+    for (int s = 0; s < step && s <= 256; s++)
+      left -= step_grants[s];
+    return left;
+  endfunction
+
+  task automatic last_words_push();
+    logic [31:0] first [8];
+    logic [31:0] second [8];
+    logic [31:0] values [8];
+    longint first_write;
+    longint span;
+    int record;
+    int held_from;
+    int first_step;
+    int second_step;
+    int last_grant;
+    int few_left;
+    pulse_reset(1'b1, 1'b0, "");
+    drop_stream_settings();
+    build_start("last_words_push");
+    window_table(1'b0);
+    add_table(64);
+    window_tile(LAST_WORDS_TILE, 0, 1'b0);
+    window_tile(LAST_WORDS_TILE, 1, 1'b0);
+    build_finish();
+    record = tile_record(0);
+    replay_refill_rule(record);
+    last_grant = 255;
+    while (last_grant > 0 && step_grants[last_grant] == 0)
+      last_grant--;
+    few_left = 0;
+    while (few_left <= 256 && words_left_at(record, few_left) >= 8)
+      few_left++;
+    held_from = tile_first_beat[1] + 2;
+    if (few_left > 24 || last_grant < 240 || wgt_total - held_from != 3)
+      fail($sformatf("last_words_push: fewer than 8 of N %0d words left from step %0d, last grant at step %0d, %0d refill beats in the next record",
+                     window_words(record), few_left, last_grant, wgt_total - held_from));
+
+    // first tile running, the next record's refill beats held
+    wgt_step_limit = held_from;
+    start_case();
+    wait_weights(held_from);
+    while (act_index < 256)
+      @(posedge core_clk);
+    repeat (10) @(posedge core_clk);
+    #0.1;
+    aligned_snapshot();
+    first_write = command_write_cycle;
+    wgt_step_limit = -1;
+    read_snapshot(first);
+    first_step = int'(first[0]);
+    if (first[2] != 0 || first[1] + 1 != first[0] || first[3] != 0 || words_left_at(record, first_step) >= 8)
+      fail($sformatf("last_words_push: first SNAPSHOT reads CYCLES %0d ADVANCE %0d TILES %0d STALL_WINDOW %0d, %0d words left, expected a step with fewer than 8",
+                     first[0], first[1], first[2], first[3], words_left_at(record, first_step)));
+
+    // the held beats have entered the window
+    wait_weights(held_from + 3);
+    repeat (4) @(posedge core_clk);
+    #0.1;
+    aligned_snapshot();
+    span = command_write_cycle - first_write;
+    read_snapshot(second);
+    second_step = int'(second[0]) + 1;
+    $display("last_words_push: SNAPSHOTs in steps %0d and %0d of N %0d (words left %0d and %0d), %0d core cycles apart: CYCLES %0d to %0d ADVANCE %0d to %0d stalls window %0d bank %0d scale %0d output %0d",
+             first_step, second_step, window_words(record), words_left_at(record, first_step), words_left_at(record, second_step),
+             span, first[0], second[0], first[1], second[1], second[3], second[4], second[5], second[6]);
+    if (second[2] != 0 || second_step >= last_grant)
+      fail($sformatf("last_words_push: second SNAPSHOT in step %0d with TILES %0d, after the last grant at step %0d",
+                     second_step, second[2], last_grant));
+    if (second[3] != 0 || longint'(second[1] - first[1]) + 1 != span || longint'(second[0] - first[0]) + 1 != span)
+      fail($sformatf("last_words_push: STALL_WINDOW %0d, ADVANCE up by %0d and CYCLES by %0d in %0d core cycles while the next record's beats enter with %0d of %0d words left",
+                     second[3], second[1] - first[1], second[0] - first[0], span, words_left_at(record, first_step), window_words(record)));
+    if (second[4] != 0 || second[5] != 0 || second[6] != 0)
+      fail($sformatf("last_words_push: stalls bank %0d scale %0d output %0d at full rate", second[4], second[5], second[6]));
+
+    // both tiles right, each SNAPSHOT in traffic losing one step
+    wait_case_done(20000);
+    run_command(SNAPSHOT);
+    read_snapshot(values);
+    if (values[1] != 510 || values[2] != 2 || values[3] != 0 || values[4] != 0 || values[5] != 0 || values[6] != 0 || values[7] != 0)
+      fail($sformatf("last_words_push: after the case ADVANCE %0d TILES %0d stalls window %0d bank %0d scale %0d output %0d ERRORS %0x",
+                     values[1], values[2], values[3], values[4], values[5], values[6], values[7]));
+    $display("phase last_words_push: fewer than 8 of N %0d words left from step %0d to the last grant at step %0d, the next record's 3 refill beats let go at step %0d, STALL_WINDOW 0 and ADVANCE and CYCLES up by %0d in %0d cycles to step %0d, %0d results right",
+             window_words(record), few_left, last_grant, first_step, second[1] - first[1], span, second_step, psum_total);
+  endtask
+
+  // +test=drop runs every phase here, or the one that +only names (a phase,
+  // or a case of drop_cases)
+  string drop_only = "";
+
+  function automatic bit drop_runs(input string phase, input string run);
+    if (test_name == "drop")
+      return drop_only == "" || drop_only == phase;
+    return test_name == run;
+  endfunction
+
+  task automatic drop_phases();
+    if (!$value$plusargs("only=%s", drop_only))
+      drop_only = "";
+    drop_stream_settings();
+    if (drop_runs("overlong_record", "pause") || test_name == "overlong")
+      overlong_record();
+    drop_cases();
+    for (int phase = 0; phase < DIRECTED_PHASES; phase++)
+      if (drop_runs(directed_name(phase), directed_run(phase)))
+        run_directed(phase);
+    if (drop_runs("last_words_push", "hold"))
+      last_words_push();
+  endtask
diff -ruN a/tb/phases_faults.svh b/tb/phases_faults.svh
--- a/tb/phases_faults.svh
+++ b/tb/phases_faults.svh
@@ -1,9 +1,7 @@
-  // Runs kept apart from sign-off's twelve because they fail on the released
-  // RTL. Each stands for a design fault whose fix is the next release.
-
   // A tile record whose N is far above the refill rule's count is outside
   // the format: its results and those of the next tile are not specified,
   // but the tiles after those are, so the engine must drop the extra words.
+  // Release 1.2 stops the weight stream here.
   task automatic overlong_record();
     int first;
     int words;
@@ -29,7 +27,10 @@
       end
     end
     build_finish();
+    run_command(CLEAR);
     start_case();
     wait_case_done(20000);
-    $display("phase overlong_record: tile 1 sent with N 2100 (%0d by the rule), tiles 0, 3 and 4 correct", words);
+    run_command(SNAPSHOT);
+    expect_register(REG_ERRORS, 32'h10, "overlong_record: ERRORS after the case");
+    $display("phase overlong_record: tile 1 sent with N 2100 (%0d by the rule), tiles 0, 3 and 4 correct, ERRORS 10", words);
   endtask
diff -ruN a/tb/phases_records.svh b/tb/phases_records.svh
--- a/tb/phases_records.svh
+++ b/tb/phases_records.svh
@@ -77,7 +77,8 @@
         plan_step(STEP_TABLE, 64, 0, 0);
         plan_step(STEP_TILE, 0, 0, 0);
         plan_step(STEP_SHORT_TILE, 1, 4, 0);
-        for (int t = 0; t < 4; t++)
+        plan_step(STEP_TILE, 0, SNAPSHOT | CLEAR, 32'h10);
+        for (int t = 1; t < 4; t++)
           plan_step(STEP_TILE, t % 2, 0, 0);
       end
     endcase
@@ -184,7 +185,7 @@
         $display("phase header_tlast: wgt_tlast on a table header and on a tile header each set wgt_last, and both records are followed (%0.0f ns)",
                  $realtime - started);
       default:
-        $display("phase short_tile: a tile record with N = 4, then %0d tiles whose last %0d are correct (%0.0f ns)",
+        $display("phase short_tile: a tile record with N = 4 sets refill_count, then %0d tiles whose last %0d are correct (%0.0f ns)",
                  tile_total - 2, tile_total - 3, $realtime - started);
     endcase
   endtask
diff -ruN a/tb/phases_window.svh b/tb/phases_window.svh
--- a/tb/phases_window.svh
+++ b/tb/phases_window.svh
@@ -1,5 +1,5 @@
   // stream window phases of test=pause
-  localparam int WINDOW_TILES = 7;
+  localparam int WINDOW_TILES = 8;
   localparam int WINDOW_CASES = 5;
   localparam int WINDOW_OFFSETS = 0;
   localparam int WINDOW_REFERENCE = 1;
@@ -19,7 +19,8 @@
     '{'{1, 0}, '{0, 0}, '{1, 0}, '{0, 0}, '{1, 0}, '{0, 0}, '{1, 0}, '{0, 0}},
     '{'{1, 0}, '{0, 0}, '{1, 0}, '{1, 0}, '{0, 0}, '{1, 0}, '{0, 0}, '{1, 0}},
     '{'{1, 1}, '{6, 4}, '{1, 1}, '{5, 5}, '{1, 1}, '{5, 5}, '{6, 4}, '{5, 5}},
-    '{'{0, 0}, '{3, 0}, '{0, 0}, '{4, 4}, '{0, 0}, '{2, 3}, '{0, 0}, '{0, 0}}
+    '{'{0, 0}, '{3, 0}, '{0, 0}, '{4, 4}, '{0, 0}, '{2, 3}, '{0, 0}, '{0, 0}},
+    '{'{0, 0}, '{0, 0}, '{0, 0}, '{1, 0}, '{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}}
   };
   int window_case_first [WINDOW_CASES + 1] = '{0, 3, 4, 5, 6, 7};
   bit window_chain [WINDOW_CASES] = '{0, 0, 0, 0, 1};
