diff -ruN a/rtl/config_node.v b/rtl/config_node.v
--- a/rtl/config_node.v
+++ b/rtl/config_node.v
@@ -21,13 +21,14 @@
   input err_record_type,
   input err_wgt_last,
   input err_act_last,
-  input err_table_count
+  input err_table_count,
+  input err_refill_count
 );
 
   localparam [31:0] ENGINE_ID = 32'h47454D56;
   localparam [3:0] LANE_COUNT = LANES[3:0];
   // release number in PARAM bits 7:4; releases 1.0 and 1.1 read 0 there
-  localparam [3:0] REVISION = 4'd2;
+  localparam [3:0] REVISION = 4'd4;
   localparam COUNTERS = 7;
 
   // frame fields
@@ -153,16 +154,16 @@
   endgenerate
 
   // sticky error bits
-  reg [3:0] errors;
-  reg [3:0] errors_snapshot;
+  reg [4:0] errors;
+  reg [4:0] errors_snapshot;
 
   always @(posedge core_clk) begin
     if (!core_rst_n) begin
-      errors <= 4'd0;
+      errors <= 5'd0;
     end else if (apply_clear) begin
-      errors <= 4'd0;
+      errors <= 5'd0;
     end else begin
-      errors <= errors | {err_table_count, err_act_last, err_wgt_last, err_record_type};
+      errors <= errors | {err_refill_count, err_table_count, err_act_last, err_wgt_last, err_record_type};
     end
   end
 
@@ -187,7 +188,7 @@
       3'd4: snapshot_value = snapshots[159:128];
       3'd5: snapshot_value = snapshots[191:160];
       3'd6: snapshot_value = snapshots[223:192];
-      default: snapshot_value = {28'd0, errors_snapshot};
+      default: snapshot_value = {27'd0, errors_snapshot};
     endcase
   end
 
diff -ruN a/rtl/gemv_engine.v b/rtl/gemv_engine.v
--- a/rtl/gemv_engine.v
+++ b/rtl/gemv_engine.v
@@ -86,6 +86,7 @@
   wire advance_next;
   wire tables_free;
   wire tile_start;
+  wire tile_end;
   wire window_short;
   wire scale_short;
   wire output_short;
@@ -124,6 +125,7 @@
     .advance_next(advance_next),
     .tables_free(tables_free),
     .tile_start(tile_start),
+    .tile_end(tile_end),
     .ev_busy(ev_busy),
     .ev_advance(ev_advance),
     .ev_stall_window(ev_stall_window),
@@ -143,6 +145,7 @@
   wire err_record_type;
   wire err_wgt_last;
   wire err_act_last;
+  wire err_refill_count;
 
   stream_window #(
     .LANES(LANES)
@@ -157,6 +160,7 @@
     .requests(requests),
     .grant_next(read_next),
     .load_next(load_next),
+    .tile_end(tile_end),
     .tables_free(tables_free),
     .refill_words(refill_words),
     .pending_valid(pending_valid),
@@ -170,7 +174,8 @@
     .table_flags(table_flags),
     .window_short(window_short),
     .record_type_error(err_record_type),
-    .wgt_last_error(err_wgt_last)
+    .wgt_last_error(err_wgt_last),
+    .refill_count_error(err_refill_count)
   );
 
   // activation banks and broadcast
@@ -343,7 +348,8 @@
     .err_record_type(err_record_type),
     .err_wgt_last(err_wgt_last),
     .err_act_last(err_act_last),
-    .err_table_count(err_table_count)
+    .err_table_count(err_table_count),
+    .err_refill_count(err_refill_count)
   );
 
   // every lane ends each group in the same cycle
diff -ruN a/rtl/stream_window.v b/rtl/stream_window.v
--- a/rtl/stream_window.v
+++ b/rtl/stream_window.v
@@ -11,6 +11,7 @@
   input [LANES-1:0] requests,
   input grant_next,
   input load_next,
+  input tile_end,
   input tables_free,
   output [16*LANES-1:0] refill_words,
   output pending_valid,
@@ -24,7 +25,8 @@
   output [1:0] table_flags,
   output window_short,
   output record_type_error,
-  output wgt_last_error
+  output wgt_last_error,
+  output refill_count_error
 );
 
   localparam [2:0] PARSE_HEADER = 3'd0;
@@ -32,6 +34,7 @@
   localparam [2:0] PARSE_REFILL = 3'd2;
   localparam [2:0] PARSE_TABLE = 3'd3;
   localparam [2:0] PARSE_DROP = 3'd4;
+  localparam [2:0] PARSE_SKIP = 3'd5;
   localparam [3:0] LANE_COUNT = LANES;
 
   // ingress, two beats so that a registered ready keeps the full rate
@@ -68,6 +71,7 @@
 
   reg consume;
   reg push;
+  reg skip;
   reg take_header;
   reg take_state;
   reg table_step;
@@ -78,6 +82,7 @@
   always @(*) begin
     consume = 1'b0;
     push = 1'b0;
+    skip = 1'b0;
     take_header = 1'b0;
     take_state = 1'b0;
     table_step = 1'b0;
@@ -122,6 +127,20 @@
             parse_next = PARSE_HEADER;
           end
         end
+        // drop the rest of the record once its tile has ended
+        if (tile_end && !pending_valid_q && parse_next == PARSE_REFILL) begin
+          parse_next = PARSE_SKIP;
+        end
+      end
+      PARSE_SKIP: begin
+        if (beat_valid) begin
+          consume = 1'b1;
+          skip = 1'b1;
+          last_error = beat_last != (beats_left_q == 10'd1);
+          if (beats_left_q == 10'd1) begin
+            parse_next = PARSE_HEADER;
+          end
+        end
       end
       PARSE_TABLE: begin
         if (beat_valid && table_ready) begin
@@ -222,6 +241,9 @@
       if (push) begin
         beats_left_q <= beats_left_q - 10'd1;
       end
+      if (skip) begin
+        beats_left_q <= beats_left_q - 10'd1;
+      end
       if (take_state) begin
         pending_valid_q <= 1'b1;
       end else if (load_q) begin
@@ -292,12 +314,14 @@
 
   assign table_flags = table_flags_q;
 
-  // window of four beats; a record starts on a beat boundary, so its
-  // padding is skipped when the next tile loads
+  // window of four beats; a record starts on a beat boundary, so the next
+  // tile's load skips what is left of the record and its padding
   wire [127:0] slot_q [0:3];
   reg [1:0] tail_q;
   reg [4:0] head_q;
   reg [11:0] remaining_q;
+  reg [1:0] load_slot_q;
+  reg [5:0] load_cut_q;
 
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -369,9 +393,6 @@
     end
   endgenerate
   wire [3:0] remaining_limit = (near_q >= LANES) ? LANE_COUNT : near_q[3:0];
-  wire [2:0] realign = 3'd0 - head_q[2:0];
-  wire [2:0] padding = load_q ? realign : 3'd0;
-  wire [4:0] head_aligned = {head_q[4:3] + {1'b0, |head_q[2:0]}, 3'd0};
   wire far_left = remaining_q >= 3 * LANES;
 
   // grant count, next head and words left for every request count, from
@@ -387,7 +408,7 @@
     for (lane = 0; lane <= LANES; lane = lane + 1) begin : u_head
       wire [4:0] near_left = remaining_q[4:0] - {1'b0, granted_for[lane]};
       assign granted_for[lane] = (lane < remaining_limit) ? lane : remaining_limit;
-      assign head_for[lane] = load_q ? head_aligned : head_q + {1'b0, granted_for[lane]};
+      assign head_for[lane] = load_q ? {load_slot_q, 3'd0} : head_q + {1'b0, granted_for[lane]};
       assign slot_select_for[lane] = 4'b0001 << head_for[lane][4:3];
       assign rotate_select_for[lane] = 8'b00000001 << head_for[lane][2:0];
       assign near_for[lane] = (far_left || near_left >= NEAR_LIMIT) ? NEAR_LIMIT : near_left;
@@ -416,7 +437,7 @@
     end
   end
   wire [5:0] level_pushed = level_q + (push ? 6'd8 : 6'd0);
-  wire [5:0] level_next = level_pushed - {2'd0, granted} - {3'd0, padding};
+  wire [5:0] level_next = load_q ? level_pushed - load_cut_q : level_pushed - {2'd0, granted};
   wire [11:0] remaining_next = load_q ? pending_words_q : remaining_q - {8'd0, granted};
   wire [4:0] near_loaded = (pending_words_q >= {7'd0, NEAR_LIMIT}) ? NEAR_LIMIT : pending_words_q[4:0];
   wire [4:0] near_next = load_q ? near_loaded : near_chosen_next;
@@ -438,8 +459,8 @@
   genvar threshold;
   generate
     for (lane = 0; lane <= LANES; lane = lane + 1) begin : u_level
-      wire [6:0] level_after = {1'b0, level_pushed} - {3'd0, granted_for[lane]} - {4'd0, padding};
-      assign near_chosen[lane] = load_q ? near_loaded : near_for[lane];
+      wire [6:0] level_after = {1'b0, level_pushed} - {3'd0, granted_for[lane]};
+      assign near_chosen[lane] = near_for[lane];
       assign under_near_for[lane] = level_after < {2'd0, near_chosen[lane]};
       assign under_near_pushed_for[lane] = level_after + 7'd8 < {2'd0, near_chosen[lane]};
       for (threshold = 0; threshold < THRESHOLDS; threshold = threshold + 1) begin : u_below
@@ -452,6 +473,23 @@
     end
   endgenerate
 
+  // A load grants nothing, so the level compares after a load are formed
+  // apart from the grant terms, from registers only.
+  wire [6:0] level_loaded_cut = {1'b0, level_pushed} - {1'b0, load_cut_q};
+  wire under_near_loaded = level_loaded_cut < {2'd0, near_loaded};
+  wire under_near_pushed_loaded = level_loaded_cut + 7'd8 < {2'd0, near_loaded};
+  wire [THRESHOLDS-1:0] below_loaded;
+
+  generate
+    for (threshold = 0; threshold < THRESHOLDS; threshold = threshold + 1) begin : u_below_loaded
+      if (threshold == 0) begin : u_none
+        assign below_loaded[threshold] = 1'b0;
+      end else begin : u_some
+        assign below_loaded[threshold] = level_loaded_cut < threshold;
+      end
+    end
+  endgenerate
+
   reg [THRESHOLDS-1:0] below_chosen;
   integer pick_level;
 
@@ -468,9 +506,9 @@
       under_near_q <= 1'b0;
       under_near_pushed_q <= 1'b0;
     end else begin
-      below_q <= below_chosen;
-      under_near_q <= |(exactly & under_near_for);
-      under_near_pushed_q <= |(exactly & under_near_pushed_for);
+      below_q <= load_q ? below_loaded : below_chosen;
+      under_near_q <= load_q ? under_near_loaded : |(exactly & under_near_for);
+      under_near_pushed_q <= load_q ? under_near_pushed_loaded : |(exactly & under_near_pushed_for);
     end
   end
 
@@ -486,9 +524,11 @@
     end
   endgenerate
 
-  wire [6:0] level_loaded = {1'b0, level_pushed} - {4'd0, realign};
+  // a beat pushed in the load cycle lands beyond the cut and covers the first
+  // step alone, so the load term is formed from the level before the push
+  wire [6:0] level_loaded = {1'b0, level_q} - {1'b0, load_cut_q};
   wire [3:0] words_first = (pending_words_q >= LANES) ? LANE_COUNT : pending_words_q[3:0];
-  wire short_at_load = level_loaded < {3'd0, words_first};
+  wire short_at_load = ~push & (level_loaded < {3'd0, words_first});
 
   // short_for rises with the grant count, so the largest count reached decides
   wire [LANES:0] least_lanes = least[LANES:0];
@@ -513,6 +553,63 @@
     end
   end
 
+  // the next load's head and cut, formed from registers at least a cycle
+  // before that load, so that the skip reaches the grant loop only through
+  // them. When the tile ends, the cut runs to the beat boundary after the
+  // record's last word. While the rest of the record is dropped, every word
+  // in the window is the record's, nothing moves, and the whole level is cut.
+  wire [5:0] record_span = {3'd0, head_q[2:0]} + remaining_q[5:0];
+  wire [5:0] record_end = {record_span[5:3] + {2'd0, |record_span[2:0]}, 3'd0};
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      load_slot_q <= 2'd0;
+      load_cut_q <= 6'd0;
+    end else if (parse_q == PARSE_SKIP) begin
+      load_slot_q <= tail_q;
+      load_cut_q <= level_q;
+    end else if (tile_end) begin
+      load_slot_q <= head_q[4:3] + record_end[4:3];
+      load_cut_q <= record_end - {3'd0, head_q[2:0]};
+    end
+  end
+
+  // refill_count, from a request refused during the tile or words of the
+  // record left at its end. The grant cycle's request count and word limit
+  // are registered and compared a cycle later, away from the late requests.
+  reg [LANES:1] request_count_q;
+  reg [3:0] word_limit_q;
+  reg record_short_q;
+  reg refill_error_q;
+
+  wire [LANES:1] beyond_limit;
+
+  generate
+    for (lane = 1; lane <= LANES; lane = lane + 1) begin : u_beyond
+      assign beyond_limit[lane] = word_limit_q < lane;
+    end
+  endgenerate
+
+  wire refused = |(request_count_q & beyond_limit);
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      request_count_q <= {LANES{1'b0}};
+      record_short_q <= 1'b0;
+      refill_error_q <= 1'b0;
+    end else begin
+      request_count_q <= exactly[LANES:1];
+      record_short_q <= (record_short_q | refused) & ~tile_end;
+      refill_error_q <= tile_end & (record_short_q | refused | (remaining_q != 12'd0));
+    end
+  end
+
+  always @(posedge clk) begin
+    word_limit_q <= remaining_limit;
+  end
+
+  assign refill_count_error = refill_error_q;
+
   // each slot is written through its own clock gate
   generate
     for (word = 0; word < 4; word = word + 1) begin : u_slot_write
@@ -622,6 +719,13 @@
       assert (near_q == ((remaining_q >= {7'd0, NEAR_LIMIT}) ? NEAR_LIMIT : remaining_q[4:0]));
       assert (rotate_select_q[0] == 8'b00000001 << head_q[2:0]);
       assert (exactly == ({{LANES{1'b0}}, 1'b1} << requested));
+      assert ({head_q[4:0] + level_q[4:0]} == {tail_q, 3'd0});
+      assert (!(load_q && load_cut_q > level_q));
+      assert (!(load_q && {load_slot_q, 3'd0} != head_q + load_cut_q[4:0]));
+      assert (!(tile_end && parse_next != PARSE_SKIP && remaining_q > {6'd0, level_pushed}));
+      assert (!(tile_end && parse_next != PARSE_SKIP && {1'b0, record_end} > {3'd0, head_q[2:0]} + level_pushed));
+      assert (!(parse_q != PARSE_SKIP && parse_next == PARSE_SKIP && !tile_end));
+      assert (!(parse_q == PARSE_SKIP && (pending_valid_q || load_q || grant_q)));
     end
   end
 
diff -ruN a/rtl/tile_control.v b/rtl/tile_control.v
--- a/rtl/tile_control.v
+++ b/rtl/tile_control.v
@@ -16,6 +16,7 @@
   output advance_next,
   output tables_free,
   output tile_start,
+  output tile_end,
   output ev_busy,
   output ev_advance,
   output ev_stall_window,
@@ -76,6 +77,7 @@
 
   assign tables_free = free_q;
   assign tile_start = load_q;
+  assign tile_end = finishing;
 
   // counter events
   assign ev_busy = running_q | drain_busy | output_busy;
