--- a/rtl/tile/vlsu_tile_completion.v
+++ b/rtl/tile/vlsu_tile_completion.v
@@ -27,6 +27,16 @@
     end
   end
 
+  // The tag gates open in reset only in its first cycle, which clears the
+  // tags. reset_q holds reset from the last edge.
+  reg reset_q;
+
+  always @(posedge clk) begin
+    reset_q <= !rst_n;
+  end
+
+  wire reset_first = !rst_n & !reset_q;
+
   genvar bank;
   generate
     for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
@@ -35,7 +45,7 @@
 
       vlsu_clock_gate u_gate (
         .clk         (clk),
-        .enable      (bank_cpl_valid[bank] | ~rst_n),
+        .enable      (bank_cpl_valid[bank] | reset_first),
         .test_enable (scan_en),
         .gated_clk   (tag_clock)
       );
