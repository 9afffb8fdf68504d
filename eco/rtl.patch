diff --git a/rtl/arc_pix_regs.sv b/rtl/arc_pix_regs.sv
index d75cd8a..3a7214b 100644
--- a/rtl/arc_pix_regs.sv
+++ b/rtl/arc_pix_regs.sv
@@ -60,6 +60,7 @@ module arc_pix_regs (
   logic [3:0][31:0] cfg_read;
   logic [3:0][30:0] offset_read;
   logic [4:0]  counter_clear;
+  logic        clear_all;
   logic [15:0] framing_count;
   logic [15:0] line_count;
   logic [15:0] miss_count;
@@ -219,9 +220,12 @@ module arc_pix_regs (
   end
 
   // COUNTERS
+  // A write zeroes the counter that it addresses; a write of 1 to bit 1 of CONTROL zeroes all five in the
+  // same cycle (since release 1.2).
+  assign clear_all = address == 7'h08 && cfg_wdata[1];
   assign counter_clear = (state == EXECUTE && write) ?
                          {address == 7'h0e, address == 7'h0d, address == 7'h0c,
-                          address == 7'h0b, address == 7'h0a} : 5'd0;
+                          address == 7'h0b, address == 7'h0a} | {5{clear_all}} : 5'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
