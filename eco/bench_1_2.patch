diff -ruN a/tb/gemv_engine_tb.sv b/tb/gemv_engine_tb.sv
--- a/tb/gemv_engine_tb.sv
+++ b/tb/gemv_engine_tb.sv
@@ -12,6 +12,7 @@
   localparam int TAG_DEPTH = 4096;
 
   localparam logic [31:0] ENGINE_ID = 32'h4745_4D56;
+  localparam logic [3:0] REVISION = 4'd2;
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_PARAM = 8'h01;
   localparam logic [7:0] REG_SCRATCH = 8'h02;
@@ -186,6 +187,8 @@
   int results_per_tile = 32;
   int lanes = 8;
   int param_lanes = 0;
+  logic [31:0] param_word = '0;
+  logic [31:0] identity_mem [2];
 
   int record_total = 0;
   int record_first [RECORD_DEPTH];
@@ -245,6 +248,7 @@
   int load_gate_count = 0;
   int act_layer_waits = 0;
   longint first_load_cycle = -1;
+  int act_beat_limit = -1;
 
   // scale source state
   int scl_epoch_seen = 0;
@@ -253,6 +257,7 @@
   int scl_held_cycles = 0;
   int table_beats_in_hold = 0;
   int load_beats_in_hold = 0;
+  int scl_beat_limit = -1;
 
   // result sink state
   int psum_epoch_seen = 0;
@@ -662,6 +667,8 @@
           end
           if (offer && act_index > 0 && chance(RNG_ACT, act_gap_pct))
             offer = 1'b0;
+          if (act_beat_limit >= 0 && act_index >= act_beat_limit)
+            offer = 1'b0;
         end
         if (offer) begin
           act_tdata <= act_mem[act_index][31:0];
@@ -730,6 +737,8 @@
         offer = case_active && scl_index < scl_total && !(scl_index > 0 && chance(RNG_SCL, scl_gap_pct));
         if (scale_held())
           offer = 1'b0;
+        if (scl_beat_limit >= 0 && scl_index >= scl_beat_limit)
+          offer = 1'b0;
         scl_data <= offer ? scl_mem[scl_index] : random32(RNG_SCL);
         scl_valid <= offer;
       end
@@ -951,6 +960,27 @@
     return address;
   endfunction
 
+  // Frames at PARAM that the node answers, ignores or passes on. Half carry
+  // data with bits 7:4 clear, so a REVISION term outside the node's own read
+  // shows in frames that pass.
+  function automatic logic [48:0] param_frame();
+    logic [31:0] pick;
+    logic [31:0] data;
+    logic [5:0] hop;
+    pick = random32(RNG_RING);
+    data = random32(RNG_RING);
+    if (pick[0])
+      data[7:4] = 4'd0;
+    hop = 6'(random32(RNG_RING) % 63 + 1);
+    case (pick[3:1])
+      3'd0: return {1'b1, 1'b0, 1'b0, 6'd0, REG_PARAM, data};
+      3'd1: return {1'b1, 1'b1, 1'b0, 6'd0, REG_PARAM, data};
+      3'd2, 3'd3: return {1'b1, pick[4], 1'b0, hop, REG_PARAM, data};
+      3'd4, 3'd5: return {1'b1, pick[4], 1'b1, pick[5] ? hop : 6'd0, REG_PARAM, data};
+      default: return {1'b0, pick[4] & pick[5], 1'b0, 6'd0, REG_PARAM, data};
+    endcase
+  endfunction
+
   function automatic logic [48:0] noise_frame();
     logic [31:0] pick;
     logic write;
@@ -982,11 +1012,19 @@
     if (ring_queue.size() > 0) begin
       frame = {1'b1, ring_queue.pop_front()};
       tag = ring_queue_tag.pop_front();
+    end else if ((!cfg_rst_n || cfg_recovering) && cfg_cycle % 2 == 0) begin
+      // PARAM reads in every second cycle around a cfg reset, which the
+      // node must drop with cfg_out_data at 0
+      frame = {1'b1, 2'b00, 6'd0, REG_PARAM, random32(RNG_RING) & 32'hFFFF_FF0F};
     end else if (ring_noise) begin
-      frame = noise_frame();
+      frame = random32(RNG_RING) % 4 == 0 ? param_frame() : noise_frame();
       ring_noise_frames++;
     end else begin
-      frame = {1'b0, random32(RNG_RING) % 4 == 0 ? {2'b10, 6'd0, REG_SCRATCH} : 16'(random32(RNG_RING)), random32(RNG_RING)};
+      case (random32(RNG_RING) % 4)
+        0: frame = {1'b0, 2'b10, 6'd0, REG_SCRATCH, random32(RNG_RING)};
+        1: frame = {1'b0, 16'(random32(RNG_RING)), random32(RNG_RING)};
+        default: frame = param_frame();
+      endcase
     end
     cfg_in_valid <= frame[48];
     cfg_in_data <= frame[47:0];
@@ -998,10 +1036,51 @@
   bit pending_valid = 1'b0;
   bit pending_dropped = 1'b0;
   bit pending_dynamic = 1'b0;
+  bit pending_idle = 1'b0;
+  bit pending_param = 1'b0;
   logic [47:0] pending_expected;
+  logic [47:0] pending_frame;
   int pending_tag = 0;
   int scratch_writes = 0;
 
+  // cfg_out_data is compared in every cfg_clk cycle once the power-on reset
+  // has reached the node
+  longint ring_first_checked = -1;
+  longint ring_last_checked = -1;
+  int ring_cycles_checked = 0;
+  int ring_idle_checked = 0;
+  int ring_reset_checked = 0;
+  int param_reads_checked = 0;
+  int param_reads_dropped = 0;
+  int param_idle_frames = 0;
+  int param_passing_frames = 0;
+  int param_writes = 0;
+  int param_reads_after_reset = 0;
+
+  // PARAM by field
+  function automatic void check_param(input logic [31:0] value, input string what);
+    if ($isunknown(value))
+      fail($sformatf("PARAM %s reads %08x with unknown bits", what, value));
+    if (param_lanes == 0 && (value[3:0] < 4'd6 || value[3:0] > 4'd8))
+      fail($sformatf("PARAM %s: LANES (bits 3:0) reads %0d, expected 6 to 8", what, value[3:0]));
+    if (param_lanes != 0 && value[3:0] != 4'(param_lanes))
+      fail($sformatf("PARAM %s: LANES (bits 3:0) reads %0d, expected %0d", what, value[3:0], param_lanes));
+    if (value[7:4] != REVISION)
+      fail($sformatf("PARAM %s: REVISION (bits 7:4) reads %0d, expected %0d", what, value[7:4], REVISION));
+    if (value[31:8] != 24'd0)
+      fail($sformatf("PARAM %s: bits 31:8 read %06x, expected 0", what, value[31:8]));
+  endfunction
+
+  function automatic string frame_kind(input logic [47:0] frame);
+    string access;
+    access = frame[47] ? "write" : "read";
+    if (frame[46])
+      return $sformatf("answered %s of %02x, hop count %0d", access, frame[39:32], frame[45:40]);
+    if (frame[45:40] != 0)
+      return $sformatf("%s of %02x for another node, hop count %0d", access, frame[39:32], frame[45:40]);
+    return $sformatf("%s of %02x", access, frame[39:32]);
+  endfunction
+
   function automatic bit register_value(input logic [7:0] address, output logic [31:0] value);
     value = '0;
     case (address)
@@ -1009,7 +1088,7 @@
       REG_PARAM: begin
         if (param_lanes == 0)
           return 1'b0;
-        value = 32'(param_lanes);
+        value = {24'd0, REVISION, 4'(param_lanes)};
       end
       REG_SCRATCH: value = scratch_model;
       REG_COMMAND: value = '0;
@@ -1026,13 +1105,33 @@
     logic [47:0] seen;
     seen = cfg_out_data;
     if (ring_checks_on && pending_valid) begin
-      if (pending_dropped) begin
-        if (cfg_out_valid || cfg_out_data != 0)
-          fail($sformatf("register ring frame came out although the node was in reset: %012x", cfg_out_data));
+      if (ring_first_checked < 0)
+        ring_first_checked = cfg_cycle;
+      ring_last_checked = cfg_cycle;
+      ring_cycles_checked++;
+      if (pending_idle) begin
+        ring_idle_checked++;
+        if (cfg_out_valid !== 1'b0 || cfg_out_data !== 48'd0)
+          fail($sformatf("register ring: cfg_out_valid %0d, cfg_out_data %012x after a cycle with cfg_in_valid low and %012x on cfg_in_data",
+                         cfg_out_valid, cfg_out_data, pending_frame));
+      end else if (pending_dropped) begin
+        ring_reset_checked++;
+        if (cfg_out_valid !== 1'b0 || cfg_out_data !== 48'd0)
+          fail($sformatf("register ring frame came out although the node was in reset: %012x after a %s", cfg_out_data,
+                         frame_kind(pending_frame)));
         if (pending_tag != 0)
           ring_response_state[pending_tag] = 2;
-      end else if (!cfg_out_valid) begin
+      end else if (cfg_out_valid !== 1'b1) begin
         fail($sformatf("register ring frame lost: expected %012x", pending_expected));
+      end else if (pending_param) begin
+        if (seen[47:32] !== pending_expected[47:32])
+          fail($sformatf("register ring read of PARAM: expected control %04x, got frame %012x", pending_expected[47:32], seen));
+        check_param(seen[31:0], "in the ring checker");
+        param_reads_checked++;
+        if (pending_tag != 0) begin
+          ring_response_data[pending_tag] = seen[31:0];
+          ring_response_state[pending_tag] = 1;
+        end
       end else if (pending_dynamic) begin
         if (seen[47:32] != pending_expected[47:32])
           fail($sformatf("register ring read of %02x: expected control %04x, got frame %012x", pending_expected[39:32], pending_expected[47:32], seen));
@@ -1044,13 +1143,13 @@
         end
       end else begin
         if (seen !== pending_expected)
-          fail($sformatf("register ring: expected frame %012x, got %012x", pending_expected, seen));
+          fail($sformatf("register ring: %s: expected frame %012x, got %012x", frame_kind(pending_frame), pending_expected, seen));
         if (pending_tag != 0) begin
           ring_response_data[pending_tag] = seen[31:0];
           ring_response_state[pending_tag] = 1;
         end
       end
-    end else if (ring_checks_on && (cfg_out_valid || cfg_out_data != 0)) begin
+    end else if (ring_checks_on && (cfg_out_valid !== 1'b0 || cfg_out_data !== 48'd0)) begin
       fail($sformatf("register ring frame out with no frame in: %012x", cfg_out_data));
     end
 
@@ -1062,7 +1161,10 @@
     pending_valid = 1'b1;
     pending_dropped = 1'b0;
     pending_dynamic = 1'b0;
+    pending_idle = 1'b0;
+    pending_param = 1'b0;
     pending_expected = '0;
+    pending_frame = frame;
     if (pending_tag != 0)
       ring_capture_time[pending_tag] = $realtime;
     if (node_reset) begin
@@ -1070,10 +1172,17 @@
       pending_dropped = 1'b1;
       if (cfg_in_valid)
         ring_dropped++;
+      if (cfg_in_valid && frame[47:32] == {2'b00, 6'd0, REG_PARAM})
+        param_reads_dropped++;
     end else if (!cfg_in_valid) begin
       pending_dropped = 1'b1;
+      pending_idle = 1'b1;
+      if (frame[47:32] == {2'b00, 6'd0, REG_PARAM})
+        param_idle_frames++;
     end else begin
       ring_frames++;
+      if (frame[39:32] == REG_PARAM && (frame[46] || frame[45:40] != 0))
+        param_passing_frames++;
       if (frame[46]) begin
         pending_expected = frame;
       end else if (frame[45:40] != 0) begin
@@ -1084,6 +1193,12 @@
           scratch_model = frame[31:0];
           scratch_writes++;
         end
+        if (frame[39:32] == REG_PARAM)
+          param_writes++;
+      end else if (frame[39:32] == REG_PARAM) begin
+        pending_param = 1'b1;
+        void'(register_value(REG_PARAM, value));
+        pending_expected = {2'b01, 6'd0, REG_PARAM, value};
       end else begin
         pending_dynamic = !register_value(frame[39:32], value);
         pending_expected = {2'b01, 6'd0, frame[39:32], value};
@@ -1186,13 +1301,39 @@
       fail($sformatf("%s: register %02x reads %08x, expected %08x", what, address, value, expected));
   endtask
 
+  // The model writes ID and PARAM into every case as registers.hex. The
+  // fields are checked against the interface first, so a stale file cannot
+  // hide a wrong field.
   task automatic check_identity();
+    string path;
     logic [31:0] value;
+    path = "tests/cases/short/registers.hex";
+    if (!file_exists(path))
+      fail($sformatf("%s is missing", path));
+    identity_mem[0] = '0;
+    identity_mem[1] = '1;
+    $readmemh(path, identity_mem);
+    if (identity_mem[0] !== ENGINE_ID)
+      fail($sformatf("%s gives ID %08x, expected %08x", path, identity_mem[0], ENGINE_ID));
+    if ($isunknown(identity_mem[1]) || identity_mem[1] == '1)
+      fail($sformatf("%s gives no PARAM word", path));
     expect_register(REG_ID, ENGINE_ID, "ID");
     register_read(REG_PARAM, value);
-    if (value < 6 || value > 8)
-      fail($sformatf("PARAM reads %08x", value));
-    param_lanes = int'(value);
+    check_param(value, "after power-on");
+    if (value !== identity_mem[1])
+      fail($sformatf("PARAM reads %08x, %s gives %08x", value, path, identity_mem[1]));
+    param_lanes = int'(value[3:0]);
+    param_word = value;
+  endtask
+
+  // a PARAM read once the node runs again after a reset
+  task automatic check_param_after_reset(input string what);
+    logic [31:0] value;
+    register_read(REG_PARAM, value);
+    check_param(value, what);
+    if (value !== param_word)
+      fail($sformatf("PARAM %s reads %08x, expected %08x", what, value, param_word));
+    param_reads_after_reset++;
   endtask
 
   // counts of tile completions seen at the result port
@@ -1370,6 +1511,7 @@
       wait (!core_recovering);
     if (cfg)
       wait (!cfg_recovering);
+    check_param_after_reset($sformatf("after the %s reset", core && cfg ? "core and cfg" : core ? "core" : "cfg"));
     if (core)
       fork
         begin
@@ -1727,10 +1869,181 @@
     end
   endtask
 
+  function automatic string counter_name(input int index);
+    case (index)
+      0: return "CYCLES";
+      1: return "ADVANCE";
+      2: return "TILES";
+      3: return "STALL_WINDOW";
+      4: return "STALL_BANK";
+      5: return "STALL_SCALE";
+      6: return "STALL_OUTPUT";
+      default: return "ERRORS";
+    endcase
+  endfunction
+
+  // the snapshot registers must still read these values
+  task automatic expect_snapshot(input logic [31:0] values [8], input string what);
+    for (int r = 0; r < 8; r++)
+      expect_register(REG_CYCLES + 8'(r), values[r], $sformatf("%s held until the next SNAPSHOT, %s", counter_name(r), what));
+  endtask
+
+  // A COMMAND captured near a core_clk edge makes the first synchronizer
+  // sample a race, so the write is sent at a cfg_clk edge that puts its
+  // capture, two edges later, at least 60 ps from every core_clk edge.
+  task automatic aligned_snapshot();
+    real capture;
+    real phase;
+    do begin
+      @(posedge cfg_clk);
+      #0.1;
+      capture = cfg_edge_time + 2.0 * CFG_PERIOD;
+      phase = clock_phase(capture, core_start, period_ns);
+    end while (phase < 0.06 || phase > period_ns - 0.06);
+    run_command(SNAPSHOT);
+    if (ring_capture_time[write_tag] < capture - 0.001 || ring_capture_time[write_tag] > capture + 0.001)
+      fail("stall_counters: command frame not captured at the planned edge");
+  endtask
+
+  // Two SNAPSHOTs around a stall that holds in every cycle between them,
+  // with the first snapshot read again after the stalled count has moved
+  // on. Each command is applied a fixed number of core cycles after its
+  // capture and the event of that cycle is lost, so the stall counter and
+  // (while a tile is busy) CYCLES rise by one less than the cycles between
+  // the two captures.
+  task automatic stall_interval(input int counter, input bit busy, output logic [31:0] first [8],
+                                output logic [31:0] second [8]);
+    longint first_write;
+    longint span;
+    logic [31:0] rise;
+    logic [31:0] busy_rise;
+    aligned_snapshot();
+    first_write = command_write_cycle;
+    read_snapshot(first);
+    repeat (400) @(posedge core_clk);
+    #0.1;
+    expect_snapshot(first, $sformatf("%0d core cycles into a stall on %s", core_cycle - first_write, counter_name(counter)));
+    aligned_snapshot();
+    read_snapshot(second);
+    span = command_write_cycle - first_write;
+    rise = second[counter] - first[counter];
+    busy_rise = second[0] - first[0];
+    $display("stall_counters: %s from %0d to %0d and CYCLES from %0d to %0d in %0d core cycles, ADVANCE %0d, TILES %0d",
+             counter_name(counter), first[counter], second[counter], first[0], second[0], span, first[1], first[2]);
+    if (longint'(rise) + 1 != span)
+      fail($sformatf("stall_counters: %s rose by %0d in %0d core cycles, expected a stalled cycle in each but the applied one",
+                     counter_name(counter), rise, span));
+    if (busy ? longint'(busy_rise) + 1 != span : busy_rise != 0)
+      fail($sformatf("stall_counters: CYCLES rose by %0d in %0d core cycles of a stall on %s", busy_rise, span, counter_name(counter)));
+    if (second[1] != first[1] || second[2] != first[2])
+      fail($sformatf("stall_counters: ADVANCE %0d to %0d and TILES %0d to %0d during a stall on %s",
+                     first[1], second[1], first[2], second[2], counter_name(counter)));
+    for (int s = 3; s < 7; s++)
+      if (s != counter && second[s] != first[s])
+        fail($sformatf("stall_counters: %s from %0d to %0d during a stall on %s alone", counter_name(s), first[s], second[s],
+                       counter_name(counter)));
+  endtask
+
+  // The basic case with one cause of stall after another: no bank, no
+  // scales, no space for results, and the weight stream stopped halfway into
+  // tile 2's record. Each stall freezes the case until the bench lets the
+  // stream go, and no other stall counter may move meanwhile. The last
+  // snapshot is read again once the case is done.
+  task automatic test_stall_counters();
+    int tile_record [3];
+    int tiles;
+    int beats;
+    int words;
+    int stop_step;
+    logic [31:0] first [8];
+    logic [31:0] bank_values [8];
+    logic [31:0] scale_values [8];
+    logic [31:0] output_values [8];
+    logic [31:0] window_values [8];
+    load_case("basic");
+    tiles = 0;
+    for (int r = 0; r < record_total && tiles < 3; r++)
+      if (record_kind[r] == 2) begin
+        tile_record[tiles] = r;
+        tiles++;
+      end
+    if (tiles < 3)
+      fail("stall_counters: case basic has fewer than three tiles");
+    beats = (record_last[tile_record[2]] - record_first[tile_record[2]] - 1) / 2;
+    words = int'(wgt_mem[record_first[tile_record[2]]][19:8]);
+    replay_refill_rule(tile_record[2]);
+    stop_step = steps_with_words(8 * beats, words);
+    if (stop_step >= 256)
+      fail($sformatf("stall_counters: tile 2 decodes to the end with %0d of its refill beats", beats));
+
+    wgt_gap_pct = 0;
+    act_gap_pct = 0;
+    scl_gap_pct = 0;
+    psum_ready_pct = 0;
+    wgt_step_limit = record_first[tile_record[2]] + 2 + beats;
+    act_beat_limit = 0;
+    scl_beat_limit = 0;
+    run_command(CLEAR);
+    start_case();
+
+    // bank
+    wait_weights(record_first[tile_record[0]] + 2);
+    repeat (100) @(posedge core_clk);
+    #0.1;
+    stall_interval(4, 1'b0, first, bank_values);
+    if (first[0] != 0 || first[1] != 0 || first[2] != 0 || first[4] == 0)
+      fail($sformatf("stall_counters: CYCLES %0d ADVANCE %0d TILES %0d STALL_BANK %0d with the tile waiting for its bank",
+                     first[0], first[1], first[2], first[4]));
+
+    // scales, after the first group of tile 0 (32 steps)
+    act_beat_limit = -1;
+    while (act_index < 256)
+      @(posedge core_clk);
+    repeat (300) @(posedge core_clk);
+    #0.1;
+    stall_interval(5, 1'b1, first, scale_values);
+    if (first[1] < 32 || first[1] >= 256 || first[2] != 0)
+      fail($sformatf("stall_counters: ADVANCE %0d TILES %0d with the drain waiting for the first scales", first[1], first[2]));
+
+    // output, with tile 0's results held and tile 1 at its last group
+    scl_beat_limit = -1;
+    while (!psum_tvalid)
+      @(posedge core_clk);
+    repeat (400) @(posedge core_clk);
+    #0.1;
+    stall_interval(6, 1'b1, first, output_values);
+    if (first[1] < 512 || first[1] >= 768 || first[2] != 0)
+      fail($sformatf("stall_counters: ADVANCE %0d TILES %0d with tile 1 waiting for the output buffer", first[1], first[2]));
+
+    // window, where the refill rule stops tile 2
+    psum_ready_pct = 100;
+    wait_results(2 * results_per_tile);
+    repeat (400) @(posedge core_clk);
+    #0.1;
+    stall_interval(3, 1'b1, first, window_values);
+    if (first[1] != 32'(512 + stop_step) || first[2] != 2)
+      fail($sformatf("stall_counters: ADVANCE %0d TILES %0d with tile 2 stopped by the window, expected %0d and 2",
+                     first[1], first[2], 512 + stop_step));
+
+    // CYCLES, ADVANCE and TILES move on after the last stall
+    wgt_step_limit = -1;
+    wait_case_done(20000);
+    expect_snapshot(window_values, "after the case");
+    check_counters(tile_total, tile_total, 1'b0, 0, "stall_counters");
+    for (int c = 0; c < 7; c++)
+      if (counter_values[c] < window_values[c] || (c < 3 && counter_values[c] == window_values[c]))
+        fail($sformatf("stall_counters: %s %0d after the case, %0d at the window stall", counter_name(c), counter_values[c],
+                       window_values[c]));
+    $display("phase stall_counters: STALL_BANK %0d, STALL_SCALE %0d, STALL_OUTPUT %0d and STALL_WINDOW %0d, tile 2 stopped at step %0d",
+             bank_values[4], scale_values[5], output_values[6], window_values[3], stop_step);
+  endtask
+
   task automatic test_ring();
     int tag;
     int tags [64];
     logic [31:0] value;
+    logic [31:0] data;
+    logic [5:0] hop;
     logic [31:0] values [8];
     logic [47:0] frame;
     int tiles_mid_low;
@@ -1769,6 +2082,26 @@
     expect_register(REG_SCRATCH, 32'hA5C3_0F96, "SCRATCH after frames that pass");
     expect_register(REG_STATUS, 32'h0, "STATUS after frames that pass");
 
+    // PARAM ignores writes, and frames at 0x01 for other nodes or already
+    // answered pass with their data, between reads that the node answers
+    for (int h = 0; h < 64; h++) begin
+      data = random32(RNG_SEQ);
+      if (h % 2 == 0)
+        data[7:4] = 4'd0;
+      hop = h == 0 ? 6'd1 : 6'(h);
+      ring_send({2'b10, 6'd0, REG_PARAM, data}, tag);
+      ring_send({2'b00, hop, REG_PARAM, data}, tag);
+      ring_send({2'b10, hop, REG_PARAM, ~data}, tag);
+      ring_send({2'b01, 6'(h), REG_PARAM, data}, tag);
+      ring_send({2'b11, 6'(h), REG_PARAM, ~data}, tag);
+      ring_send({2'b00, 6'd0, REG_PARAM, data}, tags[h]);
+    end
+    ring_wait(tags[63]);
+    for (int h = 0; h < 64; h++)
+      if (ring_response_data[tags[h]] !== param_word)
+        fail($sformatf("PARAM reads %08x between frames that pass, expected %08x", ring_response_data[tags[h]], param_word));
+    expect_register(REG_PARAM, param_word, "PARAM after writes to it");
+
     // back-to-back random traffic, checked frame by frame
     ring_noise = 1'b1;
     repeat (600) @(posedge cfg_clk);
@@ -1854,6 +2187,8 @@
       fail("case basic has fewer than two tiles");
     if (wgt_junk_accepted - junk_at_start != 3)
       fail("junk beats not all taken");
+
+    test_stall_counters();
     run_command(CLEAR);
     sweep_addresses(1'b0);
   endtask
@@ -1921,6 +2256,7 @@
           fail("command frame not captured at the planned edge");
         for (int r = 0; r < 4; r++)
           expect_register(REG_STATUS, 32'h0, $sformatf("STATUS after a reset %0d core cycles into COMMAND %0d", offset, command));
+        check_param_after_reset($sformatf("after a reset %0d core cycles into COMMAND %0d", offset, command));
         expect_register(REG_ERRORS, 32'h0, "snapshot with SNAPPED low after a reset");
         expect_register(REG_SCRATCH, cfg ? 32'h0 : scratch, "SCRATCH after a reset");
         run_command(SNAPSHOT | CLEAR);
@@ -2558,6 +2894,20 @@
     return 1'b1;
   endfunction
 
+  // Step in which the command was applied, from ADVANCE, which counts steps
+  // 1 to 256: -1 when it was applied at or before step 0, -2 when the counts
+  // fit neither. A command applied in a step loses that step's count.
+  function automatic int applied_after_step(input int command, input logic [31:0] advance, input logic [31:0] second_advance);
+    if (command == SNAPSHOT) begin
+      if (second_advance == 256)
+        return advance == 0 ? -1 : -2;
+      return second_advance == 255 && advance < 256 ? int'(advance) + 1 : -2;
+    end
+    if (advance == 256)
+      return -1;
+    return advance < 256 ? 256 - int'(advance) : -2;
+  endfunction
+
   // Cycles from step 0 to the cycle in which the command was applied, -1
   // when it was applied before step 0, -2 when the counts fit neither. A
   // command applied while the tile is busy loses that cycle's count.
@@ -2592,11 +2942,12 @@
   endfunction
 
   // SNAPSHOT and CLEAR applied in each cycle around a flagged tile's start.
-  // The ports show step 0 (through CYCLES) but not the tile start, so the
-  // sweep checks that each command gives one outcome before the tile start
-  // and the other from it on, and that both commands put the tile start
-  // exactly one cycle before step 0. That distance holds only while the stall
-  // is low, so every snapshot that covers a tile must show no stalled cycle.
+  // The ports show step 0 (through ADVANCE, and CYCLES must agree) but not
+  // the tile start, so the sweep checks that each command gives one outcome
+  // before the tile start and the other from it on, and that both commands
+  // put the tile start exactly one cycle before step 0. That distance, and
+  // step 1 right after step 0, hold only while the stall is low, so every
+  // snapshot that covers a tile must show no stalled cycle.
   // Each point lets the tile onto the weight stream `offset` core cycles
   // after the first core_clk edge at or after the command frame's capture.
   task automatic command_window_sweep();
@@ -2611,6 +2962,7 @@
     int start_before_step [2];
     int changes;
     int change_at;
+    int after_step;
     int after_start;
     real capture;
     longint capture_cycle;
@@ -2618,8 +2970,10 @@
     logic [31:0] busy;
     logic [31:0] errors;
     logic [31:0] cycles;
+    logic [31:0] advance;
     logic [31:0] second_errors;
     logic [31:0] second_cycles;
+    logic [31:0] second_advance;
     logic [31:0] values [8];
     wgt_gap_pct = 0;
     act_gap_pct = 0;
@@ -2688,28 +3042,37 @@
       read_snapshot(values);
       errors = values[7];
       cycles = values[0];
+      advance = values[1];
       second_errors = 32'h8;
       second_cycles = '0;
+      second_advance = '0;
       if (command == SNAPSHOT) begin
         run_command(SNAPSHOT);
         read_snapshot(values);
         second_errors = values[7];
         second_cycles = values[0];
+        second_advance = values[1];
       end
       check_no_stall(values, $sformatf("COMMAND %0d at offset %0d", command, offset));
+
+      // step 0 from ADVANCE, and the busy count must start in the same cycle
+      after_step = applied_after_step(command, advance, second_advance);
       after_start = applied_after_start(command, cycles, second_cycles, busy);
-      if (after_start == -2 || (point < 0 && after_start < 0))
-        fail($sformatf("command_window: COMMAND %0d at offset %0d: CYCLES %0d and %0d do not fit a tile of %0d busy cycles applied after step 0",
-                       command, offset, cycles, second_cycles, busy));
+      if (after_step == -2 || (point < 0 && after_step < 1))
+        fail($sformatf("command_window: COMMAND %0d at offset %0d: ADVANCE %0d and %0d do not fit a tile of 256 steps applied after step 0",
+                       command, offset, advance, second_advance));
+      if (after_step >= 1 ? after_start != after_step : after_start > 0)
+        fail($sformatf("command_window: COMMAND %0d at offset %0d: CYCLES %0d and %0d put it %0d cycles after step 0, ADVANCE %0d and %0d in step %0d",
+                       command, offset, cycles, second_cycles, after_start, advance, second_advance, after_step));
       if (point < 0) begin
-        calibrated[sweep] = after_start + offset;
+        calibrated[sweep] = after_step + offset;
         continue;
       end
       offsets[sweep][point] = offset;
       outcome[sweep][point] = errors;
-      if (after_start >= 0 && after_start + offset != calibrated[sweep])
-        fail($sformatf("command_window: COMMAND %0d applied %0d cycles after step 0 at offset %0d, expected %0d",
-                       command, after_start, offset, calibrated[sweep] - offset));
+      if (after_step >= 1 && after_step + offset != calibrated[sweep])
+        fail($sformatf("command_window: COMMAND %0d applied in step %0d at offset %0d, expected %0d",
+                       command, after_step, offset, calibrated[sweep] - offset));
       if ((errors != 32'h0 && errors != 32'h8) || second_errors != 32'h8)
         fail($sformatf("command_window: COMMAND %0d at offset %0d gives ERRORS %0x, then %0x", command, offset, errors, second_errors));
       if (point < WINDOW_POINTS - 1)
@@ -2872,7 +3235,21 @@
       fail("ring segment hardly checked");
     $display("ring segment: %0d cycles checked, %0d of them in core reset", segment_checks, segment_checks_in_reset);
     $display("register ring: %0d frames checked, %0d dropped in reset", ring_frames, ring_dropped);
-    $display("BENCH PASS");
+    $display("register ring: cfg_out_data compared in %0d cfg_clk cycles, %0d with cfg_in_valid low and %0d with the node in reset",
+             ring_cycles_checked, ring_idle_checked, ring_reset_checked);
+    $display("PARAM: %0d reads answered, %0d dropped in reset, %0d read-shaped frames with cfg_in_valid low, %0d frames passed, %0d writes, %0d reads after a reset",
+             param_reads_checked, param_reads_dropped, param_idle_frames, param_passing_frames, param_writes, param_reads_after_reset);
+    if (ring_cycles_checked != ring_last_checked - ring_first_checked + 1)
+      fail($sformatf("cfg_out_data compared in %0d of cfg_clk cycles %0d to %0d", ring_cycles_checked, ring_first_checked, ring_last_checked));
+    if (ring_idle_checked == 0 || param_reads_checked == 0 || param_idle_frames == 0 || param_passing_frames == 0 || param_writes == 0)
+      fail("register ring: idle cycles or PARAM frames of some kind never seen");
+    if (cfg_resets > 0 && (ring_reset_checked == 0 || param_reads_dropped == 0))
+      fail("register ring: no PARAM read seen while the node was in reset");
+    if (core_resets + cfg_resets > 0 && param_reads_after_reset == 0)
+      fail("PARAM never read after a reset");
+    // fail() ends the run only at the end of this time step
+    if (!failed)
+      $display("BENCH PASS");
     $finish;
   end
 
