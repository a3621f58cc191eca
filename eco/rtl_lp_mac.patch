MAC lanes: the group sums and the shadow chain on clock gates that stay shut
while their next value equals their own.
Breakdown rows: u_lane[*].u_mac.sum_q and u_lane[*].u_mac.shadow_q (runs/power_1_4.rst,
register groups clocked while their value does not change).

diff -ru a/rtl/mac_lane.v b/rtl/mac_lane.v
--- a/rtl/mac_lane.v
+++ b/rtl/mac_lane.v
@@ -117,19 +117,43 @@
 
   // shadow registers shift one place east every cycle and take the group
   // sums in parallel at the end of a group
-  always @(posedge mac_clk) begin
+  // A group sum holds while its products are zero, and the shadow chain
+  // while it and its input hold only zeros, so each has a gate of its own
+  // that stays shut then.
+  wire sum_changes = product_valid_q & (product_first_q | (|product_q));
+  wire shadow_changes = (product_valid_q & product_last_q) | (|shadow_q) | (|chain_in);
+  wire sum_clk;
+  wire shadow_clk;
+
+  clock_gate u_sum_gate (
+    .clk(clk),
+    .en(~rst_n | (advance_q & sum_changes)),
+    .test_en(test_en),
+    .gclk(sum_clk)
+  );
+
+  clock_gate u_shadow_gate (
+    .clk(clk),
+    .en(~rst_n | (advance_q & shadow_changes)),
+    .test_en(test_en),
+    .gclk(shadow_clk)
+  );
+
+  always @(posedge sum_clk) begin
     if (!rst_n) begin
       sum_q <= 68'd0;
+    end else if (product_valid_q) begin
+      sum_q <= sum_next;
+    end
+  end
+
+  always @(posedge shadow_clk) begin
+    if (!rst_n) begin
       shadow_q <= 68'd0;
+    end else if (product_valid_q && product_last_q) begin
+      shadow_q <= sum_next;
     end else begin
-      if (product_valid_q) begin
-        sum_q <= sum_next;
-      end
-      if (product_valid_q && product_last_q) begin
-        shadow_q <= sum_next;
-      end else begin
-        shadow_q <= {shadow_q[50:0], chain_in};
-      end
+      shadow_q <= {shadow_q[50:0], chain_in};
     end
   end
 
