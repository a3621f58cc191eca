diff -ruN a/tb/gemv_engine_tb.sv b/tb/gemv_engine_tb.sv
--- a/tb/gemv_engine_tb.sv
+++ b/tb/gemv_engine_tb.sv
@@ -198,6 +198,8 @@
   int tile_load [TILE_DEPTH];
   int load_first_tile [LOAD_DEPTH];
   int tlast_mismatches = 0;
+  bit tile_unchecked [TILE_DEPTH];
+  int bank_loads = 0;
 
   // stream settings
   int case_epoch = 0;
@@ -357,6 +359,8 @@
     if (wgt_total > WGT_DEPTH || act_total > ACT_DEPTH || scl_total > SCL_DEPTH || psum_total > PSUM_DEPTH
         || tile_total > TILE_DEPTH || load_total > LOAD_DEPTH)
       fail($sformatf("case %s exceeds the bench's arrays", name));
+    for (int t = 0; t < tile_total; t++)
+      tile_unchecked[t] = 1'b0;
     if (tile_total == 0 || psum_total % tile_total != 0 || act_total != 256 * load_total)
       fail($sformatf("case %s has inconsistent counts", name));
     $readmemh({base, "wgt.hex"}, wgt_mem);
@@ -623,6 +627,8 @@
     if (!stream_freeze) begin
       if (fire) begin
         act_index++;
+        if (act_index % 256 == 0)
+          bank_loads++;
         if (act_index == 256)
           first_load_cycle = core_cycle;
         if (act_index % 256 == 0 && load_gate_on && load_gate_load == act_index / 256 - 1)
@@ -747,6 +753,9 @@
                        case_name, psum_total, psum_tdata, psum_tuser, psum_tlast));
       expected = psum_mem[result_index];
       seen = {psum_tlast, psum_tuser, psum_tdata};
+      // results of a tile that starts with its tensor flagged are not specified
+      if (tile_unchecked[result_index / results_per_tile])
+        expected[31:0] = seen[31:0];
       position = result_index % results_per_tile;
       if (expected[37] != (position == results_per_tile - 1) || expected[36:32] != 5'(position))
         fail($sformatf("case %s: psum.hex entry %0d has the wrong row, token or last bit", case_name, result_index));
@@ -1293,6 +1302,7 @@
       core_reset_edges = 0;
       core_rst_n = 1'b0;
       core_resets++;
+      bank_loads = 0;
       for (int s = 0; s < 3; s++) begin
         ready_fall_edge[s] = 0;
         ready_rise_edge[s] = 0;
@@ -2046,6 +2056,745 @@
     check_counters(tile_total, tile_total, 1'b0, 0, "short");
   endtask
 
+  // cases built in the bench for the table flags
+  localparam int SAFE_LOW = 8'h40;
+  localparam int SAFE_HIGH = 8'h7F;
+  localparam logic [31:0] SCALE_ONE = 32'h3F80_3F80;
+  localparam int WINDOW_POINTS = 13;
+
+  logic [31:0] draft [256];
+  logic [31:0] model_table [256];
+  int tile_first_beat [TILE_DEPTH];
+  int tile_tensor [TILE_DEPTH];
+  int tile_command [TILE_DEPTH];
+  logic [31:0] tile_errors [TILE_DEPTH];
+  int build_bank = 0;
+  int short_table_first = -1;
+  int flag_positions [3] = '{0, 129, 255};
+
+  // Tiles start in 0x40 to 0x7F, and every entry there keeps the next state
+  // inside that range, so a count above 8 elsewhere is never decoded.
+  function automatic logic [15:0] safe_entry();
+    int count;
+    count = random_below(RNG_SEQ, 6);
+    return {8'(SAFE_LOW + random_below(RNG_SEQ, SAFE_HIGH - SAFE_LOW + 2 - (1 << count))), 4'(count), 4'(random32(RNG_SEQ))};
+  endfunction
+
+  function automatic logic [15:0] spare_entry();
+    return {8'(random32(RNG_SEQ)), 4'(random_below(RNG_SEQ, 9)), 4'(random32(RNG_SEQ))};
+  endfunction
+
+  function automatic void draft_clean();
+    for (int word = 0; word < 256; word++)
+      for (int tensor = 0; tensor < 2; tensor++)
+        draft[word][16 * tensor +: 16] = word >= SAFE_LOW && word <= SAFE_HIGH ? safe_entry() : spare_entry();
+  endfunction
+
+  function automatic void draft_count(input int word, input int tensor, input int count);
+    draft[word][16 * tensor + 4 +: 4] = 4'(count);
+  endfunction
+
+  function automatic bit model_flag(input int tensor);
+    for (int word = 0; word < 256; word++)
+      if (model_table[word][16 * tensor + 4 +: 4] > 4'd8)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // exact for magnitudes below 2^24
+  function automatic logic [31:0] float_of(input int value);
+    logic [31:0] magnitude;
+    int top;
+    if (value == 0)
+      return 32'h0;
+    magnitude = value < 0 ? 32'(-value) : 32'(value);
+    top = 0;
+    for (int b = 0; b < 32; b++)
+      if (magnitude[b])
+        top = b;
+    if (top > 23)
+      fail($sformatf("sum %0d is not exact in FP32", value));
+    return {value < 0, 8'(127 + top), 23'(magnitude << (23 - top))};
+  endfunction
+
+  // One bank load that every tile of the case reads, and scales of 1.0, so
+  // each result is its exact integer sum.
+  function automatic void build_start(input string name);
+    case_name = name;
+    lanes = param_lanes;
+    results_per_tile = 4 * lanes;
+    wgt_total = 0;
+    scl_total = 0;
+    psum_total = 0;
+    tile_total = 0;
+    tile_beat_total = 0;
+    table_total = 0;
+    load_total = 1;
+    act_total = 256;
+    build_bank = bank_loads % 2;
+    for (int column = 0; column < 256; column++)
+      act_mem[column] = {column == 255, random32(RNG_SEQ)};
+  endfunction
+
+  function automatic void append_beat(input logic [127:0] data, input bit last);
+    if (wgt_total >= WGT_DEPTH) begin
+      fail($sformatf("case %s does not fit the weight array", case_name));
+      return;
+    end
+    wgt_mem[wgt_total] = {last, data};
+    wgt_total++;
+  endfunction
+
+  // A table record of the draft, `beats` table beats long with wgt_tlast on
+  // the last. The beats that follow a short one fill it up to 64.
+  function automatic void add_table(input int beats);
+    append_beat(128'd1, 1'b0);
+    for (int beat = 0; beat < beats; beat++)
+      append_beat({draft[4 * beat + 3], draft[4 * beat + 2], draft[4 * beat + 1], draft[4 * beat]}, beat == beats - 1);
+    table_total++;
+    if (beats == 64)
+      model_table = draft;
+    else
+      short_table_first = wgt_total - beats - 1;
+  endfunction
+
+  function automatic void close_short_table();
+    if (wgt_total != short_table_first + 65)
+      fail($sformatf("case %s: short table record followed by %0d beats, not 64", case_name, wgt_total - short_table_first - 1));
+    for (int word = 0; word < 256; word++)
+      model_table[word] = wgt_mem[short_table_first + 1 + word / 4][32 * (word % 4) +: 32];
+  endfunction
+
+  // A tile record decoded from the tables as the engine holds them, its N
+  // from the refill rule, and its results. A command after the tile has
+  // drained then reads ERRORS; a plain CLEAR is followed by a SNAPSHOT.
+  function automatic int add_tile(input int tensor, input int command, input logic [31:0] errors);
+    logic [7:0] starts [8][2];
+    logic [7:0] states [8][2];
+    logic [63:0] buffers [8];
+    int held [8];
+    logic signed [3:0] weights [8][256];
+    logic [15:0] words [2048];
+    logic [127:0] beat;
+    logic [15:0] entry;
+    int first;
+    int next;
+    int available;
+    int count;
+    int half;
+    int sum;
+    int position;
+    first = wgt_total;
+    for (int lane = 0; lane < lanes; lane++)
+      for (int side = 0; side < 2; side++) begin
+        starts[lane][side] = 8'(SAFE_LOW + random_below(RNG_SEQ, SAFE_HIGH - SAFE_LOW + 1));
+        states[lane][side] = starts[lane][side];
+      end
+    for (int lane = 0; lane < lanes; lane++) begin
+      buffers[lane] = '0;
+      held[lane] = 0;
+    end
+
+    // decode
+    next = 0;
+    for (int step = 0; step <= 256; step++)
+      for (int lane = 0; lane < lanes; lane++) begin
+        available = held[lane];
+        if (step >= 1) begin
+          half = (step - 1) % 2;
+          entry = model_table[states[lane][half]][16 * tensor +: 16];
+          count = int'(entry[7:4]);
+          if (count > 8 || count > available) begin
+            fail($sformatf("case %s: tile %0d decodes an entry with a count of %0d and %0d bits held", case_name, tile_total, count, available));
+            return first;
+          end
+          weights[lane][step - 1] = entry[3:0];
+          states[lane][half] = entry[15:8] + 8'(buffers[lane] & ((64'd1 << count) - 64'd1));
+          buffers[lane] = buffers[lane] >> count;
+          available -= count;
+        end
+        if (step <= 255 && held[lane] < 24) begin
+          words[next] = 16'(random32(RNG_SEQ));
+          buffers[lane] |= 64'(words[next]) << available;
+          available += 16;
+          next++;
+        end
+        held[lane] = available;
+      end
+
+    // record
+    beat = '0;
+    beat[3:0] = 4'd2;
+    beat[4] = tensor[0];
+    beat[5] = build_bank[0];
+    beat[19:8] = 12'(next);
+    append_beat(beat, 1'b0);
+    beat = {random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ)};
+    for (int lane = 0; lane < lanes; lane++)
+      beat[16 * lane +: 16] = {starts[lane][1], starts[lane][0]};
+    append_beat(beat, 1'b0);
+    for (int refill = 0; refill < (next + 7) / 8; refill++) begin
+      beat = {random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ)};
+      for (int slot = 0; slot < 8; slot++)
+        if (8 * refill + slot < next)
+          beat[16 * slot +: 16] = words[8 * refill + slot];
+      append_beat(beat, refill == (next + 7) / 8 - 1);
+    end
+
+    // scales and results
+    for (int group = 0; group < 4 * lanes; group++)
+      scl_mem[scl_total + group] = SCALE_ONE;
+    scl_total += 4 * lanes;
+    for (int row = 0; row < lanes; row++)
+      for (int token = 0; token < 4; token++) begin
+        sum = 0;
+        for (int column = 0; column < 256; column++)
+          sum += int'(weights[row][column]) * int'($signed(act_mem[column][8 * token +: 8]));
+        position = 4 * row + token;
+        psum_mem[psum_total] = {position == results_per_tile - 1, 5'(position), float_of(sum)};
+        psum_total++;
+      end
+
+    tile_first_beat[tile_total] = first;
+    tile_tensor[tile_total] = tensor;
+    tile_unchecked[tile_total] = model_flag(tensor);
+    tile_command[tile_total] = command;
+    tile_errors[tile_total] = errors;
+    tile_beat_total += wgt_total - first;
+    tile_total++;
+    return tile_total - 1;
+  endfunction
+
+  // A tile record that a short table record takes as table beats. Only lane
+  // flagged_lane has a state A of 0x90 or more, which lands in a count field
+  // (tensor 0 for an even lane, tensor 1 for an odd one), and no refill
+  // word's bits 7:4 exceed 8.
+  function automatic void add_swallowed_tile(input int flagged_lane);
+    logic [127:0] beat;
+    beat = '0;
+    beat[3:0] = 4'd2;
+    beat[4] = random32(RNG_SEQ) % 2 == 1;
+    beat[19:8] = 12'd16;
+    append_beat(beat, 1'b0);
+    for (int lane = 0; lane < 8; lane++) begin
+      beat[16 * lane +: 8] = lane == flagged_lane ? 8'(8'h90 + random_below(RNG_SEQ, 8'h70)) : 8'(random_below(RNG_SEQ, 8'h90));
+      beat[16 * lane + 8 +: 8] = 8'(random32(RNG_SEQ));
+    end
+    append_beat(beat, 1'b0);
+    for (int refill = 0; refill < 2; refill++) begin
+      beat = {random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ), random32(RNG_SEQ)};
+      for (int slot = 0; slot < 8; slot++)
+        beat[16 * slot + 4 +: 4] = 4'(random_below(RNG_SEQ, 9));
+      append_beat(beat, refill == 1);
+    end
+  endfunction
+
+  // the last tile releases the bank, so the next case can load the other one
+  function automatic void build_finish();
+    if (tile_total > 0)
+      wgt_mem[tile_first_beat[tile_total - 1]][6] = 1'b1;
+    parse_case();
+    if (count_records(2) != tile_total || count_records(1) != table_total)
+      fail($sformatf("case %s: %0d tile and %0d table records parsed, %0d and %0d built", case_name,
+                     count_records(2), count_records(1), tile_total, table_total));
+  endfunction
+
+  task automatic wait_weights(input int beat);
+    int waited;
+    waited = 0;
+    while (wgt_index < beat) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > 20000)
+        fail($sformatf("case %s: weight stream stopped at beat %0d of %0d", case_name, wgt_index, beat));
+    end
+    #0.1;
+  endtask
+
+  // the weight stream waits at the tile after the next one to be checked
+  function automatic int next_hold(input int from);
+    for (int t = from; t < tile_total; t++)
+      if (tile_command[t] != 0)
+        return t + 1 < tile_total ? tile_first_beat[t + 1] : -1;
+    return -1;
+  endfunction
+
+  task automatic run_built_case(input string phase);
+    int unchecked;
+    wgt_step_limit = next_hold(0);
+    start_case();
+    for (int t = 0; t < tile_total; t++)
+      if (tile_command[t] != 0) begin
+        wait_results(results_per_tile * (t + 1));
+        #0.1;
+        if (tile_command[t] == CLEAR)
+          run_command(CLEAR);
+        run_command(tile_command[t] == CLEAR ? SNAPSHOT : tile_command[t]);
+        expect_register(REG_ERRORS, tile_errors[t], $sformatf("phase %s, after tile %0d (tensor %0d) and COMMAND %0d",
+                                                              phase, t, tile_tensor[t], tile_command[t]));
+        wgt_step_limit = next_hold(t + 1);
+      end
+    wait_case_done(20000);
+    unchecked = 0;
+    for (int t = 0; t < tile_total; t++)
+      if (tile_unchecked[t])
+        unchecked++;
+    $display("case %s: %0d tiles after %0d table records, results of %0d tiles correct and %0d tiles with a flagged tensor drained",
+             case_name, tile_total, table_total, tile_total - unchecked, unchecked);
+  endtask
+
+  // Phases list their records as steps, which one loop builds. The builder
+  // and the phase runners are each called from one place, because the
+  // simulator expands every call in line.
+  localparam int STEP_CLEAN = 0;
+  localparam int STEP_EIGHT = 1;
+  localparam int STEP_COUNT = 2;
+  localparam int STEP_TABLE = 3;
+  localparam int STEP_SWALLOW = 4;
+  localparam int STEP_CLOSE = 5;
+  localparam int STEP_TILE = 6;
+
+  localparam int PHASE_COMMAND_WINDOW = 6;
+  localparam int PHASE_TABLE_FLAG = 7;
+  localparam int PHASE_TABLE_FLAG_KEPT = 8;
+
+  typedef struct packed {
+    int kind;
+    int first;
+    int second;
+    logic [31:0] third;
+  } build_step;
+
+  build_step plan [$];
+  int flag_tensor = 0;
+  int first_flag_phase = 0;
+  int last_flag_phase = -1;
+
+  function automatic void plan_step(input int kind, input int first, input int second, input logic [31:0] third);
+    plan.push_back('{kind, first, second, third});
+  endfunction
+
+  function automatic void plan_bad_table(input int tensor);
+    plan_step(STEP_CLEAN, 0, 0, 0);
+    plan_step(STEP_COUNT, flag_positions[random_below(RNG_SEQ, 3)], tensor, 9 + random_below(RNG_SEQ, 7));
+    plan_step(STEP_TABLE, 64, 0, 0);
+  endfunction
+
+  function automatic string phase_name(input int phase);
+    case (phase)
+      0: return "count_positions";
+      1: return "count_eight";
+      2: return "tensor_isolation";
+      3: return "clean_record";
+      4: return "clear_repeat";
+      5: return "short_record";
+      6: return "command_window";
+      7: return "table_flag";
+      default: return "table_flag_kept";
+    endcase
+  endfunction
+
+  function automatic void plan_phase(input int phase);
+    case (phase)
+      // counts 9 to 15 in the first, a middle and the last word of each tensor
+      0:
+        for (int tensor = 0; tensor < 2; tensor++)
+          for (int count = 9; count <= 15; count++)
+            for (int p = 0; p < 3; p++) begin
+              plan_step(STEP_CLEAN, 0, 0, 0);
+              plan_step(STEP_COUNT, flag_positions[p], tensor, count);
+              plan_step(STEP_TABLE, 64, 0, 0);
+              plan_step(STEP_TILE, tensor, SNAPSHOT | CLEAR, 32'h8);
+            end
+      // every count at 8, then 8 in the three words
+      1: begin
+        plan_step(STEP_EIGHT, 0, 0, 0);
+        plan_step(STEP_TABLE, 64, 0, 0);
+        plan_step(STEP_TILE, 0, 0, 0);
+        plan_step(STEP_TILE, 1, SNAPSHOT, 32'h0);
+        plan_step(STEP_TILE, 1, 0, 0);
+        plan_step(STEP_TILE, 0, SNAPSHOT, 32'h0);
+        plan_step(STEP_CLEAN, 0, 0, 0);
+        for (int p = 0; p < 3; p++)
+          for (int tensor = 0; tensor < 2; tensor++)
+            plan_step(STEP_COUNT, flag_positions[p], tensor, 8);
+        plan_step(STEP_TABLE, 64, 0, 0);
+        plan_step(STEP_TILE, 1, 0, 0);
+        plan_step(STEP_TILE, 0, SNAPSHOT, 32'h0);
+      end
+      // a bad table of one tensor, tiles of the other
+      2: begin
+        for (int tensor = 0; tensor < 2; tensor++) begin
+          plan_step(STEP_CLEAN, 0, 0, 0);
+          for (int p = 0; p < 3; p++)
+            plan_step(STEP_COUNT, flag_positions[p], tensor, 9 + random_below(RNG_SEQ, 7));
+          plan_step(STEP_TABLE, 64, 0, 0);
+          plan_step(STEP_TILE, 1 - tensor, 0, 0);
+          plan_step(STEP_TILE, 1 - tensor, SNAPSHOT, 32'h0);
+          plan_step(STEP_TILE, tensor, SNAPSHOT | CLEAR, 32'h8);
+          plan_step(STEP_TILE, 1 - tensor, SNAPSHOT, 32'h0);
+        end
+        plan_step(STEP_CLEAN, 0, 0, 0);
+        plan_step(STEP_COUNT, flag_positions[random_below(RNG_SEQ, 3)], 0, 9 + random_below(RNG_SEQ, 7));
+        plan_step(STEP_COUNT, flag_positions[random_below(RNG_SEQ, 3)], 1, 9 + random_below(RNG_SEQ, 7));
+        plan_step(STEP_TABLE, 64, 0, 0);
+        plan_step(STEP_TILE, 0, SNAPSHOT | CLEAR, 32'h8);
+        plan_step(STEP_TILE, 1, SNAPSHOT | CLEAR, 32'h8);
+      end
+      // a clean table record after a bad one
+      3:
+        for (int tensor = 0; tensor < 2; tensor++) begin
+          plan_bad_table(tensor);
+          plan_step(STEP_TILE, tensor, SNAPSHOT | CLEAR, 32'h8);
+          plan_step(STEP_CLEAN, 0, 0, 0);
+          plan_step(STEP_TABLE, 64, 0, 0);
+          plan_step(STEP_TILE, tensor, SNAPSHOT, 32'h0);
+          plan_step(STEP_TILE, 1 - tensor, SNAPSHOT, 32'h0);
+        end
+      // each CLEAR, then the next tile; a CLEAR with no tile after it stays clear
+      4:
+        for (int tensor = 0; tensor < 2; tensor++) begin
+          plan_bad_table(tensor);
+          plan_step(STEP_TILE, tensor, SNAPSHOT | CLEAR, 32'h8);
+          plan_step(STEP_TILE, tensor, SNAPSHOT | CLEAR, 32'h8);
+          plan_step(STEP_TILE, tensor, CLEAR, 32'h0);
+          plan_step(STEP_TILE, tensor, SNAPSHOT, 32'h8);
+          plan_step(STEP_TILE, 1 - tensor, SNAPSHOT | CLEAR, 32'h8);
+        end
+      // Table records cut short after 60, 56 and 52 beats take one to three
+      // tile records as table beats. A state A of 0x90 or more among them
+      // flags a tensor, and wgt_last is set each time.
+      5: begin
+        plan_step(STEP_CLEAN, 0, 0, 0);
+        plan_step(STEP_TABLE, 60, 0, 0);
+        plan_step(STEP_SWALLOW, 2 * random_below(RNG_SEQ, 4), 0, 0);
+        plan_step(STEP_CLOSE, 1, 0, 0);
+        plan_step(STEP_TILE, 0, SNAPSHOT | CLEAR, 32'hA);
+        plan_step(STEP_TILE, 1, SNAPSHOT | CLEAR, 32'h0);
+        plan_step(STEP_CLEAN, 0, 0, 0);
+        plan_step(STEP_TABLE, 56, 0, 0);
+        plan_step(STEP_SWALLOW, -1, 0, 0);
+        plan_step(STEP_SWALLOW, -1, 0, 0);
+        plan_step(STEP_CLOSE, 0, 0, 0);
+        plan_step(STEP_TILE, 0, SNAPSHOT | CLEAR, 32'h2);
+        plan_step(STEP_TILE, 1, SNAPSHOT | CLEAR, 32'h0);
+        plan_step(STEP_CLEAN, 0, 0, 0);
+        plan_step(STEP_TABLE, 52, 0, 0);
+        plan_step(STEP_SWALLOW, -1, 0, 0);
+        plan_step(STEP_SWALLOW, -1, 0, 0);
+        plan_step(STEP_SWALLOW, 2 * random_below(RNG_SEQ, 4) + 1, 0, 0);
+        plan_step(STEP_CLOSE, 2, 0, 0);
+        plan_step(STEP_TILE, 0, SNAPSHOT | CLEAR, 32'h2);
+        plan_step(STEP_TILE, 1, SNAPSHOT | CLEAR, 32'h8);
+        plan_step(STEP_CLEAN, 0, 0, 0);
+        plan_step(STEP_TABLE, 64, 0, 0);
+        plan_step(STEP_TILE, 0, 0, 0);
+        plan_step(STEP_TILE, 1, SNAPSHOT, 32'h0);
+      end
+      // a reference tile, then one per point of the sweep
+      6: begin
+        flag_tensor = random_below(RNG_SEQ, 2);
+        plan_bad_table(flag_tensor);
+        for (int t = 0; t < 3 + 2 * WINDOW_POINTS; t++)
+          plan_step(STEP_TILE, flag_tensor, 0, 0);
+      end
+      7: begin
+        flag_tensor = random_below(RNG_SEQ, 2);
+        plan_bad_table(flag_tensor);
+        plan_step(STEP_TILE, flag_tensor, 0, 0);
+        plan_step(STEP_TILE, flag_tensor, 0, 0);
+      end
+      // no table record: the tables and flags are those kept through the reset
+      default: begin
+        plan_step(STEP_TILE, flag_tensor, SNAPSHOT | CLEAR, 32'h8);
+        plan_step(STEP_TILE, 1 - flag_tensor, SNAPSHOT, 32'h0);
+      end
+    endcase
+  endfunction
+
+  function automatic void build_planned(input string name);
+    build_step step;
+    build_start(name);
+    while (plan.size() > 0) begin
+      step = plan.pop_front();
+      case (step.kind)
+        STEP_CLEAN: draft_clean();
+        STEP_EIGHT:
+          for (int word = 0; word < 256; word++)
+            for (int tensor = 0; tensor < 2; tensor++)
+              draft[word][16 * tensor +: 16] = {8'(random32(RNG_SEQ)), 4'd8, 4'(random32(RNG_SEQ))};
+        STEP_COUNT: draft_count(step.first, step.second, int'(step.third));
+        STEP_TABLE: add_table(step.first);
+        STEP_SWALLOW: add_swallowed_tile(step.first);
+        STEP_CLOSE: begin
+          close_short_table();
+          if (model_flag(0) != step.first[0] || model_flag(1) != step.first[1])
+            fail($sformatf("case %s: short table record flags %0d%0d, planned %0d%0d", name, model_flag(1), model_flag(0),
+                           step.first[1], step.first[0]));
+        end
+        default: void'(add_tile(step.first, step.second, step.third));
+      endcase
+    end
+    build_finish();
+  endfunction
+
+  // The capture edge keeps one phase to core_clk at every point, so the
+  // command crosses in the same number of core cycles each time. The first
+  // point picks a phase at least 60 ps from every core_clk edge for ten
+  // cfg_clk cycles, and later points stay within 40 ps of it.
+  real window_phase = -1.0;
+
+  function automatic bit capture_phase_fits(input real capture);
+    real phase;
+    phase = clock_phase(capture, core_start, period_ns);
+    if (window_phase >= 0.0)
+      return phase > window_phase - 0.04 && phase < window_phase + 0.04;
+    for (int k = 0; k < 10; k++) begin
+      phase = clock_phase(capture + real'(k) * CFG_PERIOD, core_start, period_ns);
+      if (phase < 0.06 || phase > period_ns - 0.06)
+        return 1'b0;
+    end
+    window_phase = clock_phase(capture, core_start, period_ns);
+    return 1'b1;
+  endfunction
+
+  // Cycles from step 0 to the cycle in which the command was applied, -1
+  // when it was applied before step 0, -2 when the counts fit neither. A
+  // command applied while the tile is busy loses that cycle's count.
+  function automatic int applied_after_start(input int command, input logic [31:0] cycles, input logic [31:0] second_cycles,
+                                             input logic [31:0] busy);
+    if (command == SNAPSHOT) begin
+      if (second_cycles == busy)
+        return cycles == 0 ? -1 : -2;
+      return second_cycles == busy - 1 ? int'(cycles) : -2;
+    end
+    if (cycles == busy)
+      return -1;
+    return cycles < busy ? int'(busy - 1 - cycles) : -2;
+  endfunction
+
+  function automatic string window_pattern(input logic [31:0] values [WINDOW_POINTS]);
+    string text;
+    text = "";
+    for (int i = 0; i < WINDOW_POINTS; i++)
+      text = {text, $sformatf("%0x", values[i])};
+    return text;
+  endfunction
+
+  int unstalled_snapshots = 0;
+
+  // no stalled cycle since the last CLEAR
+  function automatic void check_no_stall(input logic [31:0] values [8], input string what);
+    if (values[3] != 0 || values[4] != 0 || values[5] != 0 || values[6] != 0)
+      fail($sformatf("command_window: %s: stalls window %0d bank %0d scale %0d output %0d, so step 0 can be held back",
+                     what, values[3], values[4], values[5], values[6]));
+    unstalled_snapshots++;
+  endfunction
+
+  // SNAPSHOT and CLEAR applied in each cycle around a flagged tile's start.
+  // The ports show step 0 (through CYCLES) but not the tile start, so the
+  // sweep checks that each command gives one outcome before the tile start
+  // and the other from it on, and that both commands put the tile start
+  // exactly one cycle before step 0. That distance holds only while the stall
+  // is low, so every snapshot that covers a tile must show no stalled cycle.
+  // Each point lets the tile onto the weight stream `offset` core cycles
+  // after the first core_clk edge at or after the command frame's capture.
+  task automatic command_window_sweep();
+    int tile;
+    int command;
+    int sweep;
+    int point;
+    int offset;
+    int calibrated [2];
+    int offsets [2][WINDOW_POINTS];
+    logic [31:0] outcome [2][WINDOW_POINTS];
+    int start_before_step [2];
+    int changes;
+    int change_at;
+    int after_start;
+    real capture;
+    longint capture_cycle;
+    longint offer_cycle;
+    logic [31:0] busy;
+    logic [31:0] errors;
+    logic [31:0] cycles;
+    logic [31:0] second_errors;
+    logic [31:0] second_cycles;
+    logic [31:0] values [8];
+    wgt_gap_pct = 0;
+    act_gap_pct = 0;
+    scl_gap_pct = 0;
+    psum_ready_pct = 100;
+    wgt_step_limit = tile_first_beat[0];
+    start_case();
+    wait_weights(tile_first_beat[0]);
+    while (act_index < 256)
+      @(posedge core_clk);
+
+    // busy cycles of one tile from idle
+    run_command(CLEAR);
+    wgt_step_limit = tile_first_beat[1];
+    wait_results(results_per_tile);
+    #0.1;
+    run_command(SNAPSHOT);
+    read_snapshot(values);
+    busy = values[0];
+    errors = values[7];
+    if (errors != 32'h8)
+      fail($sformatf("command_window: ERRORS %0x after a flagged tile", errors));
+    check_no_stall(values, "the first tile");
+
+    // point -1 of each sweep lands the command well after step 0
+    tile = 1;
+    for (int step = 0; step < 2 * (WINDOW_POINTS + 1); step++) begin
+      sweep = step / (WINDOW_POINTS + 1);
+      point = step % (WINDOW_POINTS + 1) - 1;
+      command = sweep == 0 ? SNAPSHOT : CLEAR;
+      offset = point < 0 ? -40 : calibrated[sweep] - 2 + point;
+
+      run_command(CLEAR);
+      @(posedge cfg_clk);
+      #0.1;
+      capture = cfg_edge_time + 2.0 * CFG_PERIOD;
+      forever begin
+        capture_cycle = longint'($floor((capture - core_start) / period_ns)) + 2;
+        if (capture_cycle + offset > core_cycle + 3 && capture_phase_fits(capture))
+          break;
+        capture += CFG_PERIOD;
+      end
+      offer_cycle = capture_cycle + offset;
+      fork
+        begin
+          #(capture - 2.0 * CFG_PERIOD + 0.1 - $realtime);
+          send_command(command);
+        end
+        begin
+          while (core_cycle < offer_cycle - 1)
+            @(posedge core_clk);
+          #0.1;
+          wgt_step_limit = tile + 1 < tile_total ? tile_first_beat[tile + 1] : -1;
+        end
+      join
+      finish_command(command);
+      if (ring_capture_time[write_tag] < capture - 0.001 || ring_capture_time[write_tag] > capture + 0.001)
+        fail("command frame not captured at the planned edge");
+      wait_results(results_per_tile * (tile + 1));
+      #0.1;
+      tile++;
+
+      // a SNAPSHOT is read and repeated, a CLEAR is followed by one
+      if (command == CLEAR)
+        run_command(SNAPSHOT);
+      read_snapshot(values);
+      errors = values[7];
+      cycles = values[0];
+      second_errors = 32'h8;
+      second_cycles = '0;
+      if (command == SNAPSHOT) begin
+        run_command(SNAPSHOT);
+        read_snapshot(values);
+        second_errors = values[7];
+        second_cycles = values[0];
+      end
+      check_no_stall(values, $sformatf("COMMAND %0d at offset %0d", command, offset));
+      after_start = applied_after_start(command, cycles, second_cycles, busy);
+      if (after_start == -2 || (point < 0 && after_start < 0))
+        fail($sformatf("command_window: COMMAND %0d at offset %0d: CYCLES %0d and %0d do not fit a tile of %0d busy cycles applied after step 0",
+                       command, offset, cycles, second_cycles, busy));
+      if (point < 0) begin
+        calibrated[sweep] = after_start + offset;
+        continue;
+      end
+      offsets[sweep][point] = offset;
+      outcome[sweep][point] = errors;
+      if (after_start >= 0 && after_start + offset != calibrated[sweep])
+        fail($sformatf("command_window: COMMAND %0d applied %0d cycles after step 0 at offset %0d, expected %0d",
+                       command, after_start, offset, calibrated[sweep] - offset));
+      if ((errors != 32'h0 && errors != 32'h8) || second_errors != 32'h8)
+        fail($sformatf("command_window: COMMAND %0d at offset %0d gives ERRORS %0x, then %0x", command, offset, errors, second_errors));
+      if (point < WINDOW_POINTS - 1)
+        continue;
+
+      // SNAPSHOT holds bit 3 until it is applied in the tile start's cycle,
+      // CLEAR leaves it set until it is applied in that cycle
+      changes = 0;
+      change_at = -1;
+      for (int i = 1; i < WINDOW_POINTS; i++)
+        if (outcome[sweep][i] != outcome[sweep][i - 1]) begin
+          changes++;
+          change_at = i;
+        end
+      $display("command_window: COMMAND %0d at offsets %0d to %0d gives ERRORS %s, step 0 at offset %0d",
+               command, offsets[sweep][0], offset, window_pattern(outcome[sweep]), calibrated[sweep]);
+      if (changes != 1 || outcome[sweep][0] != (command == SNAPSHOT ? 32'h8 : 32'h0))
+        fail($sformatf("command_window: COMMAND %0d gives ERRORS %s", command, window_pattern(outcome[sweep])));
+      start_before_step[sweep] = offsets[sweep][command == SNAPSHOT ? change_at : change_at - 1] - calibrated[sweep];
+    end
+    if (start_before_step[0] != 1 || start_before_step[1] != 1)
+      fail($sformatf("command_window: SNAPSHOT puts the tile start %0d cycles before step 0 and CLEAR %0d, expected 1",
+                     start_before_step[0], start_before_step[1]));
+    wgt_step_limit = -1;
+    wait_case_done(20000);
+    $display("command_window: %0d cycle from the tile start to step 0, no stalled cycle in %0d snapshots",
+             start_before_step[0], unstalled_snapshots);
+  endtask
+
+  // The reset falls about when the second flagged tile starts.
+  task automatic table_flag_reset(input bit core, input bit cfg);
+    logic [31:0] errors;
+    wgt_step_limit = tile_first_beat[1];
+    start_case();
+    wait_results(results_per_tile);
+    #0.1;
+    run_command(SNAPSHOT);
+    expect_register(REG_ERRORS, 32'h8, "table_flag: ERRORS after a flagged tile");
+
+    wgt_step_limit = -1;
+    wait_weights(tile_first_beat[1] + 2);
+    repeat (random_below(RNG_SEQ, 6))
+      @(posedge core_clk);
+    pulse_reset(core, cfg, "");
+    if (!core)
+      wait_case_done(20000);
+    // the cfg end of the command crossing leaves a core reset at the third cfg_clk edge
+    repeat (3)
+      @(posedge cfg_clk);
+    #0.1;
+    run_command(SNAPSHOT);
+    register_read(REG_ERRORS, errors);
+    if (errors != (core ? 32'h0 : 32'h8))
+      fail($sformatf("table_flag: ERRORS %0x after the reset", errors));
+    if (!core)
+      run_command(CLEAR);
+    $display("table_flag: tensor %0d flagged, ERRORS %0x after the %s reset", flag_tensor, errors,
+             core && cfg ? "core and cfg" : core ? "core" : "cfg");
+  endtask
+
+  function automatic string phase_summary(input int phase);
+    case (phase)
+      0: return "counts 9 to 15 in words 0, 129 and 255 of each tensor, each seen at the next tile";
+      1: return "a table with every count at 8 and one with 8 in words 0, 129 and 255 leave ERRORS 0";
+      2: return "a bad table of one tensor leaves the other tensor's tiles unflagged, both ways";
+      3: return "a clean table record after a bad one leaves ERRORS 0 after a CLEAR";
+      4: return "after each CLEAR the next tile with the bad tensor sets ERRORS bit 3 again";
+      5: return "a state A of 0x90 or more in tile records taken as table beats sets table_count with wgt_last";
+      6: return "SNAPSHOT in the tile start's cycle, one before step 0, holds ERRORS 0, CLEAR in that cycle leaves 0";
+      7: return "ERRORS bit 3 set before the reset";
+      default: return "the tile after the reset sets ERRORS bit 3 again with the kept tables";
+    endcase
+  endfunction
+
+  task automatic run_flag_phase(input int phase, input bit core, input bit cfg);
+    plan_phase(phase);
+    build_planned(phase_name(phase));
+    case (phase)
+      PHASE_COMMAND_WINDOW: command_window_sweep();
+      PHASE_TABLE_FLAG: table_flag_reset(core, cfg);
+      default: run_built_case(phase_name(phase));
+    endcase
+    $display("phase %s: %s", phase_name(phase), phase_summary(phase));
+  endtask
+
   // watchdog, about twice the longest run
   real time_limit = 100000.0;
 
@@ -2101,9 +2850,21 @@
       "reset_core": test_reset(1'b1, 1'b0);
       "reset_cfg": test_reset(1'b0, 1'b1);
       "reset_both": test_reset(1'b1, 1'b1);
+      "table_count": ;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // table flag phases: all of them after the register ring's run, the
+    // last two after each reset run
+    if (test_name == "ring" || test_name == "table_count")
+      last_flag_phase = PHASE_COMMAND_WINDOW;
+    if (test_name == "reset_core" || test_name == "reset_cfg" || test_name == "reset_both") begin
+      first_flag_phase = PHASE_TABLE_FLAG;
+      last_flag_phase = PHASE_TABLE_FLAG_KEPT;
+    end
+    for (int phase = first_flag_phase; phase <= last_flag_phase; phase++)
+      run_flag_phase(phase, test_name != "reset_cfg", test_name != "reset_core");
+
     repeat (4) @(posedge cfg_clk);
     if (ring_queue.size() != 0)
       fail("register ring frames left unsent");
