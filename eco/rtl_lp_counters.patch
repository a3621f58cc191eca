Register node: the event counters and their snapshots on clock gates.
Breakdown row: u_config.g_counter[*].count and .snapshot (runs/power_1_4.rst,
register groups clocked while their value does not change).

diff -ru a/rtl/config_node.v b/rtl/config_node.v
--- a/rtl/config_node.v
+++ b/rtl/config_node.v
@@ -22,7 +22,8 @@
   input err_wgt_last,
   input err_act_last,
   input err_table_count,
-  input err_refill_count
+  input err_refill_count,
+  input test_en
 );
 
   localparam [31:0] ENGINE_ID = 32'h47454D56;
@@ -121,6 +122,16 @@
     .q(acknowledge_sync)
   );
 
+  // snapshot registers, clocked only when a snapshot is applied
+  wire snapshot_clk;
+
+  clock_gate u_snapshot_gate (
+    .clk(core_clk),
+    .en(apply_snapshot),
+    .test_en(test_en),
+    .gclk(snapshot_clk)
+  );
+
   // event counters
   // The event of the cycle in which a command is applied is not counted.
   wire [COUNTERS-1:0] events = {ev_stall_output, ev_stall_scale, ev_stall_bank, ev_stall_window, ev_tile_done, ev_advance, ev_busy};
@@ -132,8 +143,17 @@
     for (i = 0; i < COUNTERS; i = i + 1) begin : g_counter
       reg [31:0] count;
       reg [31:0] snapshot;
+      wire count_clk;
+
+      // the gate opens on every cycle that can change the count
+      clock_gate u_gate (
+        .clk(core_clk),
+        .en(~core_rst_n | apply_clear | events[i]),
+        .test_en(test_en),
+        .gclk(count_clk)
+      );
 
-      always @(posedge core_clk) begin
+      always @(posedge count_clk) begin
         if (!core_rst_n) begin
           count <= 32'd0;
         end else if (apply_clear) begin
@@ -143,7 +163,7 @@
         end
       end
 
-      always @(posedge core_clk) begin
+      always @(posedge snapshot_clk) begin
         if (apply_snapshot) begin
           snapshot <= count;
         end
@@ -167,7 +187,7 @@
     end
   end
 
-  always @(posedge core_clk) begin
+  always @(posedge snapshot_clk) begin
     if (apply_snapshot) begin
       errors_snapshot <= errors;
     end
diff -ru a/rtl/gemv_engine.v b/rtl/gemv_engine.v
--- a/rtl/gemv_engine.v
+++ b/rtl/gemv_engine.v
@@ -349,7 +349,8 @@
     .err_wgt_last(err_wgt_last),
     .err_act_last(err_act_last),
     .err_table_count(err_table_count),
-    .err_refill_count(err_refill_count)
+    .err_refill_count(err_refill_count),
+    .test_en(scan_en)
   );
 
   // every lane ends each group in the same cycle
