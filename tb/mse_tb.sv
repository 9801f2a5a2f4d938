// ==============================================================================
// mse_tb.sv: self-checking top-level testbench of mse
// ==============================================================================

`timescale 1ns/1ps

`include "mse_tb_pkg.sv"
`include "mse_home_agent.sv"
`include "mse_link_model.sv"
`include "mse_reg_driver.sv"

module mse_tb;
  import mse_tb_pkg::*;

  // ----------------------------------------------------------------------------
  // Ports of the engine
  // ----------------------------------------------------------------------------

  logic         fab_clk = 0;
  logic         lnk_clk_f = 0;
  logic         lnk_clk_h = 0;
  logic         reg_clk = 0;
  logic         scan_clk = 0;
  logic         fab_rst_n = 0;
  logic         lnk_rst_n = 0;
  logic         reg_rst_n = 0;
  logic         req_valid;
  logic         req_ready;
  logic [95:0]  req_data;
  logic         prb_valid;
  logic [15:0]  prb_txn_id;
  logic         prb_hit;
  logic         rel_valid;
  logic [15:0]  rel_txn_id;
  logic         rel_issued;
  logic         lnk_flit_valid;
  logic [127:0] lnk_flit;
  logic         lnk_credit_valid;
  logic [1:0]   lnk_credit_count;
  logic         lnk_hdr_valid;
  logic [63:0]  lnk_hdr;
  logic         lnk_rate_half;
  logic         lnk_retrain;
  logic         lnk_rate_ack;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  mse dut (.*);

  mse_home_agent home (
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .prb_valid  (prb_valid),
    .prb_txn_id (prb_txn_id),
    .prb_hit    (prb_hit),
    .rel_valid  (rel_valid),
    .rel_txn_id (rel_txn_id),
    .rel_issued (rel_issued)
  );

  mse_link_model link (
    .lnk_clk_f        (lnk_clk_f),
    .lnk_clk_h        (lnk_clk_h),
    .lnk_rst_n        (lnk_rst_n),
    .fab_rst_n        (fab_rst_n),
    .lnk_flit_valid   (lnk_flit_valid),
    .lnk_flit         (lnk_flit),
    .lnk_rate_ack     (lnk_rate_ack),
    .lnk_credit_valid (lnk_credit_valid),
    .lnk_credit_count (lnk_credit_count),
    .lnk_hdr_valid    (lnk_hdr_valid),
    .lnk_hdr          (lnk_hdr),
    .lnk_rate_half    (lnk_rate_half),
    .lnk_retrain      (lnk_retrain)
  );

  mse_reg_driver regs (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .fab_rst_n (fab_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] CONTROL       = 12'h004;
  localparam logic [11:0] WINDOW        = 12'h008;
  localparam logic [11:0] RESERVE       = 12'h00C;
  localparam logic [11:0] STATUS        = 12'h010;
  localparam logic [11:0] UNMATCHED     = 12'h020;
  localparam logic [11:0] UPDATE_DROPS  = 12'h024;
  localparam logic [11:0] OUTCOME_DROPS = 12'h028;
  localparam logic [11:0] HEADER_DROPS  = 12'h02C;
  localparam logic [11:0] SPEC_FLITS    = 12'h030;
  localparam logic [11:0] DEMAND_FLITS  = 12'h034;
  localparam logic [11:0] HELD_REQUESTS = 12'h038;
  localparam logic [11:0] ACCEPTED      = 12'h03C;

  // ----------------------------------------------------------------------------
  // Configuration of the design, from the run
  // ----------------------------------------------------------------------------

  // +pending_entries=N and +id=HEX state the design's size and ID register.
  // Every run reads both back at its end, so a misstated run fails.
  int          pending_entries = 72;
  logic [31:0] id_value        = 32'h4D534501;

  initial begin
    void'($value$plusargs("pending_entries=%d", pending_entries));
    void'($value$plusargs("id=%h", id_value));
  end

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  realtime fab_period = 1.111;
  string   test = "workload";
  int      seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", fab_period));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("print_limit=%d", print_limit));
    void'($value$plusargs("note_limit=%d", note_limit));
    rand_seed(seed);
    link.fab_period = fab_period;
    forever begin
      #(fab_period / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // lnk_clk_h rises with every other rising edge of lnk_clk_f
  initial begin
    forever begin
      #0.5;
      lnk_clk_f = 1;
      lnk_clk_h = ~lnk_clk_h;
      #0.5;
      lnk_clk_f = 0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    #1.9;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  // ----------------------------------------------------------------------------
  // Unknown values on the outputs after reset
  // ----------------------------------------------------------------------------

  // Each domain is checked from the end of its power-up reset: the link side
  // leaves reset 32 fab_clk cycles after lnk_rst_n rises.
  bit x_fab = 0;
  bit x_link = 0;
  bit x_reg = 0;

  always @(posedge fab_clk) begin
    if (x_fab) begin
      if ($isunknown(req_ready))
        unknown("req_ready", 1'bx);
      if ($isunknown(rel_valid))
        unknown("rel_valid", 1'bx);
      if ($isunknown(rel_txn_id))
        unknown("rel_txn_id", rel_valid);
      if ($isunknown(rel_issued))
        unknown("rel_issued", rel_valid);
    end
  end

  always @(posedge lnk_clk_f) begin
    if (x_link) begin
      if ($isunknown(lnk_flit_valid))
        unknown("lnk_flit_valid", 1'bx);
      if ($isunknown(lnk_rate_ack))
        unknown("lnk_rate_ack", 1'bx);
      if ($isunknown(lnk_flit))
        unknown("lnk_flit", lnk_flit_valid);
    end
  end

  always @(posedge reg_clk) begin
    if (x_reg) begin
      if ($isunknown(reg_ack))
        unknown("reg_ack", 1'bx);
      if ($isunknown(reg_rdata))
        unknown("reg_rdata", reg_ack);
    end
  end

  always @(posedge scan_clk)
    if (x_reg && $isunknown(scan_out))
      unknown("scan_out", 1'bx);

  // ----------------------------------------------------------------------------
  // Resets, each at its minimum length unless told otherwise
  // ----------------------------------------------------------------------------

  task automatic fab_reset(int cycles = 64);
    fab_rst_n = 0;
    #(cycles * fab_period + 0.01);
    fab_rst_n = 1;
  endtask

  task automatic link_reset(int cycles = 16);
    lnk_rst_n = 0;
    #(cycles * 2.0 + 0.01);
    lnk_rst_n = 1;
  endtask

  task automatic reg_reset(int cycles = 8);
    reg_rst_n = 0;
    #(cycles * 10.0 + 0.01);
    reg_rst_n = 1;
  endtask

  task automatic jitter();
    #(rand_range(2000) * 0.001);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic power_up();
    link.lnk_rate_half = link.cur_half;
    fab_rst_n = 0;
    lnk_rst_n = 0;
    reg_rst_n = 0;
    #20;
    home.checking = 1;
    // every reset for the longest minimum: 8 reg_clk or 64 fab_clk cycles
    #(64 * fab_period > 80.0 ? 64 * fab_period - 19.5 : 60.5);
    fab_rst_n = 1;
    lnk_rst_n = 1;
    reg_rst_n = 1;
    link.ack_free = 1;
    link.checking = 1;
    fab_cycles(8);
    x_fab = 1;
    fork
      begin
        #(32 * fab_period + 4.0);
        x_link = 1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        x_reg = 1;
      end
    join_none
    regs.checking = 1;
    wait (lnk_rate_ack === lnk_rate_half);
    fab_cycles(2);
    link.ack_free = 0;
    wait (req_ready === 1'b1);
    fab_cycles(4);
  endtask

  // ----------------------------------------------------------------------------
  // Register helpers
  // ----------------------------------------------------------------------------

  task automatic read_expect(logic [11:0] addr, logic [31:0] want, logic [31:0] mask, string name);
    logic [31:0] value;
    regs.read(addr, value);
    if ((value & mask) !== (want & mask))
      fail("4 registers", $sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, value, want, mask));
  endtask

  task automatic read_counter(logic [11:0] addr, output logic [31:0] value);
    regs.read(addr, value);
  endtask

  // ----------------------------------------------------------------------------
  // Drain, credit audit and verdict
  // ----------------------------------------------------------------------------

  task automatic drain(longint limit = 40000);
    bit done;
    home.auto_on = 0;
    home.wait_idle(limit, done);
    if (!done) begin
      fail("1 every request completes", $sformatf("still busy %0d cycles after traffic stopped", limit));
      report_open(6);
    end
  endtask

  // The engine must send exactly the credits that the link counts as returned.
  task automatic credit_audit();
    longint held;
    longint earlier;
    longint sent;
    int backlog;
    link.credit_audit(80, held);
    if (held < 0) begin
      fail("3.5 credits", $sformatf("the engine sent %0d flits more than the credits returned", -held));
      held = 0;
    end
    earlier = link.flits_since;
    backlog = int'(held) + 16;
    for (int i = 0; i < backlog; i++)
      home.push({rand32(), rand32()}, 1, 2, 0);
    wait (home.items.size() == 0 && !home.presenting && home.probe_at.num() == 0);
    link.credit_audit(200, sent);
    sent = link.flits_since - earlier;
    if (sent != held) begin
      if (held - sent == link.first_credit && link.first_credit != 0)
        fail("7 link reset", $sformatf("the engine sent %0d of %0d credits; the %0d returned in the first cycle after lnk_rst_n were not taken",
             sent, held, link.first_credit));
      else
        fail("3.5 credits", $sformatf("with a backlog the engine sent %0d flits on %0d credits that it held", sent, held));
    end
    link.hold_credits = 0;
    drain();
  endtask

  task automatic check_unmatched(bit reset_run = 0);
    logic [31:0] value;
    if (!reset_run && unmatched_count != 0)
      fail("3.2 UNMATCHED_PROBES", $sformatf("%0d probe results matched no request in a run without a reset", unmatched_count));
    read_counter(UNMATCHED, value);
    if (value != unmatched_count)
      fail("3.2 UNMATCHED_PROBES", $sformatf("reads %0d, the bench sent %0d unmatched results", value, unmatched_count));
  endtask

  task automatic finish();
    $display("FIGURE cycles %0d", fab_cycle);
    $display("flits %0d (speculative %0d), requests %0d, errors %0d", total_flits, total_spec_flits, requests.size(), errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first failure: %s", first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #400000;
    fail("watchdog", "the run did not end within 400 us");
    finish();
  end

  // ----------------------------------------------------------------------------
  // Run: workload
  // ----------------------------------------------------------------------------

  task automatic run_workload();
    logic [31:0] value;
    home.auto_on = 1;
    fab_cycles(3000);
    home.measuring = 1;
    fab_cycles(10000);
    home.measuring = 0;
    drain();
    $display("FIGURE accept_per_kcycle %0d", home.measure_accepts * 1000 / home.measure_cycles);
    read_counter(UPDATE_DROPS, value);
    $display("FIGURE update_drops %0d", value);
    read_counter(OUTCOME_DROPS, value);
    $display("FIGURE outcome_drops %0d", value);
    read_counter(HELD_REQUESTS, value);
    $display("FIGURE held_requests %0d", value);
    check_counts();
    check_unmatched();
  endtask

  task automatic check_counts();
    logic [31:0] value;
    read_counter(ACCEPTED, value);
    if (value != accepted_count)
      fail("4 ACCEPTED", $sformatf("reads %0d, %0d requests were accepted", value, accepted_count));
    read_counter(SPEC_FLITS, value);
    if (value != spec_flit_count)
      fail("4 SPEC_FLITS", $sformatf("reads %0d, %0d speculative flits were sent", value, spec_flit_count));
    read_counter(DEMAND_FLITS, value);
    if (value != demand_flit_count)
      fail("4 DEMAND_FLITS", $sformatf("reads %0d, %0d demand flits were sent", value, demand_flit_count));
    read_counter(STATUS, value);
    if (value[23:16] != 0)
      fail("4 STATUS", $sformatf("%0d live pending entries with no request outstanding", value[23:16]));
  endtask

  // ----------------------------------------------------------------------------
  // Run: half rate, every probe misses
  // ----------------------------------------------------------------------------

  task automatic run_half_miss();
    logic [31:0] value;
    int spec_before;
    int first;
    int late[3] = '{5, 6, 56};

    // held_miss_late
    // New streams are held, and misses from edge 5 on come after the entry
    // has left the pipeline. Each must still give one demand flit.
    for (int round = 0; round < 2; round++) begin
      first = requests.size();
      foreach (late[i])
        home.push({rand32(), rand32()}, round + 1, late[i], 0, EXPECT_HELD, 1);
      settle();
      foreach (late[i]) begin
        if (requests.size() <= first + i || requests[first + i].flits != 1 || requests[first + i].spec)
          fail("3.3 held miss", $sformatf("held_miss_late: the miss at edge %0d did not give one demand flit", late[i]));
      end
    end

    home.hit_pct = 0;
    home.stream_pct = 70;
    home.streams = 4;
    home.garbage = 1;
    home.auto_on = 1;
    fab_cycles(4000);
    spec_before = total_spec_flits;
    fab_cycles(4000);
    if (total_spec_flits == spec_before)
      fail("3.4 flit choice", "no speculative flit in 4000 cycles at half rate with every probe missing");
    if (home.not_ready_cycles == 0)
      note("req_ready never fell, so the link did not limit the requests");
    drain();
    read_expect(STATUS, 32'h1, 32'h1, "STATUS half rate");
    check_counts();
    check_unmatched();
    credit_audit();
  endtask

  // ----------------------------------------------------------------------------
  // Run: credit starvation
  // ----------------------------------------------------------------------------

  task automatic run_credit_starve();
    int spec_before;
    regs.write(RESERVE, 32'h0000_0808);
    regs.write(WINDOW, 32'd16);
    fab_cycles(200);
    link.reserve_known = 8;

    // few credits, returned slowly: demand flits must still leave
    link.credit_min = 150;
    link.credit_max = 250;
    home.hit_pct = 40;
    home.stream_pct = 80;
    home.streams = 2;
    home.repeat_pct = 0;
    home.early_pct = 25;
    home.auto_on = 1;
    repeat (60) begin
      fab_cycles(100);
      if (link.credit_free && $realtime - link.credit_free_since > 300.0 && owed_demand($realtime - 300.0) > 0)
        fail("3.4 flit choice", "a demand flit waited 300 ns while the engine held a credit");
    end
    drain();

    // a pool below the reserve: every speculative flit must still leave
    link.pool = 6;
    link.credit_min = 20;
    link.credit_max = 40;
    jitter();
    link_reset();
    home.hit_pct = 100;
    home.early_pct = 0;
    home.stream_pct = 100;
    home.streams = 1;
    for (int i = 0; i < 300; i++)
      home.push({32'h0c0f_fee0, 8'(i >> 6), 6'(i)}, 1, 56, 1);
    drain(20000);

    // an odd pool below the reserve, all returned before the first flit, so
    // the effective reserve is known to be 4
    link.pool = 5;
    jitter();
    link_reset();
    fab_cycles(100);
    for (int i = 0; i < 200; i++)
      home.push({32'h0c0f_fee8, 8'(i >> 6), 6'(i)}, 1, 56, 1);
    drain(20000);

    // reserve_above_pool
    // Two credits under a reserve of 2, speculated requests only: the head
    // leaves once both credits are back, so every speculative flit leaves.
    regs.write(RESERVE, 32'h0000_0202);
    fab_cycles(100);
    link.reserve_known = 2;
    link.pool = 2;
    jitter();
    link_reset();
    fab_cycles(100);
    spec_before = total_spec_flits;
    for (int i = 0; i < 200; i++)
      home.push({32'h0c0f_fef0, 8'(i >> 6), 6'(i)}, 1, 56, 1);
    drain(20000);
    if (total_spec_flits - spec_before < 4)
      fail("3.6 reserve", $sformatf("reserve_above_pool: %0d speculative flits on two credits, expected several",
           total_spec_flits - spec_before));
    regs.write(RESERVE, 32'h0000_0808);
    fab_cycles(100);
    link.reserve_known = -1;
    link.pool = 48;
    link.credit_min = 8;
    link.credit_max = 24;
    jitter();
    link_reset();
    fab_cycles(100);
    check_unmatched();
    credit_audit();
    passed_over_phases();
  endtask

  // ----------------------------------------------------------------------------
  // Run: credit starvation, passed-over count of the speculative head
  // ----------------------------------------------------------------------------

  // Issue stops within 4 cycles of the slower clock after the engine samples
  // the retrain, so 5 of them are allowed.
  task automatic retrain_start();
    link.stop_bound = 5 * (link.cur_half ? 2.0 : fab_period);
    #0.3;
    link.retrain_time = $realtime;
    link.lnk_retrain = 1;
    fab_cycles(20);
  endtask

  task automatic retrain_end();
    #0.3;
    link.lnk_retrain = 0;
  endtask

  // Three held requests train a new stream, then spec of its requests are
  // speculated (late misses) and demand early misses give demand flits.
  task automatic queue_spec_then_demand(int spec, int demand);
    logic [39:0] region;
    region = {rand32(), 8'(rand32())};
    for (int offset = 0; offset < 3; offset++)
      home.push({region, 6'(offset)}, 1, 3, 1, EXPECT_HELD, 0);
    for (int offset = 3; offset < 3 + spec; offset++)
      home.push({region, 6'(offset)}, 1, 56, 0, EXPECT_SPEC, 0);
    for (int i = 0; i < demand; i++)
      home.push({rand32(), rand32()}, 1, 2, 0, EXPECT_HELD, 0);
    for (int cycles = 0; home.items.size() != 0 || home.presenting || home.probe_at.num() != 0; cycles++) begin
      if (cycles == 5000) begin
        fail("bench", "queued requests were not all accepted and probed");
        break;
      end
      @(posedge fab_clk);
    end
    fab_cycles(100);
  endtask

  function automatic string flit_order();
    string order;
    order = "";
    foreach (flit_log[i])
      order = {order, flit_log[i] ? "S" : "D"};
    return order;
  endfunction

  function automatic string repeat_text(string text, int count);
    string result;
    result = "";
    for (int i = 0; i < count; i++)
      result = {result, text};
    return result;
  endfunction

  task automatic wait_flits(int count, string name);
    for (int cycles = 0; flit_log.size() < count; cycles++) begin
      if (cycles == 20000) begin
        fail("3.4 flit choice", $sformatf("%s: %0d flits of %0d after 20000 link cycles", name, flit_log.size(), count));
        break;
      end
      @(posedge lnk_clk_f);
    end
  endtask

  task automatic check_order(string name, string expected);
    string order;
    order = flit_order();
    if (order != expected)
      fail("3.4 passed-over count", $sformatf("%s: flit order (D demand, S speculative)\n  seen     %s\n  expected %s",
           name, order, expected));
    else
      $display("%s: %0d flits in the order of send rule 1", name, order.len());
  endtask

  task automatic passed_over_phases();
    int behind;

    // R = 0 makes the speculative head eligible in every cycle with a
    // credit, so its count steps with every demand flit sent while it is
    // held, and the order of flits no longer depends on when credits come.
    regs.write(RESERVE, 32'h0000_0000);
    fab_cycles(100);

    // passed_over_16
    // A retrain holds issue while three speculative flits and 56 demand
    // flits behind them queue, so both heads are held when it ends. Each
    // speculative head must then follow exactly 16 demand flits, and the
    // count must clear when it is sent.
    retrain_start();
    queue_spec_then_demand(3, 56);
    flit_logging = 1;
    retrain_end();
    wait_flits(59, "passed_over_16");
    fab_cycles(200);
    check_order("passed_over_16", {repeat_text({repeat_text("D", 16), "S"}, 3), repeat_text("D", 8)});
    flit_logging = 0;
    flit_log.delete();

    // passed_over_summed
    // One credit every 5 link cycles, and a switch to half rate after the
    // sixth flit: the count is summed over the pauses and holds through the
    // retrain and the switch. A link reset, under a second retrain, about 8
    // demand flits behind the first speculative one empties the holding
    // registers, so the next head starts again from 0 and must follow 16
    // more.
    link.trickle = 5;
    retrain_start();
    queue_spec_then_demand(2, 56);
    flit_logging = 1;
    retrain_end();
    wait_flits(6, "passed_over_summed");
    link.rate_switch(1);
    wait_flits(16 + 1 + 8, "passed_over_summed");
    retrain_start();
    behind = flit_log.size() - 17;
    if (behind < 1 || behind > 15)
      fail("bench", $sformatf("passed_over_summed: %0d demand flits behind the first speculative one at the link reset", behind));
    $display("passed_over_summed: link reset %0d demand flits behind the first speculative flit", behind);
    link_reset();
    fab_cycles(40);
    retrain_end();
    wait_flits(58, "passed_over_summed");
    fab_cycles(200);
    check_order("passed_over_summed", {repeat_text("D", 16), "S", repeat_text("D", behind + 16), "S",
                repeat_text("D", 56 - 32 - behind)});
    flit_logging = 0;
    flit_log.delete();
    link.trickle = 0;
    link.rate_switch(0);

    // passed_over_reserve
    // R = 2 and a pool of 2 credits, so C > R never holds and the head is
    // eligible only when C = M = 2. Credits come back in pulses of both at
    // once, so that each pulse gives one cycle with C = 2, in which a demand
    // flit is sent and the count steps, and one with C = 1, in which the
    // next demand flit is sent while the head is not eligible and the count
    // must stay. The first head must follow 32 demand flits, and the second,
    // with 8 demand flits behind the first, leaves at the pulse after them.
    regs.write(RESERVE, 32'h0000_0202);
    fab_cycles(100);
    link.reserve_known = 2;
    link.pool = 2;
    jitter();
    link_reset();
    fab_cycles(100);
    link.hold_credits = 1;
    retrain_start();
    queue_spec_then_demand(2, 40);
    flit_logging = 1;
    retrain_end();
    credit_pulses(42, "passed_over_reserve");
    fab_cycles(200);
    check_order("passed_over_reserve", {repeat_text("D", 32), "S", repeat_text("D", 8), "S"});
    flit_logging = 0;
    flit_log.delete();
    link.hold_credits = 0;
    link.reserve_known = -1;
    link.pool = 48;
    jitter();
    link_reset();
    fab_cycles(100);

    regs.write(RESERVE, 32'h0000_0808);
    fab_cycles(100);
    drain();
    check_unmatched();
    credit_audit();
  endtask

  // Once the engine has sent no flit for 8 link cycles and every credit that
  // it spent is due, the link returns all of them in a single cycle.
  task automatic credit_pulses(int flits, string name);
    longint last;
    for (int pulses = 0; flit_log.size() < flits; pulses++) begin
      if (pulses == 64) begin
        fail("3.4 flit choice", $sformatf("%s: %0d flits of %0d after 64 credit pulses", name, flit_log.size(), flits));
        break;
      end
      do begin
        last = link.flits_seen;
        repeat (8) @(posedge lnk_clk_f);
      end while (link.flits_seen != last || link.returns.size() != 0);
      #0.1;
      link.hold_credits = 0;
      @(posedge lnk_clk_f);
      #0.1;
      link.hold_credits = 1;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Run: ten rate switches under traffic
  // ----------------------------------------------------------------------------

  int switches_done = 0;

  task automatic run_rate_switch();
    longint held;
    longint sent;
    longint earlier;
    int held_switches = 0;
    home.auto_on = 1;
    for (int i = 0; i < 10; i++) begin
      fab_cycles(rand_range(600, 300));

      // ten-switch credit check
      // Credits stop just before the switch, under traffic, and the engine
      // must spend exactly the credits that it held then, the rest of them on
      // a backlog of demand flits after the switch.
      link.hold_credits = 1;
      repeat (2) @(posedge lnk_clk_f);
      held = link.cum - link.flits_since;
      earlier = link.flits_since;
      link.rate_switch(!link.cur_half);
      switches_done++;
      for (int j = 0; j < held + 16; j++)
        home.push({rand32(), rand32()}, 1, 2, 0);
      for (int wait_cycles = 0; wait_cycles < 4000; wait_cycles++) begin
        if (home.items.size() == 0 || link.flits_since - earlier >= held)
          break;
        @(posedge fab_clk);
      end
      link.credit_audit(200, sent);
      sent = link.flits_since - earlier;
      if (sent != held)
        fail("3.7 rate switch", $sformatf("switch %0d: the engine held %0d credits before it and sent %0d flits",
             i + 1, held, sent));
      if (held > 0)
        held_switches++;
      link.hold_credits = 0;
    end
    $display("rate switches: %0d, %0d with credits held across", switches_done, held_switches);
    if (held_switches == 0)
      fail("bench", "the engine held no credit at any of the ten switches");
    fab_cycles(500);
    drain();
    read_expect(STATUS, {31'b0, link.cur_half}, 32'h1, "STATUS half rate");
    check_unmatched();
    credit_audit();
  endtask

  // ----------------------------------------------------------------------------
  // Run: collisions on one line and early probe results
  // ----------------------------------------------------------------------------

  logic [39:0] hazard_region = 40'h0a_5a5a_0000;
  int          hazard_offset = 0;

  function automatic logic [45:0] next_stream_line();
    logic [45:0] line;
    line = {hazard_region, 6'(hazard_offset)};
    hazard_offset++;
    if (hazard_offset == 64) begin
      hazard_offset = 0;
      hazard_region++;
    end
    return line;
  endfunction

  task automatic train_stream();
    for (int i = 0; i < 5; i++)
      home.push(next_stream_line(), 1, 56, 0, EXPECT_ANY, 1);
  endtask

  task automatic settle();
    bit done;
    home.wait_idle(20000, done);
    if (!done) begin
      fail("1 every request completes", "directed requests did not complete");
      report_open(4);
    end
  endtask

  // Back-to-back requests with late probe results fill the table, which must
  // take exactly pending_entries of them and give each an entry.
  task automatic ready_burst();
    logic [31:0] value;
    int first;
    first = requests.size();
    for (int i = 0; i < pending_entries + 8; i++)
      home.push({rand32(), rand32()}, 1, 400, i % 2, EXPECT_ANY, 0);
    fab_cycles(160);
    regs.read(STATUS, value);
    if (value[23:16] != pending_entries)
      fail("3.1 req_ready", $sformatf("ready_burst: %0d live pending entries with the table full, expected %0d",
           value[23:16], pending_entries));
    if (requests.size() != first + pending_entries)
      fail("3.1 req_ready", $sformatf("ready_burst: %0d requests accepted before the first release, expected %0d",
           requests.size() - first, pending_entries));
    settle();
  endtask

  task automatic run_hazard();
    logic [45:0] line;
    logic [31:0] value;
    int first;

    // hazard_hit_between
    // The younger entry hits early and is released while the older waits for
    // a late miss. A third request after that release must still follow the
    // older demand flit, so the younger entry must not be freed before it.
    for (int gap = 10; gap <= 30; gap += 10) begin
      line = {rand32(), rand32()};
      first = requests.size();
      home.push(line, 1, 60, 0, EXPECT_HELD, 1);
      home.push(line, 1, 2, 1, EXPECT_HELD, 1);
      home.push(line, gap, 6, 0, EXPECT_HELD, 1);
      settle();
      if (requests.size() != first + 3 || requests[first].flits != 1 || requests[first + 1].flits != 0 ||
          requests[first + 2].flits != 1)
        fail("6 same line", $sformatf("hazard_hit_between, gap %0d: flits %0d, %0d and %0d, expected 1, 0 and 1", gap,
             requests[first].flits, requests[first + 1].flits, requests[first + 2].flits));
    end

    // hazard_free_cycle
    // A same-line request is accepted in each cycle around the free of the
    // older entry, both missing. Three rounds cover the phases of lclk.
    for (int round = 0; round < 3; round++) begin
      for (int gap = 8; gap <= 40; gap++) begin
        line = {rand32(), rand32()};
        home.push(line, 1, 6, 0, EXPECT_HELD, 1);
        home.push(line, gap, 6, 0, EXPECT_HELD, 1);
        settle();
      end
    end

    ready_burst();

    // same line 1, 2 and 3 cycles apart, older held or speculated, younger hit or miss
    for (int gap = 1; gap <= 3; gap++) begin
      for (int older_spec = 0; older_spec <= 1; older_spec++) begin
        for (int hit = 0; hit <= 1; hit++) begin
          if (older_spec) begin
            train_stream();
            line = next_stream_line();
            home.push(line, 1, 56, 0, EXPECT_ANY, 1);
          end else begin
            line = {rand32(), rand32()};
            home.push(line, 1, 56, 0, EXPECT_ANY, 1);
          end
          home.push(line, gap, 56, hit, EXPECT_HELD, 1);
          home.push(line, 1, 56, 0, EXPECT_HELD, 1);
          settle();
        end
      end
    end

    // younger accepted around the older's release (edges P+1 to P+4)
    for (int k = 1; k <= 4; k++) begin
      for (int older_spec = 0; older_spec <= 1; older_spec++) begin
        if (older_spec) begin
          train_stream();
          line = next_stream_line();
        end else begin
          line = {rand32(), rand32()};
        end
        home.push(line, 1, 40, 0, EXPECT_ANY, 1);
        home.push(line, 40 + k, 56, 0, EXPECT_ANY, 1);
        settle();
      end
    end

    // ordering while the link holds its credits
    for (int round = 0; round < 4; round++) begin
      link.hold_credits = 1;
      train_stream();
      for (int i = 0; i < 6; i++) begin
        line = next_stream_line();
        home.push(line, 1, 56, 0, EXPECT_ANY, 1);
        home.push(line, 1 + round, 56, 0, EXPECT_HELD, 1);
      end
      fab_cycles(150);
      link.hold_credits = 0;
      settle();
    end

    // probe results 1 to 5 cycles after acceptance, for requests that would be speculated
    for (int delay = 1; delay <= 5; delay++) begin
      for (int hit = 0; hit <= 1; hit++) begin
        train_stream();
        home.push(next_stream_line(), 1, delay, hit, EXPECT_ANY, 1);
        home.push(next_stream_line(), 1, 56, 0, EXPECT_ANY, 1);
        settle();
      end
    end

    // every probe delay from 1 to 8 back to back in a trained stream
    train_stream();
    for (int i = 0; i < 64; i++)
      home.push(next_stream_line(), 1, 1 + i % 8, i % 3 == 0, EXPECT_ANY, 0);
    settle();

    // transaction ids reused at once
    home.id_lo = 0;
    home.id_hi = 3;
    for (int i = 0; i < 60; i++)
      home.push({rand32(), rand32()}, 1, 1 + i % 12, i % 2, EXPECT_ANY, 0);
    settle();
    home.id_lo = 0;
    home.id_hi = 16'hFFFF;

    // chains of one line under random traffic
    home.repeat_pct = 25;
    home.delay_min = 1;
    home.delay_max = 80;
    home.auto_on = 1;
    fab_cycles(3000);
    drain();
    check_unmatched();
  endtask

  // ----------------------------------------------------------------------------
  // Run: stride decisions from the reference model's vectors
  // ----------------------------------------------------------------------------

  logic [127:0] vectors [0:4095];

  task automatic run_stride();
    logic [31:0] held;
    logic [31:0] updates;
    logic [31:0] outcomes;
    bit          sets[logic [7:0]];
    int phase;
    link.headers_on = 0;
    link.pool = 64;
    for (int i = 0; i < 4096; i++)
      vectors[i] = {4'hF, 124'b0};
    $readmemh("tests/cases/stride.hex", vectors);
    if (vectors[0][127:124] === 4'hF)
      fail("bench", "tests/cases/stride.hex holds no vectors");
    phase = 0;
    for (int i = 0; i < 4096; i++) begin
      logic [127:0] word;
      word = vectors[i];
      if ($isunknown(word) || word[127:124] == 4'hF)
        break;
      case (word[127:124])
        4'h0: home.push(word[45:0], int'(word[123:112]), int'(word[111:104]), word[100], int'(word[97:96]), 0);
        4'h1: begin
          settle();
          regs.write(CONTROL, word[31:0]);
        end
        4'h2: begin
          settle();
          read_counter(HELD_REQUESTS, held);
          read_counter(UPDATE_DROPS, updates);
          read_counter(OUTCOME_DROPS, outcomes);
          if (word[0] && (held != 0 || updates != 0 || outcomes != 0))
            fail("5 decisions", $sformatf("phase %0d: %0d held, %0d update and %0d outcome drops where section 5 allows none",
                 phase, held, updates, outcomes));
          // Each held request or dropped update changes the tracker state of
          // its own set only, so no more sets than these may decide otherwise.
          sets.delete();
          foreach (mismatch_regions[region])
            sets[set_of(region)] = 1;
          if (expect_mismatches != 0 && (word[0] || (held == 0 && updates == 0 && outcomes == 0)))
            fail("5 decisions", $sformatf("phase %0d: %0d decisions differ from the reference model", phase, expect_mismatches));
          else if (sets.num() > held + updates + outcomes)
            fail("5 decisions", $sformatf("phase %0d: decisions differ in %0d sets, more than the %0d held requests and %0d dropped updates can change",
                 phase, sets.num(), held, updates + outcomes));
          else if (expect_mismatches != 0)
            note($sformatf("phase %0d: %0d decisions differ in %0d sets, excused by %0d held requests and %0d dropped updates",
                 phase, expect_mismatches, sets.num(), held, updates + outcomes));
          expect_mismatches = 0;
          mismatch_regions.delete();
          regs.write(HELD_REQUESTS, 0);
          regs.write(UPDATE_DROPS, 0);
          regs.write(OUTCOME_DROPS, 0);
          phase++;
        end
        default: fail("bench", $sformatf("unknown vector kind %h", word[127:124]));
      endcase
    end
    settle();
    $display("stride phases checked: %0d", phase);
    check_unmatched();
    run_buffer_phases();
    check_counts();
    check_unmatched(1);
  endtask

  // ----------------------------------------------------------------------------
  // Run: stride, directed phases on the tracker's write-back buffers
  // ----------------------------------------------------------------------------

  // set hash of the interface specification, section 5
  function automatic logic [7:0] set_of(logic [39:0] region);
    logic [47:0] value;
    logic [47:0] high;
    value = 48'(region);
    while (value >> 8 != 0) begin
      high = value >> 8;
      value = (value & 48'hFF) ^ high ^ (high << 3);
    end
    return value[7:0];
  endfunction

  function automatic logic [1:0] fold_of(logic [7:0] set);
    return set[1:0] ^ set[3:2] ^ set[5:4] ^ set[7:6];
  endfunction

  bit          set_taken [256];
  logic [39:0] region_next = 40'h31_0000_0000;

  // A region of a set not used since the last reset, with the given first way.
  function automatic logic [39:0] fresh_region(logic [1:0] fold);
    logic [7:0] set;
    forever begin
      region_next++;
      set = set_of(region_next);
      if (!set_taken[set] && fold_of(set) == fold) begin
        set_taken[set] = 1;
        return region_next;
      end
    end
  endfunction

  // A region of a given set whose tag bit 0 (region bit 8) is given.
  function automatic logic [39:0] region_in_set(logic [7:0] set, bit tag_bit);
    forever begin
      region_next++;
      if (set_of(region_next) == set && region_next[8] == tag_bit)
        return region_next;
    end
  endfunction

  function automatic logic [45:0] line_at(logic [39:0] region, int offset);
    return {region, 6'(offset)};
  endfunction

  // held, dropped and mismatched decisions of one phase, then cleared
  task automatic buffer_phase_check(string name, bit strict = 1);
    logic [31:0] held;
    logic [31:0] updates;
    logic [31:0] outcomes;
    settle();
    read_counter(HELD_REQUESTS, held);
    read_counter(UPDATE_DROPS, updates);
    read_counter(OUTCOME_DROPS, outcomes);
    if (strict && (held != 0 || updates != 0 || outcomes != 0))
      fail("5 decisions", $sformatf("%s: %0d held, %0d update and %0d outcome drops where none may be", name,
           held, updates, outcomes));
    if (expect_mismatches != 0)
      fail("5 decisions", $sformatf("%s: %0d decisions differ from section 5", name, expect_mismatches));
    expect_mismatches = 0;
    mismatch_regions.delete();
    regs.write(HELD_REQUESTS, 0);
    regs.write(UPDATE_DROPS, 0);
    regs.write(OUTCOME_DROPS, 0);
  endtask

  // unit stride from a new stream: offsets 0 to 2 are held
  function automatic int unit_expect(int offset);
    return offset < 3 ? EXPECT_HELD : EXPECT_SPEC;
  endfunction

  // New streams of each first way, three held requests each, which take the
  // buffer entries of older streams once these are clean and unused.
  task automatic buffer_fillers(int rounds, bit exact = 0);
    logic [39:0] fillers[16];
    for (int round = 0; round < rounds; round++) begin
      foreach (fillers[i])
        fillers[i] = fresh_region(2'(i));
      for (int offset = 0; offset < 3; offset++)
        foreach (fillers[i])
          home.push(line_at(fillers[i], offset), 2, 3, 1, EXPECT_HELD, exact);
    end
  endtask

  task automatic run_buffer_phases();
    logic [39:0] stream[4];
    logic [39:0] newer[4];
    logic [39:0] other;
    logic [7:0]  set;

    // from a cleared tracker, so every set below is fresh
    fab_reset();
    wait (req_ready === 1'b1);
    fab_cycles(8);
    unmatched_count = 0;
    accepted_count = 0;
    spec_flit_count = 0;
    demand_flit_count = 0;
    foreach (set_taken[i])
      set_taken[i] = 0;

    // queued_outcome
    // Six hit outcomes of each stream land 400 cycles late, after newer
    // streams of its first way have taken its counter buffer entry, so they
    // wait in the outcome queue and are merged from the macro. None may be
    // dropped, and H = 6 > M = 0 then holds the stream's next request.
    foreach (stream[w])
      stream[w] = fresh_region(2'(w));
    for (int offset = 0; offset < 6; offset++)
      foreach (stream[w])
        home.push(line_at(stream[w], offset), 2, 400, 1, unit_expect(offset), 0);
    buffer_fillers(2);
    settle();
    foreach (stream[w])
      home.push(line_at(stream[w], 6), 2, 56, 0, EXPECT_HELD, 0);
    buffer_phase_check("queued_outcome");

    // outcome_meets_post
    // As above with misses, and the stream's next request, accepted one
    // edge after the probe result of its first, reads its word from the
    // macro and posts it in the cycle in which that first outcome is merged
    // from the queue. Post and outcome must end in one buffer entry. The
    // stream then runs with three new streams of its first way at one
    // request per cycle, and the probe results of its lone requests arrive
    // while the new streams allocate, so the buffer has no entry to spare.
    foreach (stream[w])
      stream[w] = fresh_region(2'(w));
    for (int offset = 0; offset < 6; offset++)
      foreach (stream[w])
        home.push(line_at(stream[w], offset), 2, 400, 0, unit_expect(offset), 1);
    buffer_fillers(2, 1);
    // 401 edges after the first request, less the 24 stream and 96 filler requests
    home.push(line_at(stream[0], 6), 401 - 2 * (24 + 96 - 1), 56, 0, EXPECT_ANY, 1);
    for (int w = 1; w < 4; w++)
      home.push(line_at(stream[w], 6), 2, 56, 0, EXPECT_ANY, 1);
    settle();
    foreach (stream[w]) begin
      foreach (newer[i])
        newer[i] = fresh_region(2'(w));
      for (int offset = 7; offset < 21; offset++)
        home.push(line_at(stream[w], offset), 4, 57, 0, EXPECT_SPEC, 1);
      for (int i = 0; i < 3; i++)
        home.push(line_at(newer[i], 0), 1, 60, 0, EXPECT_HELD, 1);
      for (int offset = 1; offset < 9; offset++) begin
        home.push(line_at(stream[w], offset + 20), 1, 60, 0, EXPECT_SPEC, 1);
        for (int i = 0; i < 3; i++)
          home.push(line_at(newer[i], offset), 1, 60, 0, unit_expect(offset), 1);
      end
      settle();
    end
    buffer_phase_check("outcome_meets_post");

    // drain_after_read
    // The last request of a stream changes its stride to 2, and a new stream
    // of the same first way reads its counter word in the first cycle in
    // which that update is dirty in the buffer, so the drain must wait a
    // cycle. Early probe results give no outcome that could rewrite the
    // word. Once newer streams have taken the entry, the stream's next step
    // of 1 is read from the macro: it must see stride 2 and be held.
    foreach (stream[w]) begin
      stream[w] = fresh_region(2'(w));
      other = fresh_region(2'(w));
      for (int offset = 0; offset < 6; offset++)
        home.push(line_at(stream[w], offset), 2, 3, 1, EXPECT_HELD, 1);
      home.push(line_at(stream[w], 7), 2, 3, 1, EXPECT_HELD, 1);
      home.push(line_at(other, 0), 4, 3, 1, EXPECT_HELD, 1);
      home.push(line_at(other, 1), 2, 3, 1, EXPECT_HELD, 1);
      settle();
    end
    buffer_fillers(2);
    settle();
    foreach (stream[w])
      home.push(line_at(stream[w], 8), 2, 56, 0, EXPECT_HELD, 0);
    buffer_phase_check("drain_after_read");

    // history_post
    // Four old streams fill every way of a set, all with tag bit 0 equal to
    // h. Four streams of one set lie outside the case of section 5 that
    // allows no drop, so their counts are only cleared. A new stream of
    // that set then evicts one into history way h while a stream of a fresh
    // set takes a request in every other cycle. The history buffer has
    // room, so no request may be held.
    for (int h = 1; h >= 0; h--) begin
      set = set_of(fresh_region(2'(h)));
      for (int i = 0; i < 4; i++)
        home.push(line_at(region_in_set(set, h), 0), 2, 3, 1, EXPECT_HELD, 0);
      buffer_phase_check($sformatf("history_post, old streams of way %0d", h), 0);
      newer[0] = region_in_set(set, !h);
      newer[1] = fresh_region(2'(h + 1));
      for (int offset = 0; offset < 8; offset++)
        for (int i = 0; i < 2; i++)
          home.push(line_at(newer[i], offset), 1, 56, 0, unit_expect(offset), 1);
      buffer_phase_check($sformatf("history_post, way %0d", h));
    end
    replacement_order_phases();
  endtask

  // ----------------------------------------------------------------------------
  // Run: stride, replacement order of clean write-back buffer entries
  // ----------------------------------------------------------------------------

  // Four streams of tag bit 0 = 1 fill every way of a fresh set, so that a
  // fifth stream evicts one of them into history way 1.
  task automatic fill_set(output logic [7:0] set, input logic [1:0] fold);
    set = set_of(fresh_region(fold));
    for (int i = 0; i < 4; i++)
      home.push(line_at(region_in_set(set, 1), 0), 4, 3, 1, EXPECT_HELD, 0);
  endtask

  // Every buffer empty, with its pointer and use bits at 0.
  task automatic clear_tracker();
    fab_reset();
    wait (req_ready === 1'b1);
    fab_cycles(8);
    clear_counts();
    foreach (set_taken[i])
      set_taken[i] = 0;
  endtask

  task automatic replacement_order_phases();
    logic [7:0]  full[8];
    logic [39:0] evictor[8];
    logic [39:0] stream[7];

    clear_tracker();

    // history_order
    // Sets 0 and 1 are evicted into history way 1 alone, so the buffer
    // holds set 0 in entry 0 and takes set 1 into entry 1, the entry after
    // the last allocated. Set 0 then takes one request in each of three
    // cycles out of four, while six more sets are evicted into the same
    // buffer. Its word is buffered, so those requests skip the history
    // read and leave the slot to the drain, every post finds a clean entry
    // and no request is held. Had set 1 replaced the clean entry 0, every
    // request would read the macro, no entry would drain, and the fifth and
    // sixth posts would evict and hold a request each.
    for (int i = 0; i < 8; i++)
      fill_set(full[i], 2'(i));
    for (int i = 0; i < 8; i++)
      evictor[i] = region_in_set(full[i], 1);
    buffer_phase_check("history_order, four streams in each of eight sets");
    for (int i = 0; i < 2; i++) begin
      home.push(line_at(evictor[i], 0), 20, 3, 1, EXPECT_HELD, 1);
      settle();
      fab_cycles(20);
    end
    for (int i = 2; i < 8; i++) begin
      for (int offset = 3 * i - 5; offset < 3 * i - 2; offset++)
        home.push(line_at(evictor[0], offset), 1, 3, 1, EXPECT_HELD, 1);
      home.push(line_at(evictor[i], 0), 1, 3, 1, EXPECT_HELD, 1);
    end
    for (int offset = 19; offset < 25; offset++)
      home.push(line_at(evictor[0], offset), 1, 3, 1, EXPECT_HELD, 1);
    buffer_phase_check("history_order");

    // counter_use_order
    // Streams A to G of first way 1 are new in that order, each alone. A to
    // D take counter entries 0 to 3, and E finds no unused entry, so it
    // replaces A in entry 0 and clears the other use bits. The outcome of A
    // comes while repeated lines of D pin entry 3, so it allocates the
    // highest unused entry that is not pinned, 2, and F then takes entry 1.
    // G must take entry 3, the only unused one, and leave E buffered. E's
    // repeated lines, which post nothing, then skip the counter read while
    // twelve outcomes of B queue behind each other, so the queue is read as
    // fast as it fills and drops none. Had G replaced E, every repeated line
    // would read the macro and the queue would drop the four oldest
    // outcomes, the misses, so that H > M would hold B's next request.
    clear_tracker();
    for (int i = 0; i < 7; i++)
      stream[i] = fresh_region(2'd1);
    home.push(line_at(stream[0], 0), 1, 124, 1, EXPECT_HELD, 1);
    for (int offset = 0; offset < 12; offset++)
      home.push(line_at(stream[1], offset), offset == 0 ? 20 : 2, 190 - offset, offset >= 6, unit_expect(offset), 1);
    home.push(line_at(stream[2], 0), 18, 3, 1, EXPECT_HELD, 1);
    home.push(line_at(stream[3], 0), 20, 3, 1, EXPECT_HELD, 1);
    home.push(line_at(stream[4], 0), 20, 3, 1, EXPECT_HELD, 1);
    for (int i = 0; i < 16; i++)
      home.push(line_at(stream[3], 0), i == 0 ? 20 : 1, 2, 1, EXPECT_HELD, 0);
    home.push(line_at(stream[5], 0), 25, 3, 1, EXPECT_HELD, 1);
    home.push(line_at(stream[6], 0), 20, 3, 1, EXPECT_HELD, 1);
    for (int i = 0; i < 40; i++)
      home.push(line_at(stream[4], 0), i == 0 ? 20 : 1, 80, 1, EXPECT_HELD, 0);
    settle();
    home.push(line_at(stream[1], 12), 20, 56, 0, EXPECT_SPEC, 1);
    buffer_phase_check("counter_use_order");
  endtask

  // ----------------------------------------------------------------------------
  // Run: fab_rst_n alone
  // ----------------------------------------------------------------------------

  task automatic run_reset_fab();
    logic [31:0] value;
    regs.write(CONTROL, 32'hB);
    regs.write(WINDOW, 32'h100);
    home.auto_on = 1;
    fab_cycles(2000);

    // mid-traffic, with a read that waits out the reset
    jitter();
    fork
      fab_reset();
      begin
        #5;
        regs.read(CONTROL, value);
        if (value !== 32'h5)
          fail("4 CONTROL", $sformatf("a read during fab_rst_n returned 0x%08h, the reset value is 0x5", value));
      end
    join
    read_expect(WINDOW, 32'h400, 32'hFFFF, "WINDOW after fab_rst_n");
    read_expect(RESERVE, 32'h000A0801, 32'hFFFFF, "RESERVE after fab_rst_n");
    unmatched_count = 0;
    accepted_count = 0;
    spec_flit_count = 0;
    demand_flit_count = 0;
    fab_cycles(3000);

    // an empty link side while the core resets
    drain();
    fab_cycles(300);
    jitter();
    fab_reset();
    fab_cycles(400);
    accepted_count = 0;
    spec_flit_count = 0;
    demand_flit_count = 0;

    // a second reset mid-traffic at half rate
    home.auto_on = 1;
    fab_cycles(500);
    link.rate_switch(1);
    fab_cycles(800);
    jitter();
    fab_reset();
    unmatched_count = 0;
    accepted_count = 0;
    spec_flit_count = 0;
    demand_flit_count = 0;
    fab_cycles(1500);
    drain();
    read_expect(STATUS, 32'h1, 32'h1, "STATUS half rate kept through fab_rst_n");
    check_counts();
    check_unmatched(1);
    credit_audit();

    // held_flit_reset, at half rate and then at full rate
    held_flit_reset("held_flit_reset half rate", 8, 60);
    link.rate_switch(0);
    held_flit_reset("held_flit_reset full rate", 4, 64);

    // window_accepts
    window_accept_resets();
  endtask

  task automatic clear_counts();
    unmatched_count = 0;
    accepted_count = 0;
    spec_flit_count = 0;
    demand_flit_count = 0;
  endtask

  // Credits stop, so the engine spends those it holds, and then both queues
  // fill behind their holding registers: spec speculative and demand demand
  // flits, as many as the pending table takes. fab_rst_n at its minimum
  // length must discard them all, the held ones too, and the credits that
  // come back from the middle of the reset on must carry only flits of
  // requests accepted after it, each exactly once.
  task automatic held_flit_reset(string name, int spec, int demand);
    logic [31:0] spec_queued;
    logic [31:0] demand_queued;
    longint flits_before;
    int first;

    // no credit left in the engine
    link.hold_credits = 1;
    repeat (2) @(posedge lnk_clk_f);
    for (longint i = link.flits_since; i < link.cum; i++)
      home.push({rand32(), rand32()}, 1, 2, 0);
    for (int cycles = 0; link.cum != link.flits_since; cycles++) begin
      if (cycles == 2000) begin
        fail("3.5 credits", $sformatf("%s: the engine still holds %0d credits with flits queued", name,
             link.cum - link.flits_since));
        break;
      end
      @(posedge lnk_clk_f);
    end
    regs.write(SPEC_FLITS, 0);
    regs.write(DEMAND_FLITS, 0);
    flits_before = total_flits;

    // both queues filled
    queue_spec_then_demand(spec, demand);
    read_counter(SPEC_FLITS, spec_queued);
    read_counter(DEMAND_FLITS, demand_queued);
    $display("%s: %0d speculative and %0d demand flits queued at the reset", name, spec_queued, demand_queued);
    if (spec_queued != spec || demand_queued != demand || total_flits != flits_before)
      fail("bench", $sformatf("%s: %0d speculative and %0d demand flits queued and %0d sent, planned %0d, %0d and 0", name,
           spec_queued, demand_queued, total_flits - flits_before, spec, demand));

    jitter();
    fork
      fab_reset();
      begin
        fab_cycles(8);
        link.hold_credits = 0;
      end
    join
    clear_counts();
    wait (req_ready === 1'b1);
    fab_cycles(8);

    // new traffic after the reset
    first = requests.size();
    queue_spec_then_demand(4, 30);
    for (int i = 0; i < 10; i++)
      home.push({rand32(), rand32()}, 1, 56, 1);
    settle();
    for (int seq = first; seq < requests.size(); seq++) begin
      if (!requests[seq].released || requests[seq].flits != (requests[seq].issued ? 1 : 0))
        fail("1 one flit", $sformatf("%s: request %0d accepted after the reset: %s, %0d flits", name, seq,
             !requests[seq].released ? "not released" : requests[seq].issued ? "released as issued" : "released as not issued",
             requests[seq].flits));
    end
    check_counts();
    check_unmatched(1);
    credit_audit();
  endtask

  // The home agent holds req_valid across the fall of fab_rst_n with a new
  // request in every cycle and ids from a range of 16, so that requests are
  // accepted in the window and their ids are used again after the reset.
  // None of them may be released or reach the link afterwards.
  task automatic window_accept_resets();
    int total;
    home.id_lo = 16'h0300;
    home.id_hi = 16'h030F;
    home.delay_min = 5;
    home.delay_max = 12;
    home.hit_pct = 30;
    home.hold_across_reset = 1;
    home.auto_on = 1;
    for (int i = 0; i < 8; i++) begin
      fab_cycles(rand_range(600, 300));
      jitter();
      fab_reset();
      clear_counts();
    end
    fab_cycles(600);
    drain();
    home.hold_across_reset = 0;
    home.id_lo = 0;
    home.id_hi = 16'hFFFF;
    total = 0;
    foreach (home.window_accepts[i])
      total += home.window_accepts[i];
    $display("window_accepts: %0d requests accepted in the window, %0d, %0d and %0d on edges 1 to 3, %0d later",
             total, home.window_accepts[1], home.window_accepts[2], home.window_accepts[3], home.window_accepts[4]);
    if (total == 0)
      fail("bench", "window_accepts: no request was accepted in the window of eight resets");
    check_counts();
    check_unmatched(1);
    credit_audit();
  endtask

  // ----------------------------------------------------------------------------
  // Run: lnk_rst_n alone
  // ----------------------------------------------------------------------------

  task automatic run_reset_link();
    logic [31:0] value;
    bit seen_special;
    home.auto_on = 1;
    fab_cycles(1000);

    // mid-traffic, at random phases
    for (int i = 0; i < 6; i++) begin
      fab_cycles(rand_range(800, 300));
      jitter();
      link_reset();
    end

    // long after the last flit
    drain();
    fab_cycles(500);
    jitter();
    link_reset();
    fab_cycles(500);

    window_flit_resets("window_flits full rate");

    // at half rate: the link keeps lnk_rate_half and its clock
    home.auto_on = 1;
    link.rate_switch(1);
    for (int i = 0; i < 4; i++) begin
      fab_cycles(rand_range(800, 300));
      jitter();
      link_reset();
    end
    drain();
    credit_audit();
    window_flit_resets("window_flits half rate");

    // a header in the first cycle after the reset, and credits and a header during it
    regs.write(RESERVE, 32'h0000_FF00);
    regs.write(WINDOW, 32'h200);
    link.headers_on = 0;
    link.header_due.delete();
    link.header_size.delete();
    fab_cycles(1600);
    link.junk_in_reset = 1;
    jitter();
    lnk_rst_n = 0;
    #32.01;
    link.special_header = 16'h77;
    lnk_rst_n = 1;
    // the link side ignores credits and headers for 32 fab_clk cycles after
    // the rise, so junk goes on for the first 16 of them
    #(16 * fab_period);
    link.junk_in_reset = 0;
    seen_special = 0;
    for (int i = 0; i < 40; i++) begin
      regs.read(STATUS, value);
      if (value[15:8] == 8'h77)
        seen_special = 1;
      else if (value[15:8] != 0)
        fail("7 link reset", $sformatf("reserve %0d after a 0x77-byte header; a header sent during lnk_rst_n was taken", value[15:8]));
    end
    if (!seen_special)
      fail("7 link reset", "the header sent in the first cycle after lnk_rst_n was not counted in the reserve");
    regs.write(RESERVE, 32'h000A0801);
    regs.write(WINDOW, 32'h400);
    fab_cycles(2000);
    link.headers_on = 1;
    check_unmatched(1);
    credit_audit();

    release_at_edges("release_at_edges half rate");
    link.rate_switch(0);
    release_at_edges("release_at_edges full rate");

    // scan_mode
    // Every tree runs on scan_clk, so a link reset that changes the rate
    // must still end with lnk_rate_ack at the new rate, which only lclk
    // can drive.
    link.ack_free = 1;
    scan_mode = 1;
    repeat (8) @(posedge scan_clk);
    lnk_rst_n = 0;
    link.lnk_rate_half = !link.cur_half;
    repeat (16) @(posedge scan_clk);
    lnk_rst_n = 1;
    repeat (100) @(posedge scan_clk);
    if (lnk_rate_ack !== link.lnk_rate_half)
      fail("8 scan", $sformatf("lnk_rate_ack is %b 100 scan_clk cycles after a link reset in scan mode with lnk_rate_half %b",
           lnk_rate_ack, link.lnk_rate_half));

    // back to the functional clocks and the rate from before
    scan_mode = 0;
    repeat (8) @(posedge scan_clk);
    link.lnk_rate_half = link.cur_half;
    jitter();
    link_reset();
    wait (lnk_rate_ack === link.lnk_rate_half);
    fab_cycles(40);
    link.ack_free = 0;
  endtask

  // lnk_rst_n rises 1 ps before, at and 1 ps after an edge of fab_clk and of
  // lclk, so that each of its synchronizers takes the release on one edge or
  // the next. Demand flits wait without credits, and junk credits and headers
  // come for the first 16 fab_clk cycles after the rise. Whichever edge is
  // taken, the link side must ignore the junk, leave reset within 32 fab_clk
  // cycles, take the credits returned from then on, and send each flit once.
  task automatic release_at_edges(string name);
    realtime link_period;
    link_period = link.cur_half ? 2.0 : 1.0;
    for (int clock = 0; clock < 2; clock++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        link.hold_credits = 1;
        repeat (2) @(posedge lnk_clk_f);
        for (longint i = link.flits_since; i < link.cum + 12; i++)
          home.push({rand32(), rand32()}, 1, 2, 0);
        wait (home.items.size() == 0 && !home.presenting && home.probe_at.num() == 0);
        fab_cycles(40);
        link.junk_in_reset = 1;
        lnk_rst_n = 0;
        #(16 * 2.0 + 0.01);
        if (clock == 0) begin
          @(posedge fab_clk);
          #(offset < 0 ? fab_period - 0.001 : offset * 0.001);
        end else begin
          if (link.cur_half)
            @(posedge lnk_clk_h);
          else
            @(posedge lnk_clk_f);
          #(offset < 0 ? link_period - 0.001 : offset * 0.001);
        end
        lnk_rst_n = 1;
        link.hold_credits = 0;
        #(16 * fab_period);
        link.junk_in_reset = 0;
        fab_cycles(100);
        credit_audit();
      end
    end
    $display("%s: six releases around edges of fab_clk and lclk", name);
  endtask

  // A retrain holds issue while 60 demand flits queue, and lnk_rst_n falls at
  // a random phase 10 to 30 link cycles after it ends, while a flit leaves in
  // every cycle. The link model takes the flits sampled on the first edges of
  // the reset as sent, so none of them may come again after the reset, and
  // every request must still reach the link exactly once.
  task automatic window_flit_resets(string name);
    int earlier[5];
    int count;
    link.window_flits = '{0, 0, 0, 0, 0};
    for (int i = 0; i < 6; i++) begin
      retrain_start();
      for (int j = 0; j < 60; j++)
        home.push({rand32(), rand32()}, 1, 2, 0);
      wait (home.items.size() == 0 && !home.presenting && home.probe_at.num() == 0);
      fab_cycles(20);
      retrain_end();
      repeat (rand_range(30, 10)) @(posedge lnk_clk_f);
      jitter();
      earlier = link.window_flits;
      link_reset();
      count = 0;
      for (int k = 1; k <= 4; k++)
        count += link.window_flits[k] - earlier[k];
      if (count == 0)
        fail("bench", $sformatf("%s: no flit sampled in the window of link reset %0d", name, i + 1));
      fab_cycles(200);
    end
    drain();
    $display("%s: flits sampled on edges 1 to 4 of lnk_rst_n: %0d, %0d, %0d and %0d", name,
             link.window_flits[1], link.window_flits[2], link.window_flits[3], link.window_flits[4]);
    check_unmatched(1);
    credit_audit();
  endtask

  // ----------------------------------------------------------------------------
  // Run: register port and reg_rst_n
  // ----------------------------------------------------------------------------

  // A window of WINDOW fab_clk cycles takes between ceil(x) - 1 and
  // floor(x) + 1 of headers spaced evenly, x = window * T_fab / (spacing * T_lclk).
  task automatic reserve_bounds(int window, int spacing, int bytes, int shift, int low_limit, int high_limit,
                                output int low, output int high);
    real headers;
    headers = window * fab_period / (spacing * (link.cur_half ? 2.0 : 1.0));
    low = ((int'($ceil(headers)) - 1) * bytes) >> shift;
    high = ((int'($floor(headers)) + 1) * bytes) >> shift;
    low = low < low_limit ? low_limit : low > high_limit ? high_limit : low;
    high = high < low_limit ? low_limit : high > high_limit ? high_limit : high;
  endtask

  task automatic run_reset_reg();
    logic [31:0] value;
    logic [31:0] second;
    realtime     run_period;
    int sent;
    int reserve_low;
    int reserve_high;
    longint start_cycle;

    // reset values
    read_expect(ID, id_value, '1, "ID");
    read_expect(CONTROL, 32'h5, 32'hF, "CONTROL");
    read_expect(WINDOW, 32'h400, 32'hFFFF, "WINDOW");
    read_expect(RESERVE, 32'h000A0801, 32'hFFFFF, "RESERVE");
    read_expect(STATUS, {31'b0, link.cur_half}, 32'h00FF0001, "STATUS");
    for (logic [11:0] addr = 12'h020; addr <= 12'h03C; addr += 4)
      read_expect(addr, 0, '1, $sformatf("counter 0x%03h", addr));
    read_expect(12'h014, 0, '1, "unlisted 0x014");
    read_expect(12'h01C, 0, '1, "unlisted 0x01C");
    read_expect(12'h040, 0, '1, "unlisted 0x040");
    read_expect(12'hFFC, 0, '1, "unlisted 0xFFC");

    // read and write
    regs.write(WINDOW, 32'h1234);
    read_expect(WINDOW, 32'h1234, 32'hFFFF, "WINDOW");
    regs.write(RESERVE, 32'h000F2010);
    read_expect(RESERVE, 32'h000F2010, 32'hFFFFF, "RESERVE");
    regs.write(CONTROL, 32'hB);
    read_expect(CONTROL, 32'hB, 32'hF, "CONTROL");
    read_expect(12'h005, 32'hB, 32'hF, "CONTROL at byte address 0x005");
    read_expect(12'h007, 32'hB, 32'hF, "CONTROL at byte address 0x007");
    regs.write(ID, 32'h0);
    read_expect(ID, id_value, '1, "ID after a write");
    regs.write(12'h014, 32'hFFFF_FFFF);
    read_expect(12'h014, 0, '1, "unlisted 0x014 after a write");
    regs.write(CONTROL, 32'h0);
    regs.read(CONTROL, value);
    if (value[0] !== 0 || (value[3:1] !== 0 && value[3:1] !== 1))
      fail("4 CONTROL", $sformatf("0x%08h after a write of 0", value));
    regs.write(WINDOW, 32'h3);
    regs.read(WINDOW, value);
    if (value[15:0] !== 3 && value[15:0] !== 16)
      fail("4 WINDOW", $sformatf("0x%08h after a write of 3", value));
    regs.write(CONTROL, 32'h5);
    regs.write(WINDOW, 32'h400);
    regs.write(RESERVE, 32'h000A0801);

    // counters under traffic, and clearing by a write
    home.auto_on = 1;
    fab_cycles(1500);
    regs.read(STATUS, value);
    if (value[23:16] == 0)
      fail("4 STATUS", "no live pending entry under traffic");
    drain();
    check_counts();
    regs.read(ACCEPTED, value);
    regs.read(ACCEPTED, second);
    if (value !== second)
      fail("3.8 register port", "a read of ACCEPTED changed it");
    for (logic [11:0] addr = 12'h020; addr <= 12'h03C; addr += 4) begin
      regs.write(addr, 32'hFFFF_FFFF);
      read_expect(addr, 0, '1, $sformatf("counter 0x%03h after a write", addr));
    end
    accepted_count = 0;
    spec_flit_count = 0;
    demand_flit_count = 0;

    // unmatched probe results: an unknown id, and one at the acceptance edge
    home.stray_probe(16'hBEEF);
    home.stray_probe(16'hBEF0);
    fab_cycles(10);
    home.push({rand32(), rand32()}, 1, 0, 0);
    settle();
    fab_cycles(20);
    read_expect(UNMATCHED, 3, '1, "UNMATCHED_PROBES after three stray results");
    if (unmatched_count != 3)
      fail("bench", $sformatf("the bench counted %0d stray results", unmatched_count));

    // header drops: a header in every link cycle, read at one per fab_clk cycle
    // The core drops headers only while it is slower than the link, so at
    // full rate below 1.25 ns fab_clk slows to 1.25 ns for the flood and then
    // returns. At half rate the core keeps up at every period.
    run_period = fab_period;
    link.headers_on = 0;
    read_expect(HEADER_DROPS, 0, '1, "HEADER_DROPS before the flood");
    if (!link.cur_half && run_period < 1.25) begin
      fab_period = 1.25;
      link.fab_period = fab_period;
      fab_cycles(4);
    end
    start_cycle = fab_cycle;
    sent = int'(link.headers_sent);
    link.flood = 1;
    fab_cycles(3000);
    link.flood = 0;
    sent = int'(link.headers_sent) - sent;
    fab_cycles(20);
    regs.read(HEADER_DROPS, value);
    if (value > sent || int'(value) < sent - int'(fab_cycle - start_cycle) - 64 - 4 ||
        (value == 0 && !link.cur_half))
      fail("3.5 HEADER_DROPS", $sformatf("%0d drops of %0d headers sent in %0d core cycles", value, sent, fab_cycle - start_cycle));
    fab_period = run_period;
    link.fab_period = fab_period;
    fab_cycles(4);

    // reserve from the header bytes: 64 bytes every 8 link cycles, window 256, shift 4
    regs.write(WINDOW, 32'h100);
    regs.write(RESERVE, 32'h0004_FF00);
    link.header_period = 8;
    link.header_bytes = 64;
    fab_cycles(700);
    regs.read(STATUS, value);
    reserve_bounds(256, 8, 64, 4, 0, 255, reserve_low, reserve_high);
    if (value[15:8] < reserve_low || value[15:8] > reserve_high)
      fail("3.6 reserve", $sformatf("reserve %0d, expected %0d to %0d (window 256, 64 bytes every 8 link cycles, shift 4)",
           value[15:8], reserve_low, reserve_high));
    regs.write(RESERVE, 32'h0004_3200);
    fab_cycles(700);
    read_expect(STATUS, 32'h3200, 32'hFF00, "STATUS reserve clamped to max 50");
    link.header_period = 0;
    regs.write(RESERVE, 32'h0004_FFC8);
    fab_cycles(700);
    read_expect(STATUS, 32'hC800, 32'hFF00, "STATUS reserve raised to min 200");
    regs.write(RESERVE, 32'h000A0801);
    regs.write(WINDOW, 32'h400);
    link.headers_on = 1;

    // reg_rst_n in each cycle of an access, mid-traffic, with an access in the first cycle after
    regs.write(CONTROL, 32'h7);
    home.auto_on = 1;
    for (int k = 0; k < 14; k++) begin
      logic [31:0] earlier;
      logic [31:0] target;
      bit ok;
      regs.read(WINDOW, earlier);
      target = 32'h0100 + k;
      fork
        regs.access(1, WINDOW, target, value, ok);
        begin
          @(posedge reg_clk);
          repeat (k) @(posedge reg_clk);
          #(rand_range(9000) * 0.001);
          reg_reset();
        end
      join
      regs.read(WINDOW, value);
      if (value[15:0] !== earlier[15:0] && value[15:0] !== target[15:0])
        fail("7 reg reset", $sformatf("WINDOW 0x%04h after an abandoned write of 0x%04h over 0x%04h", value[15:0], target[15:0], earlier[15:0]));
      regs.write(WINDOW, target);
      read_expect(WINDOW, target, 32'hFFFF, "WINDOW after a repeated write");
    end
    regs.write(WINDOW, 32'h400);
    read_expect(CONTROL, 32'h7, 32'hF, "CONTROL after fourteen reg_rst_n pulses");
    regs.write(CONTROL, 32'h5);
    drain();
    regs.write(UNMATCHED, 0);
    unmatched_count = 0;
    check_unmatched(1);
    ack_across_fab_reset();
  endtask

  // fab_rst_n falls while reg_ack is 1 and reg_req is still high, at a long
  // length and then at the minimum one. The acknowledge must stay until
  // reg_req falls, hold edges later, and a read of CONTROL started after
  // that must be acknowledged only once the core has left reset, and return
  // the reset value.
  task automatic ack_across_fab_reset();
    logic [31:0] value;
    logic [31:0] rdata;
    realtime fab_release;
    realtime ack_time;
    bit started_in_reset;
    bit ok;
    string name;
    for (int round = 0; round < 2; round++) begin
      for (int hold = 0; hold < 8; hold++) begin
        name = $sformatf("ack_across_fab_reset, %0d fab_clk cycles, hold %0d", round == 0 ? 200 : 64, hold);
        regs.write(CONTROL, 32'hB);
        regs.request_until_ack(0, ID, 0, rdata, ok);
        if (!ok)
          continue;
        #(0.2 + rand_range(9000) * 0.001);
        fork
          fab_reset(round == 0 ? 200 : 64);
        join_none
        #0.001;
        if (reg_ack !== 1'b1)
          fail("bench", $sformatf("%s: reg_ack is not 1 at the fall of fab_rst_n", name));
        regs.release_after(hold, rdata, name);
        started_in_reset = !fab_rst_n;
        ack_time = 0;
        fork
          regs.read(CONTROL, value);
          begin
            wait (reg_ack === 1'b1);
            ack_time = $realtime;
          end
          begin
            wait (fab_rst_n === 1'b1);
            fab_release = $realtime;
          end
        join
        if (started_in_reset && ack_time < fab_release)
          fail("7 fab reset", $sformatf("%s: reg_ack rose %0.3f ns before fab_rst_n was released, for a read started in the reset",
               name, fab_release - ack_time));
        if (value[3:0] !== 4'h5)
          fail("4 CONTROL", $sformatf("%s: the read started in the reset returned 0x%08h, the reset value is 0x5", name, value));
        fab_cycles(300);
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Run: every reset at its minimum length, alone and together
  // ----------------------------------------------------------------------------

  task automatic run_reset_all();
    logic [31:0] value;
    longint probe_edge;

    // together, from random traffic states
    for (int i = 0; i < 3; i++) begin
      home.auto_on = 1;
      home.delay_min = 1;
      home.delay_max = 90;
      fab_cycles(rand_range(1500, 400));
      jitter();
      fork
        fab_reset();
        link_reset();
        reg_reset();
      join
      regs.read(ID, value);
      if (value !== id_value)
        fail("7 resets", "ID read after all three resets failed");
    end
    drain();

    // fab_rst_n in each cycle of a demand flit's way to the link
    for (int k = 0; k < 14; k++) begin
      home.push({rand32(), rand32()}, 1, 2, 0, EXPECT_ANY, 0);
      wait (home.items.size() == 0 && !home.presenting);
      probe_edge = home.last_accept + 2;
      while (fab_cycle < probe_edge + k)
        @(posedge fab_clk);
      #(rand_range(1000) * 0.001);
      fab_reset();
      fab_cycles(300);
    end

    // lnk_rst_n in each cycle of the same way
    for (int k = 0; k < 16; k++) begin
      home.push({rand32(), rand32()}, 1, 2, 0, EXPECT_ANY, 0);
      wait (home.items.size() == 0 && !home.presenting);
      probe_edge = home.last_accept + 2;
      while (fab_cycle < probe_edge + k)
        @(posedge fab_clk);
      #(rand_range(1000) * 0.001);
      link_reset();
      fab_cycles(40);
    end
    settle();

    // reg_rst_n in each cycle of an access
    for (int k = 0; k < 12; k++) begin
      bit ok;
      fork
        regs.access(0, ID, 0, value, ok);
        begin
          @(posedge reg_clk);
          repeat (k) @(posedge reg_clk);
          #(rand_range(9000) * 0.001);
          reg_reset();
        end
      join
      read_expect(ID, id_value, '1, "ID in the first access after reg_rst_n");
    end
    unmatched_count = 0;
    regs.write(UNMATCHED, 0);
    accepted_count = 0;
    spec_flit_count = 0;
    demand_flit_count = 0;
    regs.write(ACCEPTED, 0);
    regs.write(SPEC_FLITS, 0);
    regs.write(DEMAND_FLITS, 0);
    home.auto_on = 1;
    fab_cycles(800);
    drain();
    check_counts();
    credit_audit();
  endtask

  // ----------------------------------------------------------------------------
  // Run: random mix of everything above
  // ----------------------------------------------------------------------------

  task automatic run_stress();
    home.delay_min = 1;
    home.delay_max = 120;
    home.hit_pct = 40;
    home.repeat_pct = 10;
    home.gap_max = 2;
    home.garbage = 1;
    home.auto_on = 1;
    for (int i = 0; i < 12; i++) begin
      fab_cycles(rand_range(900, 200));
      case (rand_range(5))
        0: link.rate_switch(!link.cur_half);
        1: begin
          jitter();
          link_reset();
        end
        2: begin
          link.trickle = 4;
          fab_cycles(400);
          link.trickle = 0;
        end
        3: begin
          link.hold_credits = 1;
          fab_cycles(rand_range(300, 50));
          link.hold_credits = 0;
        end
        4: begin
          home.id_lo = 100;
          home.id_hi = 107;
          fab_cycles(300);
          home.id_lo = 0;
          home.id_hi = 16'hFFFF;
        end
        default: regs.write(CONTROL, {28'b0, 3'(rand32()), 1'b1});
      endcase
    end
    drain();
    check_unmatched();
    credit_audit();
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    #0.001;
    // +half_rate runs any test on the half-rate link from power-up
    link.cur_half = test == "half_miss" || $test$plusargs("half_rate");
    power_up();
    case (test)
      "workload":      run_workload();
      "half_miss":     run_half_miss();
      "credit_starve": run_credit_starve();
      "rate_switch":   run_rate_switch();
      "hazard":        run_hazard();
      "stride":        run_stride();
      "reset_fab":     run_reset_fab();
      "reset_link":    run_reset_link();
      "reset_reg":     run_reset_reg();
      "reset_all":     run_reset_all();
      "stress":        run_stress();
      default:         fail("bench", $sformatf("unknown test %s", test));
    endcase
    read_expect(ID, id_value, '1, "ID at the end of the run");
    ready_burst();
    finish();
  end

endmodule
