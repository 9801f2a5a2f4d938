diff -ruN a/rtl/mse_csr.sv b/rtl/mse_csr.sv
--- a/rtl/mse_csr.sv
+++ b/rtl/mse_csr.sv
@@ -38,7 +38,7 @@
   input  logic        rate_broken
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D53_4503;
+  localparam logic [31:0] BLOCK_ID = 32'h4D53_4504;
 
   // word addresses
   localparam logic [9:0] ADDR_ID       = 10'h000;
@@ -104,7 +104,7 @@
   // register reads back the value in force.
   always_ff @(posedge config_clk) begin
     if (rst) begin
-      cfg_spec_enable   <= 1'b1;
+      cfg_spec_enable   <= 1'b0;
       cfg_threshold     <= 3'd2;
       cfg_window        <= 16'h0400;
       cfg_reserve_min   <= 8'h01;
