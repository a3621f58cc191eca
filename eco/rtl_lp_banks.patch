Activation banks: the write word on a clock gate.
Breakdown row: u_banks.write_data_q (runs/power_1_4.rst, register groups
clocked while their value does not change).

diff -ru a/rtl/activation_banks.v b/rtl/activation_banks.v
--- a/rtl/activation_banks.v
+++ b/rtl/activation_banks.v
@@ -82,7 +82,17 @@
     end
   end
 
-  always @(posedge clk) begin
+  // the write word moves only while a bank loads
+  wire write_clk;
+
+  clock_gate u_write_gate (
+    .clk(clk),
+    .en(accept),
+    .test_en(test_en),
+    .gclk(write_clk)
+  );
+
+  always @(posedge write_clk) begin
     if (accept) begin
       write_data_q <= act_tdata;
     end
