diff -ruN a/rtl/config_node.v b/rtl/config_node.v
--- a/rtl/config_node.v
+++ b/rtl/config_node.v
@@ -20,7 +20,8 @@
   input ev_tile_done,
   input err_record_type,
   input err_wgt_last,
-  input err_act_last
+  input err_act_last,
+  input err_table_count
 );
 
   localparam [31:0] ENGINE_ID = 32'h47454D56;
@@ -150,16 +151,16 @@
   endgenerate
 
   // sticky error bits
-  reg [2:0] errors;
-  reg [2:0] errors_snapshot;
+  reg [3:0] errors;
+  reg [3:0] errors_snapshot;
 
   always @(posedge core_clk) begin
     if (!core_rst_n) begin
-      errors <= 3'd0;
+      errors <= 4'd0;
     end else if (apply_clear) begin
-      errors <= 3'd0;
+      errors <= 4'd0;
     end else begin
-      errors <= errors | {err_act_last, err_wgt_last, err_record_type};
+      errors <= errors | {err_table_count, err_act_last, err_wgt_last, err_record_type};
     end
   end
 
@@ -184,7 +185,7 @@
       3'd4: snapshot_value = snapshots[159:128];
       3'd5: snapshot_value = snapshots[191:160];
       3'd6: snapshot_value = snapshots[223:192];
-      default: snapshot_value = {29'd0, errors_snapshot};
+      default: snapshot_value = {28'd0, errors_snapshot};
     endcase
   end
 
diff -ruN a/rtl/gemv_engine.v b/rtl/gemv_engine.v
--- a/rtl/gemv_engine.v
+++ b/rtl/gemv_engine.v
@@ -85,6 +85,7 @@
   wire read_next;
   wire advance_next;
   wire tables_free;
+  wire tile_start;
   wire window_short;
   wire scale_short;
   wire output_short;
@@ -122,6 +123,7 @@
     .read_next(read_next),
     .advance_next(advance_next),
     .tables_free(tables_free),
+    .tile_start(tile_start),
     .ev_busy(ev_busy),
     .ev_advance(ev_advance),
     .ev_stall_window(ev_stall_window),
@@ -137,6 +139,7 @@
   wire table_write;
   wire [7:0] table_address;
   wire [31:0] table_data;
+  wire [1:0] table_flags;
   wire err_record_type;
   wire err_wgt_last;
   wire err_act_last;
@@ -164,6 +167,7 @@
     .table_write(table_write),
     .table_address(table_address),
     .table_data(table_data),
+    .table_flags(table_flags),
     .window_short(window_short),
     .record_type_error(err_record_type),
     .wgt_last_error(err_wgt_last)
@@ -312,6 +316,9 @@
     .tile_done(ev_tile_done)
   );
 
+  // tile start on a flagged table
+  wire err_table_count = tile_start & (pending_tensor ? table_flags[1] : table_flags[0]);
+
   // register ring node, registers and counters
   config_node #(
     .LANES(LANES)
@@ -335,7 +342,8 @@
     .ev_tile_done(ev_tile_done),
     .err_record_type(err_record_type),
     .err_wgt_last(err_wgt_last),
-    .err_act_last(err_act_last)
+    .err_act_last(err_act_last),
+    .err_table_count(err_table_count)
   );
 
   // every lane ends each group in the same cycle
diff -ruN a/rtl/stream_window.v b/rtl/stream_window.v
--- a/rtl/stream_window.v
+++ b/rtl/stream_window.v
@@ -21,6 +21,7 @@
   output table_write,
   output [7:0] table_address,
   output [31:0] table_data,
+  output [1:0] table_flags,
   output window_short,
   output record_type_error,
   output wgt_last_error
@@ -276,6 +277,21 @@
   assign table_address = table_address_q;
   assign table_data = table_data_q;
 
+  // table flags, with no reset because they follow the tables through a
+  // core reset
+  reg [1:0] table_flags_q;
+
+  wire count_high_0 = table_data_q[7] & (|table_data_q[6:4]);
+  wire count_high_1 = table_data_q[23] & (|table_data_q[22:20]);
+
+  always @(posedge clk) begin
+    if (table_write_q) begin
+      table_flags_q <= ((table_address_q == 8'd0) ? 2'b00 : table_flags_q) | {count_high_1, count_high_0};
+    end
+  end
+
+  assign table_flags = table_flags_q;
+
   // window of four beats; a record starts on a beat boundary, so its
   // padding is skipped when the next tile loads
   wire [127:0] slot_q [0:3];
diff -ruN a/rtl/tile_control.v b/rtl/tile_control.v
--- a/rtl/tile_control.v
+++ b/rtl/tile_control.v
@@ -15,6 +15,7 @@
   output read_next,
   output advance_next,
   output tables_free,
+  output tile_start,
   output ev_busy,
   output ev_advance,
   output ev_stall_window,
@@ -74,6 +75,7 @@
   end
 
   assign tables_free = free_q;
+  assign tile_start = load_q;
 
   // counter events
   assign ev_busy = running_q | drain_busy | output_busy;
