diff -ruN a/rtl/activation_banks.v b/rtl/activation_banks.v
--- a/rtl/activation_banks.v
+++ b/rtl/activation_banks.v
@@ -56,6 +56,14 @@
   wire [1:0] finish_bank = {write_q & write_final_q & write_bank_q, write_q & write_final_q & ~write_bank_q};
   wire [1:0] next_loaded = (loaded_q & ~release_bank) | finish_bank;
 
+  // A tile that will release its bank holds that bank back from the next
+  // tile's start until the release, because the start can fall in the cycle
+  // of the release itself, while the bank still reads as loaded.
+  reg [1:0] releasing_q;
+  wire claim = tile_load_q & tile_release;
+  wire [1:0] claim_bank = {claim & tile_bank, claim & ~tile_bank};
+  wire [1:0] next_releasing = (releasing_q & ~release_bank) | claim_bank;
+
   always @(posedge clk) begin
     if (!rst_n) begin
       ready_q <= 1'b0;
@@ -66,6 +74,7 @@
       load_bank_q <= 1'b0;
       load_count_q <= 8'd0;
       loaded_q <= 2'b00;
+      releasing_q <= 2'b00;
       error_q <= 1'b0;
     end else begin
       ready_q <= ~next_loaded[next_load_bank];
@@ -75,6 +84,7 @@
       write_final_q <= load_final;
       load_bank_q <= next_load_bank;
       loaded_q <= next_loaded;
+      releasing_q <= next_releasing;
       error_q <= accept & (act_tlast != load_final);
       if (accept) begin
         load_count_q <= load_count_q + 8'd1;
@@ -88,7 +98,7 @@
     end
   end
 
-  assign bank_loaded = loaded_q;
+  assign bank_loaded = loaded_q & ~releasing_q;
   assign act_last_error = error_q;
 
   // column read of the running tile
