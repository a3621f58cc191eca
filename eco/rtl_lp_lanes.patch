Decode lanes: the second initial state on a clock gate of its own.
Breakdown row: u_lane[*].u_decode.second_q (runs/power_1_4.rst, register
groups clocked while their value does not change).

diff -ru a/rtl/decode_lane.v b/rtl/decode_lane.v
--- a/rtl/decode_lane.v
+++ b/rtl/decode_lane.v
@@ -88,7 +88,6 @@
   always @(posedge lane_clk) begin
     if (!rst_n) begin
       address_q <= 8'd0;
-      second_q <= 8'd0;
       first_q <= 1'b0;
       tensor_q <= 1'b0;
       buffer_q <= 40'd0;
@@ -98,7 +97,6 @@
       weight_q <= 4'd0;
     end else if (load_q) begin
       address_q <= initial_states[7:0];
-      second_q <= initial_states[15:8];
       first_q <= 1'b1;
       tensor_q <= initial_tensor;
       buffer_q <= 40'd0;
@@ -118,6 +116,24 @@
     end
   end
 
+  // the second state changes only at a load
+  wire second_clk;
+
+  clock_gate u_second_gate (
+    .clk(clk),
+    .en(load_q | ~rst_n),
+    .test_en(test_en),
+    .gclk(second_clk)
+  );
+
+  always @(posedge second_clk) begin
+    if (!rst_n) begin
+      second_q <= 8'd0;
+    end else if (load_q) begin
+      second_q <= initial_states[15:8];
+    end
+  end
+
   assign request = request_q;
   assign weight = weight_q;
 
