diff -ruN a/tb/mse_tb.sv b/tb/mse_tb.sv
--- a/tb/mse_tb.sv
+++ b/tb/mse_tb.sv
@@ -122,7 +122,7 @@
   // +pending_entries=N and +id=HEX state the design's size and ID register.
   // Every run reads both back at its end, so a misstated run fails.
   int          pending_entries = 72;
-  logic [31:0] id_value        = 32'h4D534501;
+  logic [31:0] id_value        = 32'h4D534502;
 
   initial begin
     void'($value$plusargs("pending_entries=%d", pending_entries));
@@ -782,6 +782,572 @@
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
+        while (lnk_rate_ack !== to_half && $realtime - changed < 2 * switch_limit())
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
+  // A retrain that keeps lnk_rate_half must bring lnk_rate_ack to its rate.
+  // lnk_rate_ack may equal lnk_rate_half while a switch is still under way,
+  // so the retrain is held for two switch times after step 2 first.
+  task automatic retrain_keep(string name);
+    realtime start;
+    bit      reached;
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
+  endtask
+
+  // Credits resume, and lclk must run at the given rate, which STATUS[0]
+  // must show with STATUS[1] clear.
+  task automatic check_lclk(string name, bit half);
+    realtime period;
+    realtime want;
+    longint  flits_before;
+    fab_cycles(10);
+    flits_before = total_flits;
+    link.hold_credits = 0;
+    lclk_period(period);
+    want = half ? 2.0 : 1.0;
+    if (period < want - 0.005 || period > want + 0.005)
+      fail("3.7 rate switch", $sformatf("%s: flits %0.3f ns apart, lclk should run at %0.3f ns with lnk_rate_half %b", name, period,
+           want, link.lnk_rate_half));
+    else
+      $display("%s: flits %0.3f ns apart", name, period);
+    fab_cycles(400);
+    if (total_flits == flits_before)
+      fail("3.7 rate switch", $sformatf("%s: no flit in 400 cycles after credits resumed, with %0d requests open", name, open_count()));
+    read_expect(STATUS, {31'b0, half}, 32'h3, {name, ": STATUS"});
+  endtask
+
+  // Credits are still withheld. STATUS is read and written, back or with
+  // clear_value, and a retrain that keeps lnk_rate_half must bring lclk and
+  // lnk_rate_ack to its rate.
+  task automatic recover(string name, bit write_back, logic [31:0] clear_value);
+    logic [31:0] value;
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
+    retrain_keep(name);
+    check_lclk({name, ", after the recovery"}, link.lnk_rate_half);
+  endtask
+
+  // rising edges of fab_clk and reg_clk
+  realtime fab_rise = 0;
+  realtime fab_rise_period = 0;
+  realtime reg_rise = 0;
+  realtime reg_period = 0;
+
+  always @(posedge fab_clk) begin
+    fab_rise_period = $realtime - fab_rise;
+    fab_rise = $realtime;
+  end
+
+  always @(posedge reg_clk) begin
+    reg_period = $realtime - reg_rise;
+    reg_rise = $realtime;
+  end
+
+  localparam int WRITE_OFFSETS[6] = '{-6, -2, -1, 0, 1, 2};
+  localparam real LATE_CYCLES[6] = '{0.0, 0.5, 1.0, 2.0, 3.0, 5.0};
+
+  task automatic wait_until(realtime when);
+    if (when > $realtime)
+      #(when - $realtime);
+  endtask
+
+  // write_cycle
+  // As in early_fall, the change stands and lnk_retrain falls before
+  // lnk_rate_ack follows, here offset fab_clk cycles after the cycle in which
+  // a write to STATUS raises csr_req. Both pass two core flip-flops, so at
+  // offset 0 the breach is seen in the cycle of the write. A breach seen 5
+  // or more cycles before it must be cleared by it, and one seen in it or
+  // later must leave STATUS[1] set.
+  task automatic breach_at_write(int offset);
+    string       name;
+    bit          rate_before;
+    bit          reached;
+    realtime     aligned;
+    realtime     request;
+    realtime     period;
+    realtime     fall;
+    logic [31:0] value;
+
+    name = $sformatf("write_cycle %0d", offset);
+    rate_before = link.lnk_rate_half;
+    expect_flag(0, {name, ", before the breach"});
+    link.ack_free = 1;
+    retrain_start();
+
+    // reg_req rises after the next reg_clk edge but one, and csr_req on the
+    // second edge after that
+    @(posedge reg_clk);
+    aligned = $realtime;
+    request = aligned + 4 * reg_period;
+    period = fab_rise_period;
+    fall = fab_rise + $floor((request - fab_rise) / period) * period + (offset + 0.5) * period;
+    fork
+      begin
+        @(posedge reg_clk);
+        regs.write(STATUS, 32'h0);
+      end
+      begin
+        wait_until(fall - 10 * period);
+        link.lnk_rate_half = !rate_before;
+        wait_until(fall);
+        link.cur_half = !rate_before;
+        link.lnk_retrain = 0;
+      end
+      begin
+        @(posedge reg_req);
+        if ($realtime <= aligned + 2 * reg_period || $realtime >= aligned + 3 * reg_period)
+          fail("bench", $sformatf("%s: reg_req rose %0.3f ns after the reg_clk edge, so the write is not where the breach was placed",
+               name, $realtime - aligned));
+      end
+    join
+
+    fab_cycles(20);
+    regs.read(STATUS, value);
+    $display("%s: STATUS[1] %b after the write", name, value[1]);
+    if (offset >= 0 && value[1] !== 1'b1)
+      fail("3.7 STATUS[1]", $sformatf("%s: breach seen %0d cycles after the cycle of the write, STATUS reads 0x%08h, rate rule broken %b, expected 1",
+           name, offset, value, value[1]));
+    if (offset <= -5 && value[1] !== 1'b0)
+      fail("3.7 STATUS[1]", $sformatf("%s: breach seen %0d cycles before the write, STATUS reads 0x%08h, rate rule broken %b, expected 0",
+           name, -offset, value, value[1]));
+    if (value[1] === 1'b1) begin
+      regs.write(STATUS, 32'h0);
+      expect_flag(0, {name, ", after a second write"});
+    end
+    wait_ack(!rate_before, switch_limit(), reached);
+    if (!reached)
+      fail("3.7 rate switch", $sformatf("%s: lnk_rate_ack still %b after a change that stood", name, lnk_rate_ack));
+  endtask
+
+  // short_rate
+  // In a retrain after step 2, lnk_rate_half takes the other rate for width
+  // fab_clk cycles, less than 2. Either the engine misses the level and
+  // nothing changes, or it selects the new source and the level's end is a
+  // change in the switch. STATUS[1] must be set exactly when lnk_rate_ack
+  // showed the other rate, and lnk_rate_ack must end on lnk_rate_half.
+  task automatic short_rate_level(real width);
+    string       name;
+    bit          rate_before;
+    bit          reached;
+    logic [31:0] value;
+
+    name = $sformatf("short_rate %0.2f", width);
+    rate_before = link.lnk_rate_half;
+    spend_credits(name);
+    expect_flag(0, {name, ", before the level"});
+    link.ack_free = 1;
+    ack_changes = 0;
+    retrain_start();
+    @(posedge fab_clk);
+    #(0.25 * fab_rise_period);
+    link.lnk_rate_half = !rate_before;
+    #(width * fab_rise_period);
+    link.lnk_rate_half = rate_before;
+    #(2 * switch_limit());
+    wait_ack(rate_before, switch_limit(), reached);
+    if (!reached)
+      fail("3.7 rate switch", $sformatf("%s: lnk_rate_ack still %b with lnk_retrain held, lnk_rate_half %b", name, lnk_rate_ack,
+           rate_before));
+    retrain_end();
+
+    fab_cycles(20);
+    regs.read(STATUS, value);
+    $display("%s: lnk_rate_ack changed %0d times, STATUS[1] %b", name, ack_changes, value[1]);
+    if (value[1] !== 1'(ack_changes != 0) || (ack_changes != 0 && ack_changes != 2))
+      fail("3.7 STATUS[1]", $sformatf("%s: lnk_rate_ack changed %0d times and STATUS reads 0x%08h, so the level was neither missed nor seen as a change taken back in the switch",
+           name, ack_changes, value));
+    if (value[1] === 1'b1) begin
+      regs.write(STATUS, 32'h0);
+      expect_flag(0, {name, ", after a write"});
+    end
+    check_lclk(name, rate_before);
+  endtask
+
+  // short_retrain
+  // lnk_retrain is raised for width fab_clk cycles, less than 2, with
+  // lnk_rate_half unchanged. Seen or missed, no rule is broken.
+  task automatic short_retrain_level(real width);
+    string name;
+    name = $sformatf("short_retrain %0.2f", width);
+    spend_credits(name);
+    expect_flag(0, {name, ", before the level"});
+    link.ack_free = 0;
+    ack_changes = 0;
+    @(posedge fab_clk);
+    #(0.25 * fab_rise_period);
+    link.stop_bound = 5 * (link.cur_half ? 2.0 : fab_period);
+    link.retrain_time = $realtime;
+    link.lnk_retrain = 1;
+    #(width * fab_rise_period);
+    link.lnk_retrain = 0;
+    #(switch_limit());
+    expect_flag(0, {name, ", after the level"});
+    if (ack_changes != 0)
+      fail("3.7 rate switch", $sformatf("%s: lnk_rate_ack changed %0d times with lnk_rate_half unchanged", name, ack_changes));
+    check_lclk(name, link.lnk_rate_half);
+  endtask
+
+  // take_back_early
+  // lnk_rate_half changes as lnk_retrain rises and is taken back 1.75 cycles
+  // of the old lclk later. The link side can't stop issue before 2 of its
+  // cycles, so the engine can't select the new source. STATUS[1] must stay
+  // 0, and lnk_rate_ack and lclk keep the rate.
+  task automatic breach_take_back_early(string name);
+    bit rate_before;
+    rate_before = link.lnk_rate_half;
+    spend_credits(name);
+    expect_flag(0, {name, ", before the breach"});
+    link.ack_free = 0;
+    ack_changes = 0;
+    link.stop_bound = 5 * (link.cur_half ? 2.0 : fab_period);
+    #0.3;
+    link.retrain_time = $realtime;
+    link.lnk_retrain = 1;
+    link.lnk_rate_half = !rate_before;
+    #(1.75 * (rate_before ? 2.0 : 1.0));
+    link.lnk_rate_half = rate_before;
+    fab_cycles(20);
+    #(2 * switch_limit());
+    retrain_end();
+    fab_cycles(20);
+    expect_flag(0, {name, ", after the retrain"});
+    if (ack_changes != 0)
+      fail("3.7 rate switch", $sformatf("%s: lnk_rate_ack changed %0d times for a change taken back before the engine could select it",
+           name, ack_changes));
+    check_lclk(name, rate_before);
+  endtask
+
+  // take_back_late
+  // The change stands until lnk_rate_ack follows. lnk_rate_half is then taken
+  // back, and lnk_retrain falls the given number of fab_clk cycles later.
+  // From 3 cycles on the engine must see the take-back first and flag a
+  // retrain that ends on a rate other than the one applied. Under 3 cycles it
+  // may see the fall first and leave STATUS[1] clear, and lclk and
+  // lnk_rate_ack must then keep the rate applied until the next retrain. The
+  // link moves to the clock of that rate before the fall.
+  task automatic breach_take_back_late(real cycles);
+    string       name;
+    bit          rate_before;
+    bit          reached;
+    logic [31:0] value;
+    name = $sformatf("take_back_late %0.1f", cycles);
+    raise_and_change(name, 0.5, rate_before);
+    wait_ack(!rate_before, switch_limit(), reached);
+    if (!reached)
+      fail("3.7 rate switch", $sformatf("%s: lnk_rate_ack still %b %0.1f ns after the change", name, lnk_rate_ack,
+           switch_limit()));
+    fab_cycles(4);
+    #0.3;
+    link.lnk_rate_half = rate_before;
+    link.cur_half = !rate_before;
+    #(cycles * fab_period);
+    link.lnk_retrain = 0;
+    fab_cycles(20);
+    regs.read(STATUS, value);
+    $display("%s: STATUS[1] %b, lnk_rate_ack %b", name, value[1], lnk_rate_ack);
+    if (value[1] === 1'b1) begin
+      recover(name, 0, 32'h0);
+    end else if (cycles >= 3.0) begin
+      fail("3.7 STATUS[1]", $sformatf("%s: STATUS reads 0x%08h, rate rule broken %b, expected 1 for a take-back %0.1f cycles before the fall",
+           name, value, value[1], cycles));
+    end else begin
+      if (lnk_rate_ack !== !rate_before || ack_changes != 1)
+        fail("3.7 rate switch", $sformatf("%s: lnk_rate_ack %b after %0d changes with STATUS[1] clear, expected the rate applied, %b",
+             name, lnk_rate_ack, ack_changes, !rate_before));
+      check_lclk({name, ", with STATUS[1] clear"}, !rate_before);
+      spend_credits(name);
+      retrain_keep(name);
+      check_lclk({name, ", after a retrain"}, rate_before);
+    end
+  endtask
+
+  // outside_retrain
+  // lnk_rate_half changes with lnk_retrain low and stays. The engine
+  // switches only in a retrain, so STATUS[1] stays 0 and lclk keeps the old
+  // rate until a retrain that keeps lnk_rate_half brings it to the new one.
+  task automatic breach_outside_retrain(string name);
+    bit rate_before;
+    rate_before = link.lnk_rate_half;
+    spend_credits(name);
+    expect_flag(0, {name, ", before the breach"});
+    link.ack_free = 0;
+    ack_changes = 0;
+    link.lnk_rate_half = !rate_before;
+    #(2 * switch_limit());
+    expect_flag(0, {name, ", after the change"});
+    check_lclk({name, ", before a retrain"}, rate_before);
+    if (ack_changes != 0)
+      fail("3.7 rate switch", $sformatf("%s: lnk_rate_ack changed %0d times with lnk_retrain low", name, ack_changes));
+    spend_credits(name);
+    retrain_keep(name);
+    check_lclk({name, ", after a retrain"}, !rate_before);
+  endtask
+
+  task automatic run_rate_breach();
+    read_expect(ID, id_value, '1, "ID");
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
+    // breaches around the cycle of a write to STATUS
+    spend_credits("write_cycle");
+    foreach (WRITE_OFFSETS[i])
+      breach_at_write(WRITE_OFFSETS[i]);
+    retrain_keep("write_cycle");
+    check_lclk("write_cycle, after a retrain", link.lnk_rate_half);
+
+    // levels shorter than 2 cycles, at both rates
+    for (int rate = 0; rate < 2; rate++) begin
+      short_rate_level(0.5);
+      short_rate_level(1.5);
+      short_retrain_level(0.5);
+      short_retrain_level(1.5);
+      timed_switch(!link.cur_half);
+      fab_cycles(300);
+    end
+
+    // breaches the engine can't see, at both rates
+    for (int rate = 0; rate < 2; rate++) begin
+      breach_take_back_early("take_back_early");
+      breach_outside_retrain("outside_retrain");
+    end
+
+    // take-backs shortly before the fall, at both rates
+    for (int rate = 0; rate < 2; rate++) begin
+      foreach (LATE_CYCLES[i])
+        breach_take_back_late(LATE_CYCLES[i]);
+      timed_switch(!link.cur_half);
+      fab_cycles(300);
+    end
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
 
@@ -2033,7 +2599,10 @@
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
