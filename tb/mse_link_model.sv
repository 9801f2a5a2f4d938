// ==============================================================================
// mse_link_model.sv: link-controller model on its own clock
// ==============================================================================

`timescale 1ns/1ps

module mse_link_model
  import mse_tb_pkg::*;
(
  input  logic         lnk_clk_f,
  input  logic         lnk_clk_h,
  input  logic         lnk_rst_n,
  input  logic         fab_rst_n,
  input  logic         lnk_flit_valid,
  input  logic [127:0] lnk_flit,
  input  logic         lnk_rate_ack,
  output logic         lnk_credit_valid,
  output logic [1:0]   lnk_credit_count,
  output logic         lnk_hdr_valid,
  output logic [63:0]  lnk_hdr,
  output logic         lnk_rate_half,
  output logic         lnk_retrain
);

  // ----------------------------------------------------------------------------
  // Settings, changed by the runs
  // ----------------------------------------------------------------------------

  int      pool         = 48;
  int      credit_min   = 8;
  int      credit_max   = 24;
  int      trickle      = 0;
  bit      hold_credits = 0;
  bit      headers_on   = 1;
  int      header_bytes = 64;
  int      header_min   = 40;
  int      header_max   = 80;
  bit      flood        = 0;
  int      header_period = 0;
  int      reserve_known = -1;
  bit      junk_in_reset = 0;
  bit      checking     = 0;
  realtime fab_period   = 1.111;

  // ----------------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------------

  bit      cur_half = 0;
  bit      switching = 0;
  bit      ack_free = 0;
  bit      target_half = 0;
  longint  link_cycle = 0;
  longint  cum = 0;
  longint  cum_prev = 0;
  longint  cum_delay[4] = '{0, 0, 0, 0};
  longint  peak_low = 0;
  longint  flits_since = 0;
  int      owed_now = 0;
  longint  returns[$];
  longint  header_due[$];
  int      header_size[$];
  longint  reset_edges = 0;
  longint  settled_edges = 0;

  // The clock muxes settle within two falling edges of every source after the
  // clocks start (interface section 7), so power-up is judged from then on.
  localparam realtime MUX_SETTLE_NS = 20.0;
  realtime retrain_time = 0;
  realtime stop_bound = 10;
  longint  headers_sent = 0;
  longint  header_bytes_sent = 0;
  longint  flits_seen = 0;
  longint  last_flit_cycle = 0;
  int      first_credit = 0;
  int      window_flits[5] = '{0, 0, 0, 0, 0};
  bit      after_reset = 0;
  int      special_header = -1;
  int      junk_header_bytes = 16'h0100;

  // the run's fab_clk period, also set by the top level
  initial
    void'($value$plusargs("period_ns=%f", fab_period));

  initial begin
    lnk_credit_valid = 0;
    lnk_credit_count = 0;
    lnk_hdr_valid = 0;
    lnk_hdr = 0;
    lnk_retrain = 0;
  end

  // ----------------------------------------------------------------------------
  // Sampling clock: the clock of the rate in force
  // ----------------------------------------------------------------------------

  always @(posedge lnk_clk_f)
    if (!cur_half)
      link_edge();

  always @(posedge lnk_clk_h)
    if (cur_half)
      link_edge();

  always @(negedge fab_rst_n)
    link_edges_since_fab_reset = 0;

  always @(negedge lnk_rst_n)
    reset_edges = 0;

  realtime credit_free_since = 0;
  bit      credit_free = 0;

  // the link side leaves reset 32 fab_clk cycles after lnk_rst_n rises
  realtime link_ready_time = 0;

  always @(posedge lnk_rst_n) begin
    link_ready_time = $realtime + 32 * fab_period;
    cum = 0;
    cum_delay = '{0, 0, 0, 0};
    peak_low = 0;
    cum_prev = 0;
    flits_since = 0;
    owed_now = pool;
    returns.delete();
    after_reset = 1;
  end

  function automatic void link_edge();
    longint allowed;
    int give;
    realtime next_edge;
    link_cycle++;
    link_edges_since_fab_reset++;
    reset_edges++;
    if ($realtime >= MUX_SETTLE_NS)
      settled_edges++;

    // flit sampled at this edge
    allowed = cum_prev;
    cum_prev = cum;

    // the count held certainly reached this: credits driven four edges back
    if (lnk_rst_n && cum_delay[3] - flits_since > peak_low)
      peak_low = cum_delay[3] - flits_since;
    cum_delay[3] = cum_delay[2];
    cum_delay[2] = cum_delay[1];
    cum_delay[1] = cum_delay[0];
    cum_delay[0] = cum;
    if (!checking && lnk_flit_valid === 1'b1 && !lnk_rst_n && settled_edges > 4)
      fail("7 link reset", $sformatf("flit driven %0d link cycles after the clock muxes settled in the power-up reset", settled_edges));
    if (checking && lnk_flit_valid === 1'b1) begin
      flits_seen++;
      last_flit_cycle = link_cycle;
      if (!lnk_rst_n && reset_edges > 4)
        fail("7 link reset", $sformatf("flit driven %0d link cycles into lnk_rst_n", reset_edges));
      else if (!lnk_rst_n)
        window_flits[reset_edges]++;
      if (lnk_retrain && $realtime - retrain_time > stop_bound)
        fail("3.7 rate switch", $sformatf("flit driven %0.3f ns after lnk_retrain rose (limit %0.3f ns)",
             $realtime - retrain_time, stop_bound));
      if (lnk_rst_n) begin
        flits_since++;
        if (flits_since > allowed)
          fail("3.5 credits", $sformatf("flit %0d since the link reset, with only %0d credits returned", flits_since, allowed));
      end
      if (lnk_flit[96] === 1'b1 && reserve_known >= 0 && lnk_rst_n && flits_since > 1 &&
          allowed - (flits_since - 1) <= reserve_known && allowed - (flits_since - 1) <= peak_low - 1)
        fail("3.6 reserve", $sformatf("speculative flit with at most %0d credits left, reserve %0d, at least %0d credits held before",
             allowed - (flits_since - 1), reserve_known, peak_low));
      flit(lnk_flit);
      returns.push_back(link_cycle + rand_range(credit_max, credit_min));
      if (headers_on) begin
        header_due.push_back(link_cycle + rand_range(header_max, header_min));
        header_size.push_back(header_bytes);
      end
    end

    // the engine certainly holds a credit while this stays 1
    if (lnk_rst_n && allowed > flits_since) begin
      if (!credit_free)
        credit_free_since = $realtime;
      credit_free = 1;
    end else begin
      credit_free = 0;
    end

    // credits and headers for the next edge, which is the one that samples
    // them, so the first real ones are sampled 32 fab_clk cycles after the rise
    next_edge = $realtime + (cur_half ? 2.0 : 1.0);
    lnk_credit_valid <= 0;
    lnk_credit_count <= 2'(rand32());
    lnk_hdr_valid <= 0;
    lnk_hdr <= {rand32(), rand32()};
    // credits and headers that the engine must ignore, past the synchronizer
    if ((!lnk_rst_n && reset_edges > 4) || (lnk_rst_n && next_edge < link_ready_time)) begin
      if (junk_in_reset) begin
        lnk_credit_valid <= 1;
        lnk_credit_count <= 3;
        lnk_hdr_valid <= 1;
        lnk_hdr <= {48'(rand32()), 16'(junk_header_bytes)};
      end
      return;
    end
    if (!lnk_rst_n)
      return;
    if (lnk_retrain || next_edge < link_ready_time)
      return;
    for (int i = returns.size() - 1; i >= 0; i--) begin
      if (returns[i] <= link_cycle) begin
        owed_now++;
        returns.delete(i);
      end
    end
    give = owed_now < 3 ? owed_now : 3;
    if (trickle > 0)
      give = (link_cycle % trickle == 0 && owed_now > 0) ? 1 : 0;
    if (hold_credits)
      give = 0;
    if (give > 0 || rand_range(7) == 0) begin
      lnk_credit_valid <= 1;
      lnk_credit_count <= 2'(give);
    end
    cum += give;
    owed_now -= give;
    if (after_reset) begin
      first_credit = give;
      after_reset = 0;
    end

    if (special_header >= 0) begin
      lnk_hdr_valid <= 1;
      lnk_hdr <= {48'(rand32()), 16'(special_header)};
      headers_sent++;
      header_bytes_sent += special_header;
      special_header = -1;
    end else if (flood || (header_period > 0 && link_cycle % header_period == 0)) begin
      lnk_hdr_valid <= 1;
      lnk_hdr <= {48'(rand32()), 16'(header_bytes)};
      headers_sent++;
      header_bytes_sent += header_bytes;
    end else if (header_due.size() != 0 && header_due[0] <= link_cycle) begin
      lnk_hdr_valid <= 1;
      lnk_hdr <= {48'(rand32()), 16'(header_size[0])};
      headers_sent++;
      header_bytes_sent += header_size[0];
      void'(header_due.pop_front());
      void'(header_size.pop_front());
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Rate acknowledge
  // ----------------------------------------------------------------------------

  always @(lnk_rate_ack) begin
    if (checking && !ack_free) begin
      if (!switching)
        fail("3.7 rate switch", $sformatf("lnk_rate_ack changed to %b outside a rate switch", lnk_rate_ack));
      else if (lnk_rate_ack !== target_half)
        fail("3.7 rate switch", $sformatf("lnk_rate_ack changed to %b, the new rate is %b", lnk_rate_ack, target_half));
    end
  end

  // ----------------------------------------------------------------------------
  // Rate switch, as the link controller runs it
  // ----------------------------------------------------------------------------

  task automatic rate_switch(bit to_half);
    realtime slow;
    realtime start;
    realtime limit;
    slow = cur_half ? 2.0 : fab_period;
    if (slow < fab_period)
      slow = fab_period;
    #(rand_range(999) * 0.001);
    switching = 1;
    target_half = to_half;
    stop_bound = 5 * slow;
    retrain_time = $realtime;
    lnk_retrain = 1;

    // step 2 has ended by now
    #(8 * slow + rand_range(999) * 0.001);
    lnk_rate_half = to_half;
    start = $realtime;
    limit = 40 * fab_period + 5 * slow;
    while (lnk_rate_ack !== to_half && $realtime - start < limit + 50)
      #0.05;
    if (lnk_rate_ack !== to_half)
      fail("3.7 rate switch", $sformatf("lnk_rate_ack still %b %0.1f ns after lnk_rate_half changed", lnk_rate_ack, $realtime - start));
    else if ($realtime - start > limit)
      fail("3.7 rate switch", $sformatf("lnk_rate_ack followed after %0.3f ns, limit %0.3f ns", $realtime - start, limit));

    // off the clock edges, then the new clock
    #0.3;
    cur_half = to_half;
    if (to_half)
      repeat (4) @(posedge lnk_clk_h);
    else
      repeat (4) @(posedge lnk_clk_f);
    #0.3;
    lnk_retrain = 0;
    switching = 0;
  endtask

  // Waits until the flits stop and the engine holds no credit; returns its credits.
  task automatic credit_audit(input int quiet, output longint held);
    longint last;
    hold_credits = 1;
    last = flits_seen;
    forever begin
      repeat (quiet) @(posedge lnk_clk_f);
      if (flits_seen == last)
        break;
      last = flits_seen;
    end
    held = cum - flits_since;
  endtask

endmodule
