diff -ruN a/rtl/config_node.v b/rtl/config_node.v
--- a/rtl/config_node.v
+++ b/rtl/config_node.v
@@ -26,6 +26,8 @@
 
   localparam [31:0] ENGINE_ID = 32'h47454D56;
   localparam [3:0] LANE_COUNT = LANES[3:0];
+  // release number in PARAM bits 7:4; releases 1.0 and 1.1 read 0 there
+  localparam [3:0] REVISION = 4'd2;
   localparam COUNTERS = 7;
 
   // frame fields
@@ -195,7 +197,7 @@
     end else begin
       case (frame_address)
         8'h00: read_value = ENGINE_ID;
-        8'h01: read_value = {28'd0, LANE_COUNT};
+        8'h01: read_value = {24'd0, REVISION, LANE_COUNT};
         8'h02: read_value = scratch;
         8'h04: read_value = {30'd0, snapped, busy};
         default: read_value = 32'd0;
