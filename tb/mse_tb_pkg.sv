// ==============================================================================
// mse_tb_pkg.sv: scoreboard of requests, releases and flits
// ==============================================================================

`timescale 1ns/1ps

package mse_tb_pkg;

  // ----------------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------------

  int unsigned errors = 0;
  longint      fab_cycle = 0;
  string       first_error = "";
  int unsigned print_limit = 25;
  int unsigned note_limit = 12;

  function automatic void fail(string rule, string text);
    string line;
    errors++;
    line = $sformatf("%0.3f ns, fab cycle %0d, [%s] %s", $realtime, fab_cycle, rule, text);
    if (errors == 1)
      first_error = line;
    if (errors <= print_limit)
      $display("BENCH ERROR %s", line);
  endfunction

  // Each output is reported once, at its first unknown value.
  bit unknown_seen[string];

  function automatic void unknown(string name, logic valid);
    if (unknown_seen.exists(name))
      return;
    unknown_seen[name] = 1;
    if (valid === 1'b0)
      fail("2 unknown output", $sformatf("%s is unknown after reset, while its valid is 0", name));
    else
      fail("2 unknown output", $sformatf("%s is unknown after reset", name));
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns, fab cycle %0d: %s", $realtime, fab_cycle, text);
  endfunction

  // ----------------------------------------------------------------------------
  // Random numbers from one xorshift state, so +seed steers every model alike
  // ----------------------------------------------------------------------------

  longint unsigned rand_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rand_seed(int seed);
    rand_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rand_state == 0)
      rand_state = 1;
  endfunction

  function automatic logic [31:0] rand32();
    rand_state ^= rand_state << 13;
    rand_state ^= rand_state >> 7;
    rand_state ^= rand_state << 17;
    return rand_state[63:32];
  endfunction

  function automatic int rand_range(int high, int low = 0);
    int span;
    if (high < low) begin
      span = high;
      high = low;
      low = span;
    end
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // ----------------------------------------------------------------------------
  // Request records
  // ----------------------------------------------------------------------------

  localparam int EXPECT_HELD = 0;
  localparam int EXPECT_SPEC = 1;
  localparam int EXPECT_ANY  = 2;

  typedef struct {
    logic [95:0] body;
    longint      accept;
    longint      probe;
    realtime     probe_time;
    bit          hit;
    bit          released;
    bit          issued;
    int          flits;
    longint      flit_edge;
    bit          spec;
    bit          no_spec_probe;
    bit          overtaken;
    bit          discarded;
    bit          finished;
    int          expected;
    bit          demand_known;
    realtime     release_time;
  } request_t;

  typedef struct {
    logic [45:0] line;
    int          gap;
    int          delay;
    bit          hit;
    int          expected;
    bit          exact;
  } item_t;

  request_t requests[$];
  int       open_list[$];
  int       active_by_txn[int];

  typedef struct {
    longint at_edge;
    int     seq;
  } probe_t;

  probe_t probe_log[$];

  // counts since the last clear of the matching register
  int unsigned accepted_count = 0;
  int unsigned spec_flit_count = 0;
  int unsigned demand_flit_count = 0;
  int unsigned unmatched_count = 0;
  int unsigned expect_mismatches = 0;
  bit          mismatch_regions[logic [39:0]];
  int unsigned total_flits = 0;
  int unsigned total_spec_flits = 0;

  // spec bit of every flit while a run logs them
  bit flit_logging = 0;
  bit flit_log[$];

  // link clock edges since fab_rst_n was last asserted, kept by the link model
  longint link_edges_since_fab_reset = 1000000;
  bit     fab_in_reset = 0;

  function automatic logic [19:0] seq_of_body(logic [95:0] body);
    return body[81:62];
  endfunction

  // older requests of the same line still open at each acceptance
  int line_olders[int][$];

  // An older request holds its entry, and so the line, up to the edge that
  // samples its probe result, and after that while it owes a demand flit that
  // has not been driven. Only the first is known for certain before the
  // older's own flit has been seen.
  function automatic bit line_was_live(int seq, bit certain_only);
    if (!line_olders.exists(seq))
      return 0;
    foreach (line_olders[seq][i]) begin
      request_t older;
      older = requests[line_olders[seq][i]];
      if (older.discarded)
        continue;
      if (older.probe < 0 || requests[seq].accept <= older.probe)
        return 1;
      if (!certain_only && !older.hit && !older.spec && (older.flits == 0 || older.flit_edge >= requests[seq].accept))
        return 1;
    end
    return 0;
  endfunction

  // ----------------------------------------------------------------------------
  // Acceptance and probe results
  // ----------------------------------------------------------------------------

  function automatic int accept(logic [95:0] body, longint at_edge, int expected);
    request_t r;
    int seq;
    r = '{default: 0};
    r.body = body;
    r.accept = at_edge;
    r.probe = -1;
    r.expected = expected;
    seq = requests.size();
    foreach (open_list[i]) begin
      if (requests[open_list[i]].body[45:0] == body[45:0] && !requests[open_list[i]].discarded)
        line_olders[seq].push_back(open_list[i]);
    end
    if (active_by_txn.exists(int'(body[61:46])))
      fail("3.1 id reuse", $sformatf("bench reused txn 0x%04h before its release", body[61:46]));
    requests.push_back(r);
    open_list.push_back(seq);
    active_by_txn[int'(body[61:46])] = seq;
    accepted_count++;
    return seq;
  endfunction

  // Returns 1 when the result refers to a waiting request.
  function automatic bit probe(logic [15:0] txn, bit hit, longint at_edge);
    int seq;
    probe_t p;
    if (!active_by_txn.exists(int'(txn))) begin
      unmatched_count++;
      return 0;
    end
    seq = active_by_txn[int'(txn)];
    if (requests[seq].probe >= 0 || requests[seq].accept >= at_edge) begin
      unmatched_count++;
      return 0;
    end
    requests[seq].probe = at_edge;
    requests[seq].probe_time = $realtime;
    requests[seq].hit = hit;
    if (at_edge - requests[seq].accept <= 4)
      requests[seq].no_spec_probe = 1;
    if (requests[seq].no_spec_probe && !hit)
      requests[seq].demand_known = 1;
    p.at_edge = at_edge;
    p.seq = seq;
    probe_log.push_back(p);
    return 1;
  endfunction

  // ----------------------------------------------------------------------------
  // Releases, sampled by the home agent at every fab_clk edge
  // ----------------------------------------------------------------------------

  function automatic void release_edge(logic valid, logic [15:0] txn, logic issued, longint at_edge);
    int seq;
    while (probe_log.size() != 0 && probe_log[0].at_edge + 3 < at_edge) begin
      fail("3.3 release latency", $sformatf("no release at edge %0d for request %0d (txn 0x%04h), probe result at edge %0d",
           probe_log[0].at_edge + 3, probe_log[0].seq, requests[probe_log[0].seq].body[61:46], probe_log[0].at_edge));
      void'(probe_log.pop_front());
    end
    if (valid !== 1'b1)
      return;
    if (probe_log.size() == 0 || probe_log[0].at_edge + 3 != at_edge) begin
      fail("3.3 release", $sformatf("release of txn 0x%04h with no probe result sampled 3 edges before", txn));
      return;
    end
    seq = probe_log[0].seq;
    void'(probe_log.pop_front());
    if (requests[seq].body[61:46] !== txn) begin
      fail("3.3 release order", $sformatf("release of txn 0x%04h, expected 0x%04h (request %0d)", txn,
           requests[seq].body[61:46], seq));
      return;
    end
    requests[seq].released = 1;
    requests[seq].issued = issued;
    requests[seq].release_time = $realtime;
    active_by_txn.delete(int'(txn));
    if (!requests[seq].hit && issued !== 1'b1)
      fail("1 probe miss issues", $sformatf("request %0d (txn 0x%04h) missed its probe and was released with rel_issued 0", seq, txn));
    if (requests[seq].hit && requests[seq].no_spec_probe && issued === 1'b1)
      fail("3.3 early probe", $sformatf("request %0d hit with its probe result at edge %0d and was released as issued",
           seq, requests[seq].probe - requests[seq].accept));
    if (requests[seq].hit && line_was_live(seq, 1) && issued === 1'b1)
      fail("6 same line", $sformatf("request %0d of a live line hit and was released as issued, so it was speculated", seq));
    if (requests[seq].flits != 0 && issued !== 1'b1)
      fail("1 release agrees with link", $sformatf("request %0d was released with rel_issued 0 after its flit was driven", seq));
    try_finish(seq);
  endfunction

  // ----------------------------------------------------------------------------
  // Flits, sampled by the link model on the clock of the rate in force
  // ----------------------------------------------------------------------------

  function automatic void flit(logic [127:0] data);
    int seq;
    logic [19:0] tag;
    total_flits++;
    if ($isunknown(data)) begin
      fail("3.4 flit", $sformatf("flit with unknown bits %h", data));
      return;
    end
    if (data[127:97] != 0)
      fail("3.4 flit reserved", $sformatf("reserved bits 0x%h in a flit", data[127:97]));
    tag = seq_of_body(data[95:0]);
    seq = int'(tag);
    if (seq >= requests.size() || requests[seq].body !== data[95:0]) begin
      fail("3.4 flit fields", $sformatf("flit line 0x%h txn 0x%04h attributes 0x%h matches no accepted request",
           data[45:0], data[61:46], data[95:62]));
      return;
    end
    if (requests[seq].discarded && link_edges_since_fab_reset > 4) begin
      fail("7 stale flit", $sformatf("flit of request %0d, discarded by fab_rst_n, driven %0d link cycles after the reset began",
           seq, link_edges_since_fab_reset));
      return;
    end
    if (flit_logging)
      flit_log.push_back(data[96]);
    requests[seq].flits++;
    requests[seq].flit_edge = fab_cycle;
    if (requests[seq].flits > 1) begin
      fail("1 one flit", $sformatf("request %0d (txn 0x%04h) sent a second flit", seq, data[61:46]));
      return;
    end
    requests[seq].spec = data[96];
    if (data[96]) begin
      spec_flit_count++;
      total_spec_flits++;
    end else begin
      demand_flit_count++;
    end
    if (requests[seq].discarded)
      return;
    if (data[96] && requests[seq].no_spec_probe)
      fail("3.3 early probe", $sformatf("request %0d was speculated although its probe result came at edge %0d",
           seq, requests[seq].probe - requests[seq].accept));
    if (data[96] && line_was_live(seq, 0))
      fail("6 same line", $sformatf("request %0d was speculated although an older request of line 0x%h was live",
           seq, data[45:0]));
    if (!data[96] && (requests[seq].probe < 0 || requests[seq].hit))
      fail("3.3 demand flit", $sformatf("demand flit of request %0d without a probe miss", seq));
    if (requests[seq].released && requests[seq].issued !== 1'b1)
      fail("1 release agrees with link", $sformatf("flit of request %0d after its release said rel_issued 0", seq));
    if (requests[seq].overtaken)
      fail("1 one-line order", $sformatf("flit of request %0d left after a younger request of line 0x%h", seq, data[45:0]));
    foreach (open_list[i]) begin
      int older;
      older = open_list[i];
      if (older < seq && !requests[older].discarded && requests[older].flits == 0 &&
          requests[older].body[45:0] == data[45:0]) begin
        if (requests[older].released && requests[older].issued)
          fail("1 one-line order", $sformatf("flit of request %0d left before the flit of older request %0d of line 0x%h",
               seq, older, data[45:0]));
        else
          requests[older].overtaken = 1;
      end
    end
    try_finish(seq);
  endfunction

  // ----------------------------------------------------------------------------
  // Completion of a request
  // ----------------------------------------------------------------------------

  function automatic void try_finish(int seq);
    bit speculated;
    if (requests[seq].finished || !requests[seq].released)
      return;
    if (requests[seq].issued && requests[seq].flits == 0)
      return;
    requests[seq].finished = 1;
    foreach (open_list[i]) begin
      if (open_list[i] == seq) begin
        open_list.delete(i);
        break;
      end
    end
    speculated = requests[seq].flits != 0 && requests[seq].spec;
    if (requests[seq].expected == EXPECT_HELD || requests[seq].expected == EXPECT_SPEC) begin
      if (speculated != (requests[seq].expected == EXPECT_SPEC)) begin
        expect_mismatches++;
        mismatch_regions[requests[seq].body[45:6]] = 1;
        if (expect_mismatches <= note_limit)
          note($sformatf("request %0d, line 0x%h (offset %0d): %s, the reference model says %s", seq,
               requests[seq].body[45:0], requests[seq].body[5:0], speculated ? "speculated" : "held",
               requests[seq].expected == EXPECT_SPEC ? "speculate" : "hold"));
      end
    end
  endfunction

  // Drops every open request, as the home agent does at fab_rst_n.
  function automatic void discard_all();
    foreach (open_list[i])
      requests[open_list[i]].discarded = 1;
    open_list.delete();
    active_by_txn.delete();
    probe_log.delete();
  endfunction

  function automatic int open_count();
    return open_list.size();
  endfunction

  function automatic int owed_demand(realtime older_than);
    int count;
    count = 0;
    foreach (open_list[i]) begin
      if (requests[open_list[i]].demand_known && requests[open_list[i]].flits == 0 &&
          requests[open_list[i]].released && requests[open_list[i]].release_time < older_than)
        count++;
    end
    return count;
  endfunction

  function automatic void report_open(int limit);
    int shown;
    shown = 0;
    foreach (open_list[i]) begin
      request_t r;
      r = requests[open_list[i]];
      if (shown < limit)
        fail("1 every request completes", $sformatf("request %0d (txn 0x%04h, line 0x%h) accepted at edge %0d: %s",
             open_list[i], r.body[61:46], r.body[45:0], r.accept,
             r.probe < 0 ? "no probe result sent" : !r.released ? "never released" : "released as issued, no flit"));
      shown++;
    end
  endfunction

endpackage
