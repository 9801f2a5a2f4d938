// ==============================================================================
// mse_home_agent.sv: home-agent model for requests, probes and releases
// ==============================================================================

`timescale 1ns/1ps

module mse_home_agent
  import mse_tb_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [95:0] req_data,
  output logic        prb_valid,
  output logic [15:0] prb_txn_id,
  output logic        prb_hit,
  input  logic        rel_valid,
  input  logic [15:0] rel_txn_id,
  input  logic        rel_issued
);

  // ----------------------------------------------------------------------------
  // Settings, changed by the runs
  // ----------------------------------------------------------------------------

  bit auto_on      = 0;
  int hit_pct      = 30;
  int delay_min    = 56;
  int delay_max    = 56;
  int stream_pct   = 60;
  int repeat_pct   = 2;
  int early_pct    = 0;
  int streams      = 8;
  int gap_max      = 1;
  int id_lo        = 0;
  int id_hi        = 16'hFFFF;
  bit garbage      = 0;
  bit early_probes = 0;
  bit enabled      = 1;
  bit checking     = 0;
  bit hold_across_reset = 0;

  item_t items[$];

  // ----------------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------------

  typedef struct {
    logic [15:0] txn;
    bit          hit;
  } probe_slot_t;

  probe_slot_t probe_at[longint];

  bit          presenting = 0;
  item_t       current;
  logic [15:0] current_txn = 0;
  logic [95:0] current_body = 0;
  longint      last_accept = -100;
  longint      ready_edge = 0;
  bit          drove_valid = 0;
  bit          drove_garbage = 0;
  bit          drove_probe = 0;
  logic [15:0] drove_probe_txn = 0;
  bit          drove_probe_hit = 0;

  longint      reset_edge = -1000;
  longint      release_edge_number = -1000;
  bit          in_reset = 0;
  bit          ready_rose = 1;
  bit          first_cycle_request = 0;

  longint      accepts = 0;
  longint      measure_accepts = 0;
  longint      measure_cycles = 0;
  bit          measuring = 0;
  longint      not_ready_cycles = 0;
  int          window_accepts[5] = '{0, 0, 0, 0, 0};
  longint      idle_limit = 20000;
  longint      last_progress = 0;

  logic [39:0] stream_region[16];
  logic [5:0]  stream_offset[16];
  logic [45:0] recent[16];
  int          recent_next = 0;

  initial begin
    req_valid = 0;
    req_data = 0;
    prb_valid = 0;
    prb_txn_id = 0;
    prb_hit = 0;

    // after the bench has seeded the random numbers
    #0.0005;
    for (int i = 0; i < 16; i++) begin
      stream_region[i] = {rand32(), rand32()};
      stream_offset[i] = 0;
      recent[i] = 0;
    end
  end

  // ----------------------------------------------------------------------------
  // Items
  // ----------------------------------------------------------------------------

  function automatic item_t auto_item();
    item_t item;
    int choice;
    item = '{default: 0};
    choice = rand_range(99);
    if (choice < repeat_pct) begin
      item.line = recent[rand_range(15)];
    end else if (choice < repeat_pct + stream_pct) begin
      int s;
      s = rand_range(streams - 1);
      item.line = {stream_region[s], stream_offset[s]};
      stream_offset[s] = stream_offset[s] + 1;
      if (stream_offset[s] == 0)
        stream_region[s] = {rand32(), rand32()};
    end else begin
      item.line = {rand32(), rand32()};
    end
    recent[recent_next] = item.line;
    recent_next = (recent_next + 1) % 16;
    item.hit = rand_range(99) < hit_pct;
    item.delay = rand_range(delay_max, delay_min);
    if (rand_range(99) < early_pct) begin
      item.delay = 2;
      item.hit = 0;
    end
    item.gap = rand_range(gap_max, 1);
    item.expected = EXPECT_ANY;
    return item;
  endfunction

  function automatic bit pick_txn(output logic [15:0] txn);
    int span;
    span = id_hi - id_lo + 1;
    if (span > 64) begin
      for (int tries = 0; tries < 16; tries++) begin
        int id;
        id = id_lo + rand_range(span - 1);
        if (!active_by_txn.exists(id)) begin
          txn = 16'(id);
          return 1;
        end
      end
    end
    for (int id = id_lo; id <= id_hi; id++) begin
      if (!active_by_txn.exists(id)) begin
        txn = 16'(id);
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic push(logic [45:0] line, int gap, int delay, bit hit, int expected = EXPECT_ANY, bit exact = 0);
    item_t item;
    item.line = line;
    item.gap = gap;
    item.delay = delay;
    item.hit = hit;
    item.expected = expected;
    item.exact = exact;
    items.push_back(item);
  endtask

  function automatic bit busy();
    return presenting || items.size() != 0 || open_count() != 0 || probe_at.num() != 0;
  endfunction

  // ----------------------------------------------------------------------------
  // Reset of the core: every outstanding request is discarded
  // ----------------------------------------------------------------------------

  // With hold_across_reset the request on the port stays valid through the
  // fall, and the ones that follow are driven in the reset too.
  always @(negedge fab_rst_n) begin
    in_reset = 1;
    fab_in_reset = 1;
    reset_edge = fab_cycle;
    prb_valid = 0;
    drove_probe = 0;
    discard_all();
    probe_at.delete();
    if (!hold_across_reset) begin
      req_valid = 0;
      drove_valid = 0;
      presenting = 0;
    end
  end

  always @(posedge fab_rst_n) begin
    in_reset = 0;
    fab_in_reset = 0;
    release_edge_number = fab_cycle;
    ready_rose = 0;
  end

  // ----------------------------------------------------------------------------
  // Edge: sample, then drive for the next edge
  // ----------------------------------------------------------------------------

  always @(posedge fab_clk) begin
    longint at_edge;
    logic ready_sampled;
    fab_cycle = fab_cycle + 1;
    at_edge = fab_cycle;
    ready_sampled = req_ready;

    // port ready during and after the core reset
    if (checking && ready_sampled === 1'b1 && in_reset && at_edge > reset_edge + 3)
      fail("3.1 req_ready", $sformatf("req_ready is 1 during fab_rst_n, %0d edges after it was asserted", at_edge - reset_edge));
    if (checking && !ready_rose && !in_reset && fab_rst_n) begin
      if (ready_sampled === 1'b1) begin
        ready_rose = 1;
        if (at_edge <= release_edge_number + 256)
          fail("3.1 tracker sweep", $sformatf("req_ready rose %0d edges after fab_rst_n was released, before the 256-cycle sweep",
               at_edge - release_edge_number));
      end else if (at_edge > release_edge_number + 256 + 16) begin
        ready_rose = 1;
        fail("3.1 tracker sweep", "req_ready still 0 more than 272 edges after fab_rst_n was released");
      end
    end
    if (checking && ready_sampled !== 1'b1)
      not_ready_cycles++;

    // acceptance
    if (drove_valid && !drove_garbage && ready_sampled === 1'b1 && !in_reset) begin
      int seq;
      longint p;
      seq = accept(current_body, at_edge, current.expected);
      if (seq != int'(current_body[81:62]))
        fail("bench", "request numbering lost");
      if (current.exact && at_edge != ready_edge)
        fail("3.1 req_ready", $sformatf("directed request accepted at edge %0d, planned for edge %0d",
             at_edge, ready_edge));
      last_accept = at_edge;
      last_progress = at_edge;
      accepts++;
      if (measuring)
        measure_accepts++;
      // a delay of 0 sends a stray result at the acceptance edge, then the real one
      p = at_edge + (current.delay == 0 ? 20 : current.delay);
      while (probe_at.exists(p) && !current.exact)
        p++;
      if (probe_at.exists(p))
        fail("bench", "two directed probe results planned for one edge");
      probe_at[p].txn = current_txn;
      probe_at[p].hit = current.hit;
      presenting = 0;
    end
    // accepted in the window of the reset, so discarded at once
    if (drove_valid && !drove_garbage && ready_sampled === 1'b1 && in_reset) begin
      void'(accept(current_body, at_edge, current.expected));
      discard_all();
      window_accepts[at_edge - reset_edge < 4 ? at_edge - reset_edge : 4]++;
      last_accept = at_edge;
      presenting = 0;
    end
    if (measuring)
      measure_cycles++;

    // probe result sampled at this edge
    if (drove_probe && !in_reset) begin
      if (probe(drove_probe_txn, drove_probe_hit, at_edge))
        last_progress = at_edge;
    end

    // release
    if (checking && !in_reset && at_edge > reset_edge + 3)
      release_edge(rel_valid, rel_txn_id, rel_issued, at_edge);
    else if (checking && rel_valid === 1'b1 && in_reset && at_edge > reset_edge + 3)
      fail("7 fab reset", "release during fab_rst_n");

    if ((presenting || items.size() != 0 || probe_at.num() != 0) && at_edge - last_progress > idle_limit) begin
      fail("watchdog", $sformatf("no acceptance or probe result for %0d cycles", idle_limit));
      last_progress = at_edge;
    end

    #0.1;
    drive(at_edge);
  end

  task automatic drive(longint at_edge);
    bit ready_now;
    ready_now = req_ready === 1'b1;

    // probe results for the next edge
    drove_probe = 0;
    prb_valid = 0;
    if (probe_at.exists(at_edge + 1) && fab_rst_n) begin
      drove_probe = 1;
      drove_probe_txn = probe_at[at_edge + 1].txn;
      drove_probe_hit = probe_at[at_edge + 1].hit;
      probe_at.delete(at_edge + 1);
      prb_valid = 1;
      prb_txn_id = drove_probe_txn;
      prb_hit = drove_probe_hit;
    end else begin
      prb_txn_id = 16'(rand32());
      prb_hit = rand_range(1);
    end

    // next request
    if (!presenting && enabled && (fab_rst_n || hold_across_reset)) begin
      item_t item;
      bit have;
      have = 0;
      if (items.size() != 0) begin
        item = items[0];
        have = 1;
      end else if (auto_on) begin
        item = auto_item();
        items.push_back(item);
        have = 1;
      end
      if (have && pick_txn(current_txn)) begin
        current = items.pop_front();
        current_body = {14'(rand32()), 20'(requests.size()), current_txn, current.line};
        presenting = 1;
        ready_edge = last_accept + current.gap > at_edge + 1 ? last_accept + current.gap : at_edge + 1;
      end
    end

    drove_valid = 0;
    drove_garbage = 0;
    req_valid = 0;
    if (presenting && (fab_rst_n || hold_across_reset) && (at_edge + 1 - last_accept >= current.gap || first_cycle_request)) begin
      drove_valid = 1;
      req_valid = 1;
      req_data = current_body;
      if (!ready_now && garbage) begin
        drove_garbage = 1;
        req_data = {14'(rand32()), 20'hFFFFF, 16'(rand32()), 14'(rand32()), 32'(rand32())};
      end
    end else begin
      req_data = {rand32(), rand32(), rand32()};
    end
    first_cycle_request = 0;

    if (drove_valid && !drove_garbage && ready_now && current.delay == 0 && !drove_probe) begin
      drove_probe = 1;
      drove_probe_txn = current_txn;
      drove_probe_hit = 0;
      prb_valid = 1;
      prb_txn_id = current_txn;
      prb_hit = 0;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Helpers for the runs
  // ----------------------------------------------------------------------------

  // A probe result at edge 0 of the next request, or for no request at all.
  task automatic stray_probe(logic [15:0] txn);
    @(posedge fab_clk);
    #0.2;
    while (probe_at.exists(fab_cycle + 2)) begin
      @(posedge fab_clk);
      #0.2;
    end
    probe_at[fab_cycle + 2].txn = txn;
    probe_at[fab_cycle + 2].hit = 0;
  endtask

  task automatic wait_idle(longint limit, output bit done);
    longint start;
    start = fab_cycle;
    done = 0;
    while (fab_cycle - start < limit) begin
      @(posedge fab_clk);
      if (!busy()) begin
        done = 1;
        break;
      end
    end
  endtask

endmodule
