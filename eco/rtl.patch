diff -ruN a/rtl/mse.sv b/rtl/mse.sv
--- a/rtl/mse.sv
+++ b/rtl/mse.sv
@@ -213,6 +213,7 @@
   logic [7:0]            live_entries;
   logic [7:0]            reserve_now;
   logic                  rate_applied;
+  logic                  rate_broken;
 
   mse_front u_front (
     .clk          (core_clk),
@@ -502,7 +503,8 @@
     .link_stopped   (link_stopped),
     .rate_half_sel  (rate_half_sel),
     .rate_applied   (rate_applied),
-    .link_hold      (link_hold)
+    .link_hold      (link_hold),
+    .rate_broken    (rate_broken)
   );
 
   // ============================================================================
@@ -559,7 +561,8 @@
     .hdr_drop_gray      (hdr_drop_gray),
     .live_entries       (live_entries),
     .reserve_now        (reserve_now),
-    .rate_applied       (rate_applied)
+    .rate_applied       (rate_applied),
+    .rate_broken        (rate_broken)
   );
 
   // ============================================================================
diff -ruN a/rtl/mse_csr.sv b/rtl/mse_csr.sv
--- a/rtl/mse_csr.sv
+++ b/rtl/mse_csr.sv
@@ -34,10 +34,11 @@
   input  logic [7:0]  hdr_drop_gray,
   input  logic [7:0]  live_entries,
   input  logic [7:0]  reserve_now,
-  input  logic        rate_applied
+  input  logic        rate_applied,
+  input  logic        rate_broken
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D53_4501;
+  localparam logic [31:0] BLOCK_ID = 32'h4D53_4502;
 
   // word addresses
   localparam logic [9:0] ADDR_ID       = 10'h000;
@@ -125,6 +126,25 @@
   end
 
   // ============================================================================
+  // Rate rule flag
+  // ============================================================================
+
+  logic write_status;
+  logic rate_broken_q;
+
+  assign write_status = write_access & (word == ADDR_STATUS);
+
+  // A breach in the cycle of a write to STATUS keeps the flag set.
+  always_ff @(posedge clk) begin
+    if (rst)
+      rate_broken_q <= 1'b0;
+    else if (rate_broken)
+      rate_broken_q <= 1'b1;
+    else if (write_status)
+      rate_broken_q <= 1'b0;
+  end
+
+  // ============================================================================
   // Header drops from the link clock
   // ============================================================================
 
@@ -225,7 +245,7 @@
       ADDR_CONTROL: read_value = {28'd0, cfg_threshold, cfg_spec_enable};
       ADDR_WINDOW:  read_value = {16'd0, cfg_window};
       ADDR_RESERVE: read_value = {12'd0, cfg_reserve_shift, cfg_reserve_max, cfg_reserve_min};
-      ADDR_STATUS:  read_value = {8'd0, live_entries, reserve_now, 7'd0, rate_applied};
+      ADDR_STATUS:  read_value = {8'd0, live_entries, reserve_now, 6'd0, rate_broken_q, rate_applied};
       default: begin
         if (word[9:3] == 7'd1)
           read_value = count_value[word[2:0]];
diff -ruN a/rtl/mse_rate_ctrl.sv b/rtl/mse_rate_ctrl.sv
--- a/rtl/mse_rate_ctrl.sv
+++ b/rtl/mse_rate_ctrl.sv
@@ -10,7 +10,8 @@
   input  logic link_stopped,
   output logic rate_half_sel,
   output logic rate_applied,
-  output logic link_hold
+  output logic link_hold,
+  output logic rate_broken
 );
 
   // 20 core cycles cover two falling edges of the old and of the new source
@@ -21,6 +22,9 @@
   logic       retrain_seen;
   logic       stopped_seen;
   logic [4:0] settle_q;
+  logic       retrain_seen_q;
+  logic       change_in_switch;
+  logic       early_end;
 
   mse_sync u_rate_sync (
     .clk (clk),
@@ -61,4 +65,15 @@
     end
   end
 
+  // rule breaches
+  // A change of the rate during a switch, or a retrain that ends on another
+  // rate than the one applied, can leave lclk on the wrong rate.
+  always_ff @(posedge clk) begin
+    retrain_seen_q <= retrain_seen;
+  end
+
+  assign change_in_switch = (rate_half_sel != rate_applied) && (rate_seen != rate_half_sel);
+  assign early_end        = retrain_seen_q && !retrain_seen && (rate_applied != rate_seen);
+  assign rate_broken      = !link_rst && (change_in_switch || early_end);
+
 endmodule
