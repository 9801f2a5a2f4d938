// ==============================================================================
// mse_tracker.sv: stream tracker and speculation decision
// ==============================================================================

module mse_tracker #(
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
  input  logic [7:0]            s0_set,

  // allocation at edge 1
  input  logic [ENTRY_BITS-1:0] p1_entry,
  input  logic                  p1_nospec,

  // configuration
  input  logic                  cfg_spec_enable,
  input  logic [2:0]            cfg_threshold,

  // outcomes
  input  logic                  oc_valid,
  input  logic [7:0]            oc_set,
  input  logic [1:0]            oc_way,
  input  logic [5:0]            oc_ptag,
  input  logic                  oc_hit,

  // decision at edge 5
  output logic                  d5_valid,
  output logic                  d5_spec,
  output logic [ENTRY_BITS-1:0] d5_entry,
  output logic [45:0]           d5_line,
  output logic [15:0]           d5_txn,
  output logic [33:0]           d5_attr,
  output logic                  d5_tracked,
  output logic [7:0]            d5_set,
  output logic [1:0]            d5_way,
  output logic [5:0]            d5_ptag,

  // status
  output logic                  sweep_busy,
  output logic                  ev_update_drop,
  output logic                  ev_outcome_drop,
  output logic                  ev_held
);

  // ============================================================================
  // Reset sweep
  // ============================================================================

  logic       sweep_q;
  logic [7:0] sweep_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_q      <= 1'b1;
      sweep_addr_q <= '0;
    end else if (sweep_q) begin
      sweep_addr_q <= sweep_addr_q + 8'd1;
      sweep_q      <= sweep_addr_q != 8'hFF;
    end
  end

  assign sweep_busy = sweep_q;

  // ============================================================================
  // Pipeline registers
  // ============================================================================

  logic                  s1_valid;
  logic                  s1_held;
  logic [7:0]            s1_set;
  logic [45:0]           s1_line;
  logic [15:0]           s1_txn;
  logic [33:0]           s1_attr;

  logic                  s2_valid;
  logic                  s2_held;
  logic [7:0]            s2_set;
  logic [45:0]           s2_line;
  logic [15:0]           s2_txn;
  logic [33:0]           s2_attr;
  logic [ENTRY_BITS-1:0] s2_entry;
  logic                  s2_nospec;

  logic                  s3_valid;
  logic                  s3_held;
  logic                  s3_lost;
  logic [7:0]            s3_set;
  logic [1:0]            s3_way;
  logic                  s3_hit;
  logic                  s3_same;
  logic [6:0]            s3_delta;
  logic                  s3_evict;
  logic [23:0]           s3_victim_tag;
  logic [9:0]            s3_history;
  logic [45:0]           s3_line;
  logic [15:0]           s3_txn;
  logic [33:0]           s3_attr;
  logic [ENTRY_BITS-1:0] s3_entry;
  logic                  s3_nospec;

  logic                  s4_valid;
  logic                  s4_held;
  logic                  s4_lost;
  logic [7:0]            s4_set;
  logic [1:0]            s4_way;
  logic                  s4_hit;
  logic                  s4_same;
  logic [6:0]            s4_delta;
  logic                  s4_evict;
  logic [23:0]           s4_victim_tag;
  logic [9:0]            s4_history;
  logic [45:0]           s4_line;
  logic [15:0]           s4_txn;
  logic [33:0]           s4_attr;
  logic [ENTRY_BITS-1:0] s4_entry;
  logic                  s4_nospec;

  // ============================================================================
  // Write-back registers
  // ============================================================================

  logic        tag_wb_valid;
  logic [7:0]  tag_wb_set;
  logic [1:0]  tag_wb_way;
  logic [38:0] tag_wb_word;

  logic        ctr_wb_valid;
  logic        ctr_wb_new;
  logic [7:0]  ctr_wb_set;
  logic [1:0]  ctr_wb_way;
  logic [31:0] ctr_wb_word;

  logic        hist_wb_valid;
  logic [7:0]  hist_wb_set;
  logic        hist_wb_way;
  logic [33:0] hist_wb_word;

  // ============================================================================
  // Tag macros, edge 1 read
  // ============================================================================

  logic [63:0] tag_rdata       [4];
  logic [38:0] tag_read_q      [4];
  logic [3:0]  tag_skip_hit;
  logic [3:0]  tag_want;
  logic [3:0]  tag_evict;
  logic [3:0]  tag_view_hit;
  logic [38:0] tag_view_word   [4];
  logic [3:0]  tag_early_hit_q;
  logic [38:0] tag_early_word_q [4];
  logic [3:0]  tag_write_valid;
  logic [7:0]  tag_write_set   [4];
  logic [38:0] tag_write_word  [4];

  for (genvar w = 0; w < 4; w++) begin : g_tag
    logic       macro_we;
    logic [7:0] macro_addr;

    assign tag_want[w] = s0_valid & ~tag_skip_hit[w]
                       & ~(tag_wb_valid & (tag_wb_way == 2'(w)) & (tag_wb_set == s0_set));

    mse_tracker_buffer #(
      .WIDTH (39)
    ) u_tag_buffer (
      .clk          (clk),
      .rst          (rst),
      .skip_set     (s0_set),
      .skip_hit     (tag_skip_hit[w]),
      .view_set     (s1_set),
      .view_hit     (tag_view_hit[w]),
      .view_word    (tag_view_word[w]),
      .post_valid   (tag_wb_valid & (tag_wb_way == 2'(w))),
      .post_set     (tag_wb_set),
      .post_word    (tag_wb_word),
      .evict        (tag_evict[w]),
      .pin0_valid   (s0_valid),
      .pin0_set     (s0_set),
      .pin1_valid   (s1_valid),
      .pin1_set     (s1_set),
      .slot_free    (~sweep_q & ~tag_want[w]),
      .write_valid  (tag_write_valid[w]),
      .write_set    (tag_write_set[w]),
      .write_word   (tag_write_word[w])
    );

    assign macro_we   = sweep_q | tag_write_valid[w];
    assign macro_addr = sweep_q ? sweep_addr_q : (tag_write_valid[w] ? tag_write_set[w] : s0_set);

    mse_sram_256x64 u_tag_sram (
      .clk    (clk),
      .ce     (macro_we | tag_want[w]),
      .we     (macro_we),
      .addr   (macro_addr),
      .wdata  ({25'd0, tag_write_word[w] & {39{~sweep_q}}}),
      .rdata  (tag_rdata[w])
    );

    // Buffered words are looked up a cycle early, together with the update
    // posted at edge 2, to keep the tag loop short.
    logic early_wb;

    assign early_wb = tag_wb_valid & (tag_wb_way == 2'(w)) & (tag_wb_set == s1_set);

    always_ff @(posedge clk) begin
      tag_read_q[w]       <= tag_rdata[w][38:0];
      tag_early_hit_q[w]  <= early_wb | tag_view_hit[w];
      tag_early_word_q[w] <= early_wb ? tag_wb_word : tag_view_word[w];
    end
  end

  // ============================================================================
  // History macros, edge 1 read
  // ============================================================================

  logic [33:0] hist_rdata      [2];
  logic [33:0] hist_read_q     [2];
  logic [1:0]  hist_skip_hit;
  logic [1:0]  hist_want;
  logic [1:0]  hist_evict;
  logic [1:0]  hist_view_hit;
  logic [33:0] hist_view_word  [2];
  logic [1:0]  hist_early_hit_q;
  logic [33:0] hist_early_word_q [2];
  logic [1:0]  hist_write_valid;
  logic [7:0]  hist_write_set  [2];
  logic [33:0] hist_write_word [2];

  for (genvar h = 0; h < 2; h++) begin : g_hist
    logic       macro_we;
    logic [7:0] macro_addr;

    assign hist_want[h] = s0_valid & ~hist_skip_hit[h]
                        & ~(hist_wb_valid & (hist_wb_way == 1'(h)) & (hist_wb_set == s0_set));

    mse_tracker_buffer #(
      .WIDTH (34)
    ) u_hist_buffer (
      .clk          (clk),
      .rst          (rst),
      .skip_set     (s0_set),
      .skip_hit     (hist_skip_hit[h]),
      .view_set     (s1_set),
      .view_hit     (hist_view_hit[h]),
      .view_word    (hist_view_word[h]),
      .post_valid   (hist_wb_valid & (hist_wb_way == 1'(h))),
      .post_set     (hist_wb_set),
      .post_word    (hist_wb_word),
      .evict        (hist_evict[h]),
      .pin0_valid   (s0_valid),
      .pin0_set     (s0_set),
      .pin1_valid   (s1_valid),
      .pin1_set     (s1_set),
      .slot_free    (~sweep_q & ~hist_want[h]),
      .write_valid  (hist_write_valid[h]),
      .write_set    (hist_write_set[h]),
      .write_word   (hist_write_word[h])
    );

    assign macro_we   = sweep_q | hist_write_valid[h];
    assign macro_addr = sweep_q ? sweep_addr_q : (hist_write_valid[h] ? hist_write_set[h] : s0_set);

    mse_sram_256x34 u_hist_sram (
      .clk    (clk),
      .ce     (macro_we | hist_want[h]),
      .we     (macro_we),
      .addr   (macro_addr),
      .wdata  (hist_write_word[h] & {34{~sweep_q}}),
      .rdata  (hist_rdata[h])
    );

    logic early_wb;

    assign early_wb = hist_wb_valid & (hist_wb_way == 1'(h)) & (hist_wb_set == s1_set);

    always_ff @(posedge clk) begin
      hist_read_q[h]       <= hist_rdata[h];
      hist_early_hit_q[h]  <= early_wb | hist_view_hit[h];
      hist_early_word_q[h] <= early_wb ? hist_wb_word : hist_view_word[h];
    end
  end

  // ============================================================================
  // Stages 0 to 2
  // ============================================================================

  // A request whose read slot went to an eviction is held.
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_held  <= |(tag_want & tag_evict) | |(hist_want & hist_evict);
    s1_set   <= s0_set;
    s1_line  <= s0_line;
    s1_txn   <= s0_txn;
    s1_attr  <= s0_attr;
    s2_held  <= s1_held;
    s2_set   <= s1_set;
    s2_line  <= s1_line;
    s2_txn   <= s1_txn;
    s2_attr  <= s1_attr;
    s2_entry <= p1_entry;
    s2_nospec <= p1_nospec;
  end

  // ============================================================================
  // Tag stage, cycle 2-3
  // ============================================================================

  logic [31:0] s2_tag;
  logic [5:0]  s2_offset;
  logic        active2;

  assign s2_tag    = s2_line[45:14];
  assign s2_offset = s2_line[5:0];
  assign active2   = s2_valid & ~s2_held;

  // way words: request just ahead, then buffer, then macro
  logic [38:0] way_word  [4];
  logic [3:0]  way_valid;
  logic [3:0]  way_hit;
  logic [6:0]  way_delta [4];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (tag_wb_valid && tag_wb_set == s2_set && tag_wb_way == 2'(w)) begin
        way_word[w] = tag_wb_word;
      end else if (tag_early_hit_q[w]) begin
        way_word[w] = tag_early_word_q[w];
      end else begin
        way_word[w] = tag_read_q[w];
      end
      way_valid[w] = way_word[w][32];
      way_hit[w]   = way_word[w][32] & (way_word[w][31:0] == s2_tag);
      way_delta[w] = {1'b0, s2_offset} - {1'b0, way_word[w][38:33]};
    end
  end

  // way choice
  logic [1:0] replace_q;
  logic       any_hit;
  logic       any_free;
  logic [1:0] hit_way;
  logic [1:0] free_way;
  logic [1:0] chosen_way;
  logic       evict_stream;
  logic       same_offset;

  // New streams start their search for a free way at a fold of the set, so
  // that streams of different sets spread over the four write-back buffers.
  logic [1:0] free_start;
  logic [1:0] free_probe [4];

  assign free_start = s2_set[1:0] ^ s2_set[3:2] ^ s2_set[5:4] ^ s2_set[7:6];

  always_comb begin
    hit_way  = 2'd0;
    free_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      free_probe[w] = free_start + 2'(w);
      if (way_hit[w])                 hit_way  = 2'(w);
      if (!way_valid[free_probe[w]])  free_way = free_probe[w];
    end
  end

  assign any_hit      = |way_hit;
  assign any_free     = ~&way_valid;
  assign chosen_way   = any_hit ? hit_way : (any_free ? free_way : replace_q);
  assign evict_stream = ~any_hit & ~any_free;
  assign same_offset  = any_hit & (way_delta[hit_way] == 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      replace_q <= 2'd0;
    end else if (active2 && evict_stream) begin
      replace_q <= replace_q + 2'd1;
    end
  end

  // history lookup
  logic [33:0] hist_word [2];
  logic [1:0]  hist_match;
  logic [9:0]  history;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (hist_wb_valid && hist_wb_set == s2_set && hist_wb_way == 1'(h)) begin
        hist_word[h] = hist_wb_word;
      end else if (hist_early_hit_q[h]) begin
        hist_word[h] = hist_early_word_q[h];
      end else begin
        hist_word[h] = hist_read_q[h];
      end
      hist_match[h] = hist_word[h][23:0] == s2_tag[23:0];
    end
  end

  always_comb begin
    if (hist_match[0]) begin
      history = hist_word[0][33:24];
    end else if (hist_match[1]) begin
      history = hist_word[1][33:24];
    end else begin
      history = '0;
    end
  end

  // tag write-back register: the tag loop
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_wb_valid <= 1'b0;
    end else begin
      tag_wb_valid <= active2 & ~same_offset;
    end
  end

  always_ff @(posedge clk) begin
    tag_wb_set  <= s2_set;
    tag_wb_way  <= chosen_way;
    tag_wb_word <= {s2_offset, 1'b1, s2_tag};
  end

  // ============================================================================
  // Counter macros, edge 3 read
  // ============================================================================

  logic [31:0] ctr_rdata      [4];
  logic [31:0] ctr_read_q     [4];
  logic [3:0]  ctr_skip_hit;
  logic [3:0]  ctr_read;
  logic [3:0]  ctr_evict_needed;
  logic [3:0]  ctr_evict;
  logic [3:0]  ctr_post_dropped;
  logic [3:0]  ctr_view_hit;
  logic [31:0] ctr_view_word  [4];
  logic [3:0]  ctr_op_valid;
  logic [3:0]  ctr_op_done;
  logic [3:0]  ctr_write_valid;
  logic [7:0]  ctr_write_set  [4];
  logic [31:0] ctr_write_word [4];
  logic [3:0]  queue_read;

  // outcome path
  logic        oc_q_valid;
  logic [7:0]  oc_q_set;
  logic [1:0]  oc_q_way;
  logic [5:0]  oc_q_ptag;
  logic        oc_q_hit;
  logic        oc_direct;
  logic        queue_head_valid;
  logic [16:0] queue_head;
  logic        queue_second_valid;
  logic [16:0] queue_second;
  logic [16:0] queue_item;
  logic        queue_issue;
  logic        queue_pop;
  logic        read1_valid;
  logic [16:0] read1_item;
  logic        read2_valid;
  logic [16:0] read2_item;

  for (genvar w = 0; w < 4; w++) begin : g_ctr
    logic       macro_we;
    logic [7:0] macro_addr;
    logic [7:0] spare_addr;
    logic       queue_slot;
    logic       op_direct;

    assign ctr_read[w] = active2 & (chosen_way == 2'(w)) & ~ctr_skip_hit[w]
                       & ~(ctr_wb_valid & (ctr_wb_way == 2'(w)) & (ctr_wb_set == s2_set));

    assign op_direct       = oc_direct & (oc_q_way == 2'(w));
    assign ctr_op_valid[w] = op_direct | (read2_valid & (read2_item[9:8] == 2'(w)));

    mse_tracker_ctr_buffer u_ctr_buffer (
      .clk              (clk),
      .rst              (rst),
      .skip_set         (s2_set),
      .skip_hit         (ctr_skip_hit[w]),
      .view_set         (s4_set),
      .view_hit         (ctr_view_hit[w]),
      .view_word        (ctr_view_word[w]),
      .post_valid       (ctr_wb_valid & (ctr_wb_way == 2'(w))),
      .post_new         (ctr_wb_new),
      .post_set         (ctr_wb_set),
      .post_word        (ctr_wb_word),
      .evict_needed     (ctr_evict_needed[w]),
      .evict            (ctr_evict[w]),
      .post_dropped     (ctr_post_dropped[w]),
      .op_valid         (ctr_op_valid[w]),
      .op_may_allocate  (~op_direct),
      .op_set           (op_direct ? oc_q_set  : read2_item[7:0]),
      .op_ptag          (op_direct ? oc_q_ptag : read2_item[15:10]),
      .op_hit           (op_direct ? oc_q_hit  : read2_item[16]),
      .op_word          (ctr_read_q[w]),
      .op_done          (ctr_op_done[w]),
      .pin0_valid       (s2_valid),
      .pin0_set         (s2_set),
      .pin1_valid       (s3_valid),
      .pin1_set         (s3_set),
      .pin2_valid       (read1_valid),
      .pin2_set         (read1_item[7:0]),
      .pin3_valid       (oc_q_valid & (oc_q_way == 2'(w))),
      .pin3_set         (oc_q_set),
      .pin4_valid       (read2_valid & (read2_item[9:8] == 2'(w))),
      .pin4_set         (read2_item[7:0]),
      .read_busy        (sweep_q | ctr_read[w]),
      .queue_read       (queue_read[w]),
      .write_valid      (ctr_write_valid[w]),
      .write_set        (ctr_write_set[w]),
      .write_word       (ctr_write_word[w])
    );

    assign queue_slot    = queue_issue & (queue_item[9:8] == 2'(w)) & ~sweep_q & ~ctr_evict_needed[w];
    assign queue_read[w] = queue_slot & ~ctr_read[w];

    // The counter read is the latest select, so the address of every other
    // access is formed from registers alone.
    assign spare_addr = queue_slot ? queue_item[7:0] : ctr_write_set[w];
    assign macro_we   = sweep_q | ctr_write_valid[w];
    assign macro_addr = sweep_q      ? sweep_addr_q :
                        ctr_evict[w] ? ctr_write_set[w] :
                        ctr_read[w]  ? s2_set : spare_addr;

    mse_sram_256x32 u_ctr_sram (
      .clk    (clk),
      .ce     (macro_we | ctr_read[w] | queue_read[w]),
      .we     (macro_we),
      .addr   (macro_addr),
      .wdata  (ctr_write_word[w] & {32{~sweep_q}}),
      .rdata  (ctr_rdata[w])
    );

    always_ff @(posedge clk) begin
      ctr_read_q[w] <= ctr_rdata[w];
    end
  end

  // ============================================================================
  // Stages 3 and 4
  // ============================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_held       <= s2_held;
    s3_lost       <= |(ctr_read & ctr_evict);
    s3_set        <= s2_set;
    s3_way        <= chosen_way;
    s3_hit        <= any_hit;
    s3_same       <= same_offset;
    s3_delta      <= way_delta[hit_way];
    s3_evict      <= evict_stream;
    s3_victim_tag <= way_word[replace_q][23:0];
    s3_history    <= history;
    s3_line       <= s2_line;
    s3_txn        <= s2_txn;
    s3_attr       <= s2_attr;
    s3_entry      <= s2_entry;
    s3_nospec     <= s2_nospec;
    s4_held       <= s3_held;
    s4_lost       <= s3_lost;
    s4_set        <= s3_set;
    s4_way        <= s3_way;
    s4_hit        <= s3_hit;
    s4_same       <= s3_same;
    s4_delta      <= s3_delta;
    s4_evict      <= s3_evict;
    s4_victim_tag <= s3_victim_tag;
    s4_history    <= s3_history;
    s4_line       <= s3_line;
    s4_txn        <= s3_txn;
    s4_attr       <= s3_attr;
    s4_entry      <= s3_entry;
    s4_nospec     <= s3_nospec;
  end

  // ============================================================================
  // Decision stage, cycle 4-5
  // ============================================================================

  logic        active4;
  logic [31:0] counters;
  logic [6:0]  stride;
  logic [2:0]  confidence;
  logic [7:0]  misses;
  logic [7:0]  hits;
  logic        stride_match;
  logic [2:0]  confidence_up;
  logic [2:0]  threshold;
  logic        speculate;
  logic [5:0]  s4_ptag;
  logic [31:0] counters_next;

  // A request whose counter read went to an eviction has already written
  // its tag word, and is held from here on.
  assign active4 = s4_valid & ~s4_held & ~s4_lost;
  assign s4_ptag = s4_line[19:14];

  // counter word: request just ahead, then buffer, then macro
  always_comb begin
    if (ctr_wb_valid && ctr_wb_set == s4_set && ctr_wb_way == s4_way) begin
      counters = ctr_wb_word;
    end else if (ctr_view_hit[s4_way]) begin
      counters = ctr_view_word[s4_way];
    end else begin
      counters = ctr_read_q[s4_way];
    end
  end

  assign stride        = counters[6:0];
  assign confidence    = counters[9:7];
  assign misses        = counters[17:10];
  assign hits          = counters[25:18];
  assign stride_match  = (s4_delta == stride) & (stride != 7'd0);
  assign confidence_up = (confidence == 3'd7) ? 3'd7 : confidence + 3'd1;
  assign threshold     = (cfg_threshold == 3'd0) ? 3'd1 : cfg_threshold;

  assign speculate = active4 & s4_hit & stride_match & (confidence_up >= threshold)
                   & (hits <= misses) & cfg_spec_enable & ~s4_nospec;

  always_comb begin
    if (!s4_hit) begin
      counters_next = {s4_ptag, 16'd0, s4_history};
    end else if (stride_match) begin
      counters_next = {counters[31:10], confidence_up, stride};
    end else begin
      counters_next = {counters[31:10], 3'd0, s4_delta};
    end
  end

  // counter write-back register: the counter loop
  always_ff @(posedge clk) begin
    if (rst) begin
      ctr_wb_valid  <= 1'b0;
      hist_wb_valid <= 1'b0;
    end else begin
      ctr_wb_valid  <= active4 & ~s4_same;
      hist_wb_valid <= active4 & s4_evict;
    end
  end

  always_ff @(posedge clk) begin
    ctr_wb_new   <= ~s4_hit;
    ctr_wb_set   <= s4_set;
    ctr_wb_way   <= s4_way;
    ctr_wb_word  <= counters_next;
    hist_wb_set  <= s4_set;
    hist_wb_way  <= s4_victim_tag[0];
    hist_wb_word <= {confidence, stride, s4_victim_tag};
  end

  // ============================================================================
  // Decision outputs
  // ============================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      d5_valid <= 1'b0;
      ev_held  <= 1'b0;
    end else begin
      d5_valid <= s4_valid;
      ev_held  <= s4_valid & (s4_held | s4_lost);
    end
  end

  always_ff @(posedge clk) begin
    d5_spec    <= speculate;
    d5_entry   <= s4_entry;
    d5_line    <= s4_line;
    d5_txn     <= s4_txn;
    d5_attr    <= s4_attr;
    d5_tracked <= active4;
    d5_set     <= s4_set;
    d5_way     <= s4_way;
    d5_ptag    <= s4_ptag;
  end

  // ============================================================================
  // Outcomes
  // ============================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      oc_q_valid <= 1'b0;
    end else begin
      oc_q_valid <= oc_valid;
    end
  end

  always_ff @(posedge clk) begin
    oc_q_set  <= oc_set;
    oc_q_way  <= oc_way;
    oc_q_ptag <= oc_ptag;
    oc_q_hit  <= oc_hit;
  end

  // An outcome tries its buffered or just posted word at once, unless a
  // queued outcome merges into the same way in this cycle, and is queued
  // when the word is not there.
  logic oc_merged;

  assign oc_direct = oc_q_valid & ~(read2_valid & (read2_item[9:8] == oc_q_way));
  assign oc_merged = oc_direct & ctr_op_done[oc_q_way];

  logic queue_dropped;

  mse_tracker_outcome_queue u_outcome_queue (
    .clk         (clk),
    .rst         (rst),
    .push        (oc_q_valid & ~oc_merged),
    .push_item   ({oc_q_hit, oc_q_ptag, oc_q_way, oc_q_set}),
    .pop         (queue_pop),
    .head_valid  (queue_head_valid),
    .head_item   (queue_head),
    .second_valid (queue_second_valid),
    .second_item  (queue_second),
    .dropped     (queue_dropped)
  );

  // queued outcome: read at a free slot, merge two edges later
  // The head is popped at the edge after its read, because the read itself
  // is decided late in the tag stage. While it waits for that pop, the entry
  // behind it is issued, so one read can go out in every cycle. A head
  // dropped in the read cycle is not popped a second time.
  logic read1_dropped;
  logic issue_second;

  assign issue_second = read1_valid & ~read1_dropped;
  assign queue_issue  = issue_second ? queue_second_valid : queue_head_valid;
  assign queue_item   = issue_second ? queue_second : queue_head;
  assign queue_pop    = read1_valid & ~read1_dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= |queue_read;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_dropped <= queue_dropped;
    read1_item    <= queue_item;
    read2_item    <= read1_item;
  end

  // drop counts
  logic read_lost;

  assign read_lost = read2_valid & ~ctr_op_done[read2_item[9:8]];

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_update_drop  <= 1'b0;
      ev_outcome_drop <= 1'b0;
    end else begin
      ev_update_drop  <= |ctr_post_dropped;
      ev_outcome_drop <= queue_dropped | read_lost;
    end
  end

endmodule
