Stream window: the lanes' initial states and the table write word on clock gates.
Breakdown row: u_window.pending_states_q and u_window.table_data_q
(runs/power_1_4.rst, register groups clocked while their value does not change).

diff -ru a/rtl/stream_window.v b/rtl/stream_window.v
--- a/rtl/stream_window.v
+++ b/rtl/stream_window.v
@@ -261,7 +261,17 @@
     end
   end
 
-  always @(posedge clk) begin
+  // the lanes' initial states change once a tile
+  wire states_clk;
+
+  clock_gate u_states_gate (
+    .clk(clk),
+    .en(take_state),
+    .test_en(test_en),
+    .gclk(states_clk)
+  );
+
+  always @(posedge states_clk) begin
     if (take_state) begin
       pending_states_q <= beat[16*LANES-1:0];
     end
@@ -288,7 +298,17 @@
     end
   end
 
-  always @(posedge clk) begin
+  // table words move only while a table record streams in
+  wire table_clk;
+
+  clock_gate u_table_gate (
+    .clk(clk),
+    .en(table_step),
+    .test_en(test_en),
+    .gclk(table_clk)
+  );
+
+  always @(posedge table_clk) begin
     if (table_step) begin
       table_address_q <= {table_beat_q, table_word_q};
       table_data_q <= beat[32*table_word_q +: 32];
