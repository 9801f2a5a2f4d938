// ==============================================================================
// mse_pending.sv: pending request table, release and demand flits
// ==============================================================================

module mse_pending #(
  parameter int ENTRIES    = 80,
  parameter int ENTRY_BITS = 7
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // request at edge 0
  input  logic                  s0_valid,
  input  logic [45:0]           s0_line,
  input  logic [15:0]           s0_txn,
  input  logic [33:0]           s0_attr,
  output logic                  ready_next,

  // allocation at edge 1
  output logic [ENTRY_BITS-1:0] p1_entry,
  output logic                  p1_nospec,

  // probe result and release
  input  logic                  prb_valid,
  input  logic [15:0]           prb_txn_id,
  input  logic                  prb_hit,
  output logic                  rel_valid,
  output logic [15:0]           rel_txn_id,
  output logic                  rel_issued,

  // decision at edge 5
  input  logic                  d5_valid,
  input  logic [ENTRY_BITS-1:0] d5_entry,
  input  logic                  d5_tracked,
  input  logic [7:0]            d5_set,
  input  logic [1:0]            d5_way,
  input  logic [5:0]            d5_ptag,
  output logic                  d5_cancel,
  input  logic                  spec_write,
  input  logic [ENTRY_BITS-1:0] spec_write_entry,

  // demand flits
  output logic                  dem_valid,
  output logic [ENTRY_BITS-1:0] dem_entry,
  output logic [127:0]          dem_flit,
  input  logic                  dem_take,

  // flits that have left
  input  logic                  retire_spec_valid,
  input  logic [ENTRY_BITS-1:0] retire_spec_entry,
  input  logic                  retire_dem_valid,
  input  logic [ENTRY_BITS-1:0] retire_dem_entry,

  // outcome to the tracker
  output logic                  oc_valid,
  output logic [7:0]            oc_set,
  output logic [1:0]            oc_way,
  output logic [5:0]            oc_ptag,
  output logic                  oc_hit,

  // status
  output logic                  ev_unmatched,
  output logic [7:0]            live_entries
);

  localparam int GROUP  = 8;
  localparam int GROUPS = (ENTRIES + GROUP - 1) / GROUP;

  // ============================================================================
  // Entry state
  // ============================================================================

  logic [ENTRIES-1:0]    valid_q;
  logic [ENTRIES-1:0]    in_pipe_q;
  logic [ENTRIES-1:0]    probe_done_q;
  logic [ENTRIES-1:0]    spec_q;
  logic [ENTRIES-1:0]    owes_demand_q;
  logic [ENTRIES-1:0]    in_flight_q;
  logic [ENTRIES-1:0]    queued_q;
  logic [ENTRIES-1:0]    has_pred_q;
  logic [ENTRIES-1:0]    tail_q;
  logic [ENTRIES-1:0]    tracked_q;
  logic [45:0]           line_q [ENTRIES];
  logic [15:0]           txn_q  [ENTRIES];
  logic [ENTRY_BITS-1:0] pred_q [ENTRIES];
  logic [7:0]            set_q  [ENTRIES];
  logic [1:0]            way_q  [ENTRIES];
  logic [5:0]            ptag_q [ENTRIES];

  // ============================================================================
  // Free entry pick
  // ============================================================================

  // The pick is registered one cycle ahead from the empty entries, so the
  // allocation at edge 1 needs no search.
  logic [ENTRIES-1:0]    pick_onehot_q;
  logic [ENTRY_BITS-1:0] pick_index_q;
  logic [ENTRIES-1:0]    alloc;
  logic [ENTRIES-1:0]    empty_after;
  logic [ENTRIES-1:0]    pick_onehot;
  logic [ENTRY_BITS-1:0] pick_index;
  logic                  pick_any;

  assign alloc       = pick_onehot_q & {ENTRIES{s0_valid}};
  assign empty_after = ~valid_q & ~alloc;

  mse_pending_first #(
    .WIDTH       (ENTRIES),
    .INDEX_BITS  (ENTRY_BITS)
  ) u_free_first (
    .request  (empty_after),
    .grant    (pick_onehot),
    .index    (pick_index),
    .any      (pick_any)
  );

  always_ff @(posedge clk) begin
    pick_onehot_q <= pick_onehot;
    pick_index_q  <= pick_index;
  end

  // at least two empty entries after this allocation
  localparam int TREE_BITS  = $clog2(ENTRIES);
  localparam int TREE_WIDTH = 1 << TREE_BITS;

  logic [TREE_WIDTH-1:0] one_level [TREE_BITS+1];
  logic [TREE_WIDTH-1:0] two_level [TREE_BITS+1];

  always_comb begin
    one_level[0] = TREE_WIDTH'(empty_after);
    two_level[0] = '0;
    for (int level = 1; level <= TREE_BITS; level++) begin
      one_level[level] = '0;
      two_level[level] = '0;
      for (int i = 0; i < (TREE_WIDTH >> level); i++) begin
        one_level[level][i] = one_level[level-1][2*i] | one_level[level-1][2*i+1];
        two_level[level][i] = two_level[level-1][2*i] | two_level[level-1][2*i+1] |
                              (one_level[level-1][2*i] & one_level[level-1][2*i+1]);
      end
    end
  end

  assign ready_next = two_level[TREE_BITS][0];

  // ============================================================================
  // Line hazard
  // ============================================================================

  logic [ENTRIES-1:0]    line_match;
  logic [ENTRIES-1:0]    free_now;
  logic [ENTRIES-1:0]    tail_match;
  logic                  alloc_has_pred;
  logic [ENTRY_BITS-1:0] alloc_pred;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      line_match[e] = valid_q[e] & (line_q[e] == s0_line);
    end
  end

  // An entry waits for its predecessor before it is freed, so the tail of a
  // line is always its last live entry and a later request always finds it.
  assign free_now = valid_q & probe_done_q & ~in_pipe_q & ~owes_demand_q & ~in_flight_q & ~has_pred_q;

  assign tail_match     = line_match & tail_q;
  assign alloc_has_pred = |(tail_match & ~free_now);

  always_comb begin
    alloc_pred = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      alloc_pred = alloc_pred | ({ENTRY_BITS{tail_match[e]}} & ENTRY_BITS'(e));
    end
  end

  always_ff @(posedge clk) begin
    p1_entry  <= pick_index_q;
    p1_nospec <= alloc_has_pred;
  end

  // ============================================================================
  // Probe lookup
  // ============================================================================

  // port registers
  logic                  prb_valid_q;
  logic [15:0]           prb_txn_q;
  logic                  prb_hit_q;

  always_ff @(posedge clk) begin
    prb_valid_q <= prb_valid;
    prb_txn_q   <= prb_txn_id;
    prb_hit_q   <= prb_hit;
  end

  logic [ENTRIES-1:0]    lookup_match;
  logic                  lookup_any;
  logic [ENTRIES-1:0]    lookup_match_q;
  logic                  lookup_valid_q;
  logic                  lookup_hit_q;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      lookup_match[e] = prb_valid_q & valid_q[e] & ~probe_done_q[e] & (txn_q[e] == prb_txn_q);
    end
  end

  assign lookup_any = |lookup_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid_q <= 1'b0;
      ev_unmatched   <= 1'b0;
    end else begin
      lookup_valid_q <= lookup_any;
      ev_unmatched   <= prb_valid_q & ~lookup_any;
    end
  end

  always_ff @(posedge clk) begin
    lookup_match_q <= lookup_match;
    lookup_hit_q   <= prb_hit_q;
  end

  // ============================================================================
  // Release and outcome
  // ============================================================================

  logic [15:0] release_txn;
  logic        release_spec;
  logic        release_tracked;
  logic [7:0]  release_set;
  logic [1:0]  release_way;
  logic [5:0]  release_ptag;

  always_comb begin
    release_txn     = '0;
    release_set     = '0;
    release_way     = '0;
    release_ptag    = '0;
    release_spec    = |(lookup_match_q & spec_q);
    release_tracked = |(lookup_match_q & tracked_q);
    for (int e = 0; e < ENTRIES; e++) begin
      release_txn  = release_txn  | ({16{lookup_match_q[e]}} & txn_q[e]);
      release_set  = release_set  | ({8{lookup_match_q[e]}}  & set_q[e]);
      release_way  = release_way  | ({2{lookup_match_q[e]}}  & way_q[e]);
      release_ptag = release_ptag | ({6{lookup_match_q[e]}}  & ptag_q[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      oc_valid  <= 1'b0;
    end else begin
      rel_valid <= lookup_valid_q;
      oc_valid  <= lookup_valid_q & release_tracked;
    end
  end

  always_ff @(posedge clk) begin
    rel_txn_id <= release_txn;
    rel_issued <= release_spec | ~lookup_hit_q;
    oc_set     <= release_set;
    oc_way     <= release_way;
    oc_ptag    <= release_ptag;
    oc_hit     <= lookup_hit_q;
  end

  // ============================================================================
  // Decision write-back and retirement
  // ============================================================================

  logic [ENTRIES-1:0] d5_write;
  logic [ENTRIES-1:0] spec_set;
  logic [ENTRIES-1:0] take_clear;
  logic [ENTRIES-1:0] retire_clear;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      d5_write[e]     = d5_valid & (d5_entry == ENTRY_BITS'(e));
      spec_set[e]     = spec_write & (spec_write_entry == ENTRY_BITS'(e));
      take_clear[e]   = dem_take & (dem_entry == ENTRY_BITS'(e));
      retire_clear[e] = (retire_spec_valid & (retire_spec_entry == ENTRY_BITS'(e))) |
                        (retire_dem_valid  & (retire_dem_entry  == ENTRY_BITS'(e)));
    end
  end

  // The edge-6 write is cancelled once the lookup has set probe_done, so the
  // release and the link agree.
  assign d5_cancel = probe_done_q[d5_entry];

  // ============================================================================
  // Demand selection
  // ============================================================================

  // select, macro read, flit register
  logic [ENTRIES-1:0]    demand_ready;
  logic [ENTRIES-1:0]    demand_upper;
  logic [ENTRIES-1:0]    upper_grant;
  logic [ENTRIES-1:0]    lower_grant;
  logic [ENTRY_BITS-1:0] upper_index;
  logic [ENTRY_BITS-1:0] lower_index;
  logic                  upper_any;
  logic                  lower_any;
  logic [ENTRIES-1:0]    select_grant;
  logic [ENTRY_BITS-1:0] select_index;
  logic [ENTRY_BITS-1:0] last_pick_q;

  assign demand_ready = valid_q & owes_demand_q & ~has_pred_q & ~queued_q;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      demand_upper[e] = demand_ready[e] & (ENTRY_BITS'(e) > last_pick_q);
    end
  end

  mse_pending_first #(
    .WIDTH       (ENTRIES),
    .INDEX_BITS  (ENTRY_BITS)
  ) u_upper_first (
    .request  (demand_upper),
    .grant    (upper_grant),
    .index    (upper_index),
    .any      (upper_any)
  );

  mse_pending_first #(
    .WIDTH       (ENTRIES),
    .INDEX_BITS  (ENTRY_BITS)
  ) u_lower_first (
    .request  (demand_ready),
    .grant    (lower_grant),
    .index    (lower_index),
    .any      (lower_any)
  );

  assign select_grant = upper_any ? upper_grant : lower_grant;
  assign select_index = upper_any ? upper_index : lower_index;

  // pipeline handshake
  logic                  select_valid_q;
  logic [ENTRIES-1:0]    select_grant_q;
  logic [ENTRY_BITS-1:0] select_index_q;
  logic                  read_valid_q;
  logic [ENTRY_BITS-1:0] read_index_q;
  logic [45:0]           read_line_q;
  logic [33:0]           flit_attr_q;
  logic [45:0]           flit_line_q;
  logic [15:0]           flit_txn_q;
  logic                  flit_load;
  logic                  read_load;
  logic                  select_load;
  logic [ENTRIES-1:0]    queue_set;

  assign flit_load   = read_valid_q & (~dem_valid | dem_take);
  assign read_load   = select_valid_q & (~read_valid_q | flit_load);
  assign select_load = ~select_valid_q | read_load;
  assign queue_set   = select_grant & {ENTRIES{select_load}};

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid_q <= 1'b0;
      read_valid_q   <= 1'b0;
      dem_valid      <= 1'b0;
      last_pick_q    <= '0;
    end else begin
      if (select_load) begin
        select_valid_q <= upper_any | lower_any;
      end
      if (select_load & (upper_any | lower_any)) begin
        last_pick_q <= select_index;
      end
      if (read_load) begin
        read_valid_q <= 1'b1;
      end else if (flit_load) begin
        read_valid_q <= 1'b0;
      end
      if (flit_load) begin
        dem_valid <= 1'b1;
      end else if (dem_take) begin
        dem_valid <= 1'b0;
      end
    end
  end

  logic [45:0] select_line;

  always_comb begin
    select_line = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      select_line = select_line | ({46{select_grant_q[e]}} & line_q[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (select_load) begin
      select_grant_q <= select_grant;
      select_index_q <= select_index;
    end
    if (read_load) begin
      read_index_q <= select_index_q;
      read_line_q  <= select_line;
    end
  end

  // ============================================================================
  // Body macros
  // ============================================================================

  // Entry e sits at row e of 128: rows 0-63 in macro 0, rows 64-127 in macro 1.
  // The row also keeps a copy of the transaction id, which spares a wide
  // entry multiplexer on the demand path.
  logic [6:0]  write_row;
  logic [6:0]  read_row;
  logic [6:0]  held_row;
  logic [63:0] body_rdata_0;
  logic [63:0] body_rdata_1;
  logic [63:0] body_wdata;
  logic [63:0] body_rdata;

  assign body_wdata = {14'd0, s0_txn, s0_attr};

  assign write_row = 7'(pick_index_q);
  assign read_row  = 7'(select_index_q);
  assign held_row  = 7'(read_index_q);

  mse_regfile_64x64 u_body_rf_0 (
    .wclk   (clk),
    .wen    (s0_valid & ~write_row[6]),
    .waddr  (write_row[5:0]),
    .wdata  (body_wdata),
    .rclk   (clk),
    .ren    (read_load & ~read_row[6]),
    .raddr  (read_row[5:0]),
    .rdata  (body_rdata_0)
  );

  mse_regfile_64x64 u_body_rf_1 (
    .wclk   (clk),
    .wen    (s0_valid & write_row[6]),
    .waddr  (write_row[5:0]),
    .wdata  (body_wdata),
    .rclk   (clk),
    .ren    (read_load & read_row[6]),
    .raddr  (read_row[5:0]),
    .rdata  (body_rdata_1)
  );

  assign body_rdata = held_row[6] ? body_rdata_1 : body_rdata_0;

  always_ff @(posedge clk) begin
    if (flit_load) begin
      dem_entry   <= read_index_q;
      flit_line_q <= read_line_q;
      flit_txn_q  <= body_rdata[49:34];
      flit_attr_q <= body_rdata[33:0];
    end
  end

  // reserved bits and speculative bit are 0
  assign dem_flit = {31'd0, 1'b0, flit_attr_q, flit_txn_q, flit_line_q};

  // ============================================================================
  // Entry update
  // ============================================================================

  logic [ENTRIES-1:0] lookup_owes;
  logic [ENTRIES-1:0] pred_freed;

  // A miss owes a demand flit unless the entry was speculated, including a
  // speculative write in this very cycle.
  assign lookup_owes = lookup_match & ~spec_q & ~spec_set & {ENTRIES{~prb_hit_q}};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pred_freed[e] = free_now[pred_q[e]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q | alloc) & ~free_now;
    end
  end

  always_ff @(posedge clk) begin
    in_pipe_q     <= (in_pipe_q & ~d5_write) | alloc;
    probe_done_q  <= (probe_done_q | lookup_match) & ~alloc;
    spec_q        <= (spec_q | spec_set) & ~alloc;
    owes_demand_q <= (owes_demand_q | lookup_owes) & ~take_clear & ~alloc;
    in_flight_q   <= (in_flight_q | spec_set | take_clear) & ~retire_clear & ~alloc;
    queued_q      <= (queued_q | queue_set) & ~take_clear & ~alloc;
    tail_q        <= (tail_q & ~(line_match & {ENTRIES{s0_valid}})) | alloc;
    has_pred_q    <= (has_pred_q & ~pred_freed & ~alloc) | (alloc & {ENTRIES{alloc_has_pred}});
    tracked_q     <= ((tracked_q & ~d5_write) | (d5_write & {ENTRIES{d5_tracked}})) & ~alloc;
  end

  // Request and tracker fields load through one clock gate each per entry.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                  alloc_clk;
    logic                  d5_clk;
    logic [45:0]           entry_line_q;
    logic [15:0]           entry_txn_q;
    logic [ENTRY_BITS-1:0] entry_pred_q;
    logic [7:0]            entry_set_q;
    logic [1:0]            entry_way_q;
    logic [5:0]            entry_ptag_q;

    mse_clock_gate u_alloc_gate (
      .clk          (clk),
      .enable       (alloc[e]),
      .test_enable  (scan_en),
      .gated_clk    (alloc_clk)
    );

    mse_clock_gate u_d5_gate (
      .clk          (clk),
      .enable       (d5_write[e]),
      .test_enable  (scan_en),
      .gated_clk    (d5_clk)
    );

    always_ff @(posedge alloc_clk) begin
      entry_line_q <= s0_line;
      entry_txn_q  <= s0_txn;
      entry_pred_q <= alloc_pred;
    end

    always_ff @(posedge d5_clk) begin
      entry_set_q  <= d5_set;
      entry_way_q  <= d5_way;
      entry_ptag_q <= d5_ptag;
    end

    assign line_q[e] = entry_line_q;
    assign txn_q[e]  = entry_txn_q;
    assign pred_q[e] = entry_pred_q;
    assign set_q[e]  = entry_set_q;
    assign way_q[e]  = entry_way_q;
    assign ptag_q[e] = entry_ptag_q;
  end

  // ============================================================================
  // Live entry count
  // ============================================================================

  // Counted in two stages to keep the adder tree short; the status lags the
  // entries by two cycles.
  logic [3:0] group_count   [GROUPS];
  logic [3:0] group_count_q [GROUPS];
  logic [7:0] live_sum;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = '0;
      for (int i = g * GROUP; i < g * GROUP + GROUP && i < ENTRIES; i++) begin
        group_count[g] = group_count[g] + 4'(valid_q[i]);
      end
    end
  end

  always_comb begin
    live_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      live_sum = live_sum + 8'(group_count_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    group_count_q <= group_count;
    live_entries  <= live_sum;
  end

endmodule
