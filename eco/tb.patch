diff -ruN a/tb/mse_tb.sv b/tb/mse_tb.sv
--- a/tb/mse_tb.sv
+++ b/tb/mse_tb.sv
@@ -115,6 +115,8 @@
   localparam logic [11:0] HELD_REQUESTS = 12'h038;
   localparam logic [11:0] ACCEPTED      = 12'h03C;
 
+  localparam logic [31:0] ID_VALUE      = 32'h4D534502;
+
   // ----------------------------------------------------------------------------
   // Clocks
   // ----------------------------------------------------------------------------
@@ -767,6 +769,277 @@
   endtask
 
   // ----------------------------------------------------------------------------
+  // Run: broken rate-switch rules, STATUS[1] and the recovery
+  // ----------------------------------------------------------------------------
+
+  // flit changes at the port and changes of lnk_rate_ack
+  longint  flit_changes = 0;
+  realtime flit_last_change = 0;
+  realtime flit_gap = 0;
+  int      ack_changes = 0;
+
+  // Changes of one time step count once, so a netlist's settling is no gap.
+  always @(lnk_flit) begin
+    if (lnk_flit_valid === 1'b1 && $realtime - flit_last_change > 0.1) begin
+      flit_gap = $realtime - flit_last_change;
+      flit_last_change = $realtime;
+      flit_changes++;
+    end
+  end
+
+  always @(lnk_rate_ack)
+    ack_changes++;
+
+  // change of lnk_rate_half to lnk_rate_ack in a switch that keeps the rules,
+  // by new rate
+  realtime switch_time[2] = '{0.0, 0.0};
+
+  task automatic timed_switch(bit to_half);
+    realtime changed;
+    fork
+      link.rate_switch(to_half);
+      begin
+        wait (link.lnk_rate_half === to_half);
+        changed = $realtime;
+        while (lnk_rate_ack !== to_half && $realtime - changed < 200.0)
+          #0.05;
+        switch_time[to_half] = $realtime - changed;
+      end
+    join
+  endtask
+
+  // lclk's period seen at the port: the shortest gap between two flits of
+  // a backlog of 24 demand flits, which leave back to back; 0 when none left.
+  task automatic lclk_period(output realtime period);
+    longint first;
+    for (int i = 0; i < 24; i++)
+      home.push({rand32(), rand32()}, 1, 2, 0);
+    first = flit_changes;
+    period = 0.0;
+    for (int cycles = 0; cycles < 2000 && flit_changes < first + 24; cycles++) begin
+      @(posedge lnk_clk_f);
+      if (flit_changes > first + 1 && (period == 0.0 || flit_gap < period))
+        period = flit_gap;
+    end
+  endtask
+
+  task automatic expect_flag(bit want, string name);
+    logic [31:0] value;
+    regs.read(STATUS, value);
+    if (value[1] !== want)
+      fail("3.7 STATUS[1]", $sformatf("%s: STATUS reads 0x%08h, rate rule broken %b, expected %b", name, value, value[1], want));
+  endtask
+
+  // Credits stop and the engine spends those it holds on demand flits. No
+  // flit can then leave on an lclk of the wrong rate between a breach and
+  // its recovery, where the link would sample it on the other clock.
+  task automatic spend_credits(string name);
+    link.hold_credits = 1;
+    repeat (2) @(posedge lnk_clk_f);
+    for (longint i = link.flits_since; i < link.cum; i++)
+      home.push({rand32(), rand32()}, 1, 2, 0);
+    for (int cycles = 0; link.cum != link.flits_since; cycles++) begin
+      if (cycles == 4000) begin
+        fail("3.5 credits", $sformatf("%s: the engine still holds %0d credits with demand flits queued", name,
+             link.cum - link.flits_since));
+        break;
+      end
+      @(posedge lnk_clk_f);
+    end
+  endtask
+
+  // Longest switch after a change of lnk_rate_half, with step 2 at half rate
+  function automatic realtime switch_limit();
+    return 40 * fab_period + 5 * 2.0;
+  endfunction
+
+  // Waits up to limit for lnk_rate_ack to reach the level; returns 1 if it did.
+  task automatic wait_ack(logic level, realtime limit, output bit reached);
+    realtime start;
+    start = $realtime;
+    while (lnk_rate_ack !== level && $realtime - start < limit)
+      #0.05;
+    reached = lnk_rate_ack === level;
+  endtask
+
+  // A retrain under traffic, with no credit in the engine, whose change of
+  // lnk_rate_half comes after step 2. The bench then waits a share of the
+  // time that a switch keeping the rules took, which puts the breach after
+  // the selection of the new source and before the rate is applied.
+  task automatic raise_and_change(string name, real share, output bit rate_before);
+    rate_before = link.lnk_rate_half;
+    spend_credits(name);
+    expect_flag(0, {name, ", before the breach"});
+    link.ack_free = 1;
+    ack_changes = 0;
+    retrain_start();
+    link.lnk_rate_half = !rate_before;
+    #(switch_time[!rate_before] * share);
+    if (lnk_rate_ack !== rate_before)
+      fail("bench", $sformatf("%s: lnk_rate_ack reached the new rate before the breach", name));
+  endtask
+
+  // take_back
+  // The change is taken back in the switch, and lnk_retrain falls once
+  // lnk_rate_ack equals lnk_rate_half again, after both switches have had
+  // their time. Only the take-back breaks a rule.
+  task automatic breach_take_back(string name);
+    bit rate_before;
+    bit reached;
+    raise_and_change(name, 0.5, rate_before);
+    link.lnk_rate_half = rate_before;
+    #(2 * switch_limit());
+    wait_ack(rate_before, switch_limit(), reached);
+    if (!reached)
+      fail("3.7 rate switch", $sformatf("%s: lnk_rate_ack still %b %0.1f ns after the change was taken back, with lnk_retrain held",
+           name, lnk_rate_ack, 3 * switch_limit()));
+    $display("%s: lnk_rate_ack changed %0d times in the retrain", name, ack_changes);
+    retrain_end();
+  endtask
+
+  // take_back_short
+  // The change is taken back a third of the way through the switch, and
+  // lnk_retrain falls about 5 cycles later, while lnk_rate_ack still equals
+  // lnk_rate_half. The engine then applies the new rate after the retrain,
+  // so lclk runs on the other rate until the recovery.
+  task automatic breach_take_back_short(string name);
+    bit rate_before;
+    raise_and_change(name, 1.0 / 3.0, rate_before);
+    link.lnk_rate_half = rate_before;
+    fab_cycles(5);
+    retrain_end();
+    fab_cycles(100);
+    if (lnk_rate_ack !== !rate_before)
+      fail("bench", $sformatf("%s: lnk_rate_ack %b after the breach, already the rate of lnk_rate_half, so the recovery has nothing to mend",
+           name, lnk_rate_ack));
+  endtask
+
+  // take_back_fall
+  // The change is taken back in the switch, and lnk_retrain falls as soon
+  // as lnk_rate_ack shows the new rate, which lnk_rate_half no longer has.
+  task automatic breach_take_back_fall(string name);
+    bit rate_before;
+    bit reached;
+    raise_and_change(name, 0.5, rate_before);
+    link.lnk_rate_half = rate_before;
+    wait_ack(!rate_before, switch_limit(), reached);
+    if (!reached)
+      fail("bench", $sformatf("%s: lnk_rate_ack never showed the new rate after the take-back, so lnk_retrain could not fall while it differed",
+           name));
+    retrain_end();
+  endtask
+
+  // early_fall
+  // The change stands, and the link moves to its new clock and lowers
+  // lnk_retrain halfway through the switch, while lnk_rate_ack differs.
+  task automatic breach_early_fall(string name);
+    bit rate_before;
+    raise_and_change(name, 0.5, rate_before);
+    link.cur_half = !rate_before;
+    retrain_end();
+  endtask
+
+  // Credits are still withheld. STATUS is read and written, back or with
+  // clear_value, and a retrain that keeps lnk_rate_half must bring lclk and
+  // lnk_rate_ack to its rate.
+  task automatic recover(string name, bit write_back, logic [31:0] clear_value);
+    logic [31:0] value;
+    realtime period;
+    realtime want;
+    realtime start;
+    longint  flits_before;
+    bit      reached;
+
+    // after the breach
+    fab_cycles(20);
+    expect_flag(1, {name, ", after the breach"});
+    fab_cycles(100);
+    $display("%s: after the breach lnk_rate_half %b, lnk_rate_ack %b", name, link.lnk_rate_half, lnk_rate_ack);
+
+    // read and clear
+    regs.read(STATUS, value);
+    if (value[1] !== 1'b1)
+      fail("3.7 STATUS[1]", $sformatf("%s: STATUS reads 0x%08h at the recovery, rate rule broken %b, expected 1", name, value, value[1]));
+    if (write_back)
+      clear_value = value;
+    regs.write(STATUS, clear_value);
+    expect_flag(0, $sformatf("%s, after a write of 0x%08h to STATUS", name, clear_value));
+
+    // retrain without a change
+    // lnk_rate_ack may equal lnk_rate_half while a switch is still under way,
+    // so the retrain is held for two switch times after step 2 first.
+    link.ack_free = 0;
+    link.switching = 1;
+    link.target_half = link.lnk_rate_half;
+    link.cur_half = link.lnk_rate_half;
+    start = $realtime;
+    retrain_start();
+    fab_cycles(80);
+    wait_ack(link.lnk_rate_half, 40 * fab_period, reached);
+    if (!reached)
+      fail("3.7 recovery", $sformatf("%s: lnk_rate_ack still %b %0.1f ns into the retrain, lnk_rate_half %b", name, lnk_rate_ack,
+           $realtime - start, link.lnk_rate_half));
+    #0.3;
+    if (link.cur_half)
+      repeat (4) @(posedge lnk_clk_h);
+    else
+      repeat (4) @(posedge lnk_clk_f);
+    retrain_end();
+    link.switching = 0;
+
+    // credits resume, and lclk runs at the rate of lnk_rate_half
+    fab_cycles(10);
+    flits_before = total_flits;
+    link.hold_credits = 0;
+    lclk_period(period);
+    want = link.lnk_rate_half ? 2.0 : 1.0;
+    if (period < want - 0.005 || period > want + 0.005)
+      fail("3.7 recovery", $sformatf("%s: flits %0.3f ns apart after the recovery, lnk_rate_half %b wants %0.3f ns", name, period,
+           link.lnk_rate_half, want));
+    else
+      $display("%s: flits %0.3f ns apart after the recovery", name, period);
+    fab_cycles(400);
+    if (total_flits == flits_before)
+      fail("3.7 recovery", $sformatf("%s: no flit in 400 cycles after credits resumed, with %0d requests open", name, open_count()));
+    read_expect(STATUS, {31'b0, link.lnk_rate_half}, 32'h3, {name, ": STATUS after the recovery"});
+  endtask
+
+  task automatic run_rate_breach();
+    read_expect(ID, ID_VALUE, '1, "ID");
+    expect_flag(0, "after power-up");
+    home.auto_on = 1;
+    fab_cycles(500);
+
+    // switch times
+    timed_switch(1);
+    fab_cycles(300);
+    timed_switch(0);
+    fab_cycles(300);
+    $display("rate switches: lnk_rate_ack followed %0.3f ns after a change to half rate, %0.3f ns after one to full rate",
+             switch_time[1], switch_time[0]);
+    expect_flag(0, "after two switches that keep the rules");
+
+    // one breach at a time, each with its recovery
+    breach_take_back("take_back");
+    recover("take_back", 1, 0);
+    breach_take_back_short("take_back_short");
+    recover("take_back_short", 0, 32'h0000_0002);
+    timed_switch(1);
+    fab_cycles(300);
+    breach_take_back_fall("take_back_fall");
+    recover("take_back_fall", 0, 32'h0);
+    breach_early_fall("early_fall");
+    recover("early_fall", 0, 32'hFFFF_FFFF);
+
+    fab_cycles(500);
+    drain();
+    check_counts();
+    check_unmatched();
+    credit_audit();
+    expect_flag(0, "at the end of the run");
+  endtask
+
+  // ----------------------------------------------------------------------------
   // Run: collisions on one line and early probe results
   // ----------------------------------------------------------------------------
 
@@ -1594,7 +1867,7 @@
     longint start_cycle;
 
     // reset values
-    read_expect(ID, 32'h4D534501, '1, "ID");
+    read_expect(ID, ID_VALUE, '1, "ID");
     read_expect(CONTROL, 32'h5, 32'hF, "CONTROL");
     read_expect(WINDOW, 32'h400, 32'hFFFF, "WINDOW");
     read_expect(RESERVE, 32'h000A0801, 32'hFFFFF, "RESERVE");
@@ -1616,7 +1889,7 @@
     read_expect(12'h005, 32'hB, 32'hF, "CONTROL at byte address 0x005");
     read_expect(12'h007, 32'hB, 32'hF, "CONTROL at byte address 0x007");
     regs.write(ID, 32'h0);
-    read_expect(ID, 32'h4D534501, '1, "ID after a write");
+    read_expect(ID, ID_VALUE, '1, "ID after a write");
     regs.write(12'h014, 32'hFFFF_FFFF);
     read_expect(12'h014, 0, '1, "unlisted 0x014 after a write");
     regs.write(CONTROL, 32'h0);
@@ -1802,7 +2075,7 @@
         reg_reset();
       join
       regs.read(ID, value);
-      if (value !== 32'h4D534501)
+      if (value !== ID_VALUE)
         fail("7 resets", "ID read after all three resets failed");
     end
     drain();
@@ -1844,7 +2117,7 @@
           reg_reset();
         end
       join
-      read_expect(ID, 32'h4D534501, '1, "ID in the first access after reg_rst_n");
+      read_expect(ID, ID_VALUE, '1, "ID in the first access after reg_rst_n");
     end
     unmatched_count = 0;
     regs.write(UNMATCHED, 0);
@@ -1918,7 +2191,10 @@
       "workload":      run_workload();
       "half_miss":     run_half_miss();
       "credit_starve": run_credit_starve();
-      "rate_switch":   run_rate_switch();
+      "rate_switch": begin
+        run_rate_switch();
+        run_rate_breach();
+      end
       "hazard":        run_hazard();
       "stride":        run_stride();
       "reset_fab":     run_reset_fab();
