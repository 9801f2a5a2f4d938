diff -ruN a/tb/mse_tb.sv b/tb/mse_tb.sv
--- a/tb/mse_tb.sv
+++ b/tb/mse_tb.sv
@@ -121,12 +121,16 @@
 
   // +pending_entries=N and +id=HEX state the design's size and ID register.
   // Every run reads both back at its end, so a misstated run fails.
+  // +control_reset=HEX states the reset value of CONTROL, which the reset
+  // runs read back.
   int          pending_entries = 72;
   logic [31:0] id_value        = 32'h4D534502;
+  logic [31:0] control_reset   = 32'h5;
 
   initial begin
     void'($value$plusargs("pending_entries=%d", pending_entries));
     void'($value$plusargs("id=%h", id_value));
+    void'($value$plusargs("control_reset=%h", control_reset));
   end
 
   // ----------------------------------------------------------------------------
@@ -304,6 +308,17 @@
     regs.read(addr, value);
   endtask
 
+  // Where CONTROL[0] resets to 0, a write sets it after every fab_rst_n.
+  // The write must land in the tracker sweep, before the first request.
+  task automatic speculation_on();
+    if (control_reset[0])
+      return;
+    regs.write(CONTROL, control_reset | 32'h1);
+    if (home.last_accept > home.release_edge_number)
+      fail("bench", $sformatf("request accepted at edge %0d, %0d edges after fab_rst_n and before CONTROL[0] was set",
+           home.last_accept, home.last_accept - home.release_edge_number));
+  endtask
+
   // ----------------------------------------------------------------------------
   // Drain, credit audit and verdict
   // ----------------------------------------------------------------------------
@@ -1683,6 +1698,7 @@
 
     // from a cleared tracker, so every set below is fresh
     fab_reset();
+    speculation_on();
     wait (req_ready === 1'b1);
     fab_cycles(8);
     unmatched_count = 0;
@@ -1803,6 +1819,7 @@
   // Every buffer empty, with its pointer and use bits at 0.
   task automatic clear_tracker();
     fab_reset();
+    speculation_on();
     wait (req_ready === 1'b1);
     fab_cycles(8);
     clear_counts();
@@ -1896,10 +1913,11 @@
       begin
         #5;
         regs.read(CONTROL, value);
-        if (value !== 32'h5)
-          fail("4 CONTROL", $sformatf("a read during fab_rst_n returned 0x%08h, the reset value is 0x5", value));
+        if (value !== control_reset)
+          fail("4 CONTROL", $sformatf("a read during fab_rst_n returned 0x%08h, the reset value is 0x%0h", value, control_reset));
       end
     join
+    speculation_on();
     read_expect(WINDOW, 32'h400, 32'hFFFF, "WINDOW after fab_rst_n");
     read_expect(RESERVE, 32'h000A0801, 32'hFFFFF, "RESERVE after fab_rst_n");
     unmatched_count = 0;
@@ -1912,7 +1930,10 @@
     drain();
     fab_cycles(300);
     jitter();
-    fab_reset();
+    if (control_reset[0])
+      fab_reset();
+    else
+      speculation_off_interval();
     fab_cycles(400);
     accepted_count = 0;
     spec_flit_count = 0;
@@ -1929,6 +1950,7 @@
     accepted_count = 0;
     spec_flit_count = 0;
     demand_flit_count = 0;
+    speculation_on();
     fab_cycles(1500);
     drain();
     read_expect(STATUS, 32'h1, 32'h1, "STATUS half rate kept through fab_rst_n");
@@ -1952,6 +1974,56 @@
     demand_flit_count = 0;
   endtask
 
+  // speculation_off
+  // With CONTROL[0] at 0 from reset, a read started in fab_rst_n is done in
+  // the first cycle after it and must return the stated reset value. A new
+  // unit-stride stream then runs at one request per cycle after the sweep,
+  // every probe missing late, so that from offset 3 on each request would be
+  // speculated with CONTROL[0] set. No speculative flit may leave before the
+  // write that sets it.
+  task automatic speculation_off_interval();
+    logic [31:0] value;
+    logic [39:0] region;
+    int spec_before;
+    int would_speculate;
+    int first;
+
+    fork
+      begin
+        fab_reset();
+        spec_before = total_spec_flits;
+      end
+      begin
+        #5;
+        regs.read(CONTROL, value);
+        if (value !== control_reset)
+          fail("9 CONTROL reset", $sformatf("CONTROL read in the first cycle after fab_rst_n returned 0x%08h, the reset value is 0x%08h",
+               value, control_reset));
+      end
+    join
+    wait (req_ready === 1'b1);
+    fab_cycles(8);
+
+    // the stream, all of it inside the interval
+    region = {rand32(), 8'(rand32())};
+    would_speculate = 0;
+    first = requests.size();
+    for (int offset = 0; offset < 16; offset++) begin
+      home.push(line_at(region, offset), 1, 56, 0, EXPECT_HELD, 1);
+      if (unit_expect(offset) == EXPECT_SPEC)
+        would_speculate++;
+    end
+    settle();
+    $display("reset_fab: %0d requests in the interval before CONTROL[0] = 1 would be speculated with it set", would_speculate);
+    if (requests.size() != first + 16)
+      fail("bench", $sformatf("speculation_off: %0d requests of the stream accepted, planned 16", requests.size() - first));
+    if (total_spec_flits != spec_before)
+      fail("9 CONTROL reset", $sformatf("%0d speculative flits left the link port between the end of fab_rst_n and the write that sets CONTROL[0]",
+           total_spec_flits - spec_before));
+
+    regs.write(CONTROL, control_reset | 32'h1);
+  endtask
+
   // Credits stop, so the engine spends those it holds, and then both queues
   // fill behind their holding registers: spec speculative and demand demand
   // flits, as many as the pending table takes. fab_rst_n at its minimum
@@ -1999,6 +2071,7 @@
       end
     join
     clear_counts();
+    speculation_on();
     wait (req_ready === 1'b1);
     fab_cycles(8);
 
@@ -2037,6 +2110,7 @@
       jitter();
       fab_reset();
       clear_counts();
+      speculation_on();
     end
     fab_cycles(600);
     drain();
@@ -2260,7 +2334,7 @@
 
     // reset values
     read_expect(ID, id_value, '1, "ID");
-    read_expect(CONTROL, 32'h5, 32'hF, "CONTROL");
+    read_expect(CONTROL, control_reset, 32'hF, "CONTROL");
     read_expect(WINDOW, 32'h400, 32'hFFFF, "WINDOW");
     read_expect(RESERVE, 32'h000A0801, 32'hFFFFF, "RESERVE");
     read_expect(STATUS, {31'b0, link.cur_half}, 32'h00FF0001, "STATUS");
@@ -2454,8 +2528,10 @@
         if (started_in_reset && ack_time < fab_release)
           fail("7 fab reset", $sformatf("%s: reg_ack rose %0.3f ns before fab_rst_n was released, for a read started in the reset",
                name, fab_release - ack_time));
-        if (value[3:0] !== 4'h5)
-          fail("4 CONTROL", $sformatf("%s: the read started in the reset returned 0x%08h, the reset value is 0x5", name, value));
+        if (value[3:0] !== control_reset[3:0])
+          fail("4 CONTROL", $sformatf("%s: the read started in the reset returned 0x%08h, the reset value is 0x%0h", name, value,
+               control_reset));
+        speculation_on();
         fab_cycles(300);
       end
     end
@@ -2484,6 +2560,7 @@
       regs.read(ID, value);
       if (value !== id_value)
         fail("7 resets", "ID read after all three resets failed");
+      speculation_on();
     end
     drain();
 
@@ -2496,6 +2573,7 @@
         @(posedge fab_clk);
       #(rand_range(1000) * 0.001);
       fab_reset();
+      speculation_on();
       fab_cycles(300);
     end
 
@@ -2595,6 +2673,9 @@
     // +half_rate runs any test on the half-rate link from power-up
     link.cur_half = test == "half_miss" || $test$plusargs("half_rate");
     power_up();
+    // reset_reg reads the reset value first and then writes CONTROL itself
+    if (test != "reset_reg")
+      speculation_on();
     case (test)
       "workload":      run_workload();
       "half_miss":     run_half_miss();
