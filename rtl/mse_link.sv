// ==============================================================================
// mse_link.sv: link side, flit arbitration, credits and headers
// ==============================================================================

module mse_link (
  input  logic         clk,
  input  logic         rst,
  input  logic         fab_rst,

  // link port
  output logic         lnk_flit_valid,
  output logic [127:0] lnk_flit,
  input  logic         lnk_credit_valid,
  input  logic [1:0]   lnk_credit_count,
  input  logic         lnk_hdr_valid,
  input  logic [63:0]  lnk_hdr,
  input  logic         lnk_retrain,
  output logic         lnk_rate_ack,

  // rate switch
  input  logic         rate_applied,
  output logic         link_stopped,

  // reserve handshake
  input  logic [7:0]   thr_reserve,
  input  logic         thr_req,
  output logic         thr_ack,

  // speculative FIFO read side
  input  logic         sfifo_empty,
  output logic         sfifo_fetch,
  input  logic [95:0]  sfifo_data,
  output logic         sfifo_commit,
  output logic         sfifo_rewind,

  // demand FIFO read side
  input  logic         ofifo_empty,
  output logic         ofifo_fetch,
  input  logic [127:0] ofifo_data,
  output logic         ofifo_commit,
  output logic         ofifo_rewind,

  // back FIFO write side
  output logic         bfifo_wr_en,
  output logic [63:0]  bfifo_wr_data,
  input  logic         bfifo_wr_full,
  output logic [7:0]   hdr_drop_gray
);

  // ============================================================================
  // Port and crossing registers
  // ============================================================================

  logic        credit_valid_q;
  logic [1:0]  credit_count_q;
  logic        hdr_valid_q;
  logic [63:0] hdr_q;
  logic        retrain_seen;
  logic        applied_seen;
  logic        thr_req_seen;

  always_ff @(posedge clk) begin
    credit_valid_q <= lnk_credit_valid;
    credit_count_q <= lnk_credit_count;
    hdr_valid_q    <= lnk_hdr_valid;
    hdr_q          <= lnk_hdr;
  end

  mse_sync u_retrain_sync (
    .clk (clk),
    .d   (lnk_retrain),
    .q   (retrain_seen)
  );

  mse_sync u_applied_sync (
    .clk (clk),
    .d   (rate_applied),
    .q   (applied_seen)
  );

  mse_sync u_thr_req_sync (
    .clk (clk),
    .d   (thr_req),
    .q   (thr_req_seen)
  );

  always_ff @(posedge clk) begin
    lnk_rate_ack <= applied_seen;
  end

  // ============================================================================
  // Reserve handshake
  // ============================================================================

  // The reserve is kept through a link reset, because the throttle may change
  // thr_reserve once it sees the acknowledge.
  logic [7:0] reserve_q;

  always_ff @(posedge clk) begin
    if (fab_rst) begin
      reserve_q <= '0;
      thr_ack   <= 1'b0;
    end else if (thr_req_seen != thr_ack) begin
      reserve_q <= thr_reserve;
      thr_ack   <= thr_req_seen;
    end
  end

  // ============================================================================
  // Holding registers
  // ============================================================================

  // The FIFO read data registers hold the head rows. A row is fetched when its
  // holding register is empty or is sent in this cycle.
  logic issue_allowed;
  logic link_active;
  logic spec_held_q;
  logic demand_held_q;
  logic send_spec;
  logic send_demand;

  assign link_active = ~rst & ~fab_rst;
  assign issue_allowed = link_active & ~retrain_seen;

  assign sfifo_fetch = link_active & ~sfifo_empty & (~spec_held_q | send_spec);
  assign ofifo_fetch = link_active & ~ofifo_empty & (~demand_held_q | send_demand);

  always_ff @(posedge clk) begin
    if (~link_active) begin
      spec_held_q   <= 1'b0;
      demand_held_q <= 1'b0;
    end else begin
      spec_held_q   <= sfifo_fetch | (spec_held_q & ~send_spec);
      demand_held_q <= ofifo_fetch | (demand_held_q & ~send_demand);
    end
  end

  assign sfifo_rewind = rst;
  assign ofifo_rewind = rst;
  assign sfifo_commit = send_spec;
  assign ofifo_commit = send_demand;

  // ============================================================================
  // Credits and arbitration
  // ============================================================================

  // The effective reserve is min(R, largest count held - 1): a count at the
  // largest held so far means every credit is back, and the head may leave.
  logic [7:0] credits_q;
  logic [7:0] credits_max_q;
  logic [4:0] passed_q;
  logic [7:0] credits_now;
  logic       credit_left;
  logic       above_reserve;
  logic       spec_eligible;
  logic       spec_urgent;
  logic       send_any;
  logic       clear_credits;

  assign credits_now   = credits_q + ((credit_valid_q & ~rst) ? {6'd0, credit_count_q} : 8'd0);
  assign credit_left   = (credits_now != 8'd0);
  assign above_reserve = credit_left & ((credits_now > reserve_q) | (credits_now >= credits_max_q));
  assign spec_eligible = spec_held_q & above_reserve;
  assign spec_urgent   = passed_q[4] & spec_eligible;

  assign send_spec   = issue_allowed & spec_eligible & (spec_urgent | ~demand_held_q);
  assign send_demand = issue_allowed & demand_held_q & credit_left & ~spec_urgent;
  assign send_any    = send_spec | send_demand;

  assign clear_credits = rst;

  always_ff @(posedge clk) begin
    if (clear_credits) begin
      credits_q     <= '0;
      credits_max_q <= '0;
    end else begin
      credits_q <= credits_now - {7'd0, send_any};
      if (credits_now > credits_max_q)
        credits_max_q <= credits_now;
    end
  end

  // passed-over count of the speculative head, saturating at 16
  always_ff @(posedge clk) begin
    if (~spec_held_q | send_spec)
      passed_q <= '0;
    else if (spec_eligible & send_demand & ~passed_q[4])
      passed_q <= passed_q + 5'd1;
  end

  // ============================================================================
  // Flit output
  // ============================================================================

  // The flit register is reset and loaded only with a flit, so the port never
  // shows unknown data to the link controller.
  always_ff @(posedge clk) begin
    lnk_flit_valid <= send_any;
    if (rst | fab_rst)
      lnk_flit <= '0;
    else if (send_demand)
      lnk_flit <= ofifo_data;
    else if (send_spec)
      lnk_flit <= {31'd0, 1'b1, sfifo_data};
  end

  // nothing is sent while the retrain is seen
  always_ff @(posedge clk) begin
    link_stopped <= retrain_seen;
  end

  // ============================================================================
  // Headers
  // ============================================================================

  logic       hdr_taken;
  logic       hdr_dropped;
  logic [7:0] drop_count;
  logic [7:0] drop_count_next;

  assign hdr_taken     = hdr_valid_q & link_active;
  assign bfifo_wr_en   = hdr_taken & ~bfifo_wr_full;
  assign bfifo_wr_data = hdr_q;
  assign hdr_dropped   = hdr_taken & bfifo_wr_full;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_drop_binary
    assign drop_count[bit_index] = ^hdr_drop_gray[7:bit_index];
  end

  assign drop_count_next = drop_count + 8'd1;

  // Only the core reset clears the drop count, so the CSR unit, which is reset
  // with it, never sees the count step back.
  always_ff @(posedge clk) begin
    if (fab_rst)
      hdr_drop_gray <= '0;
    else if (hdr_dropped)
      hdr_drop_gray <= drop_count_next ^ (drop_count_next >> 1);
  end

endmodule
