// ==============================================================================
// mse_tracker_ctr_buffer.sv: counter write-back buffer with outcome merge
// ==============================================================================

module mse_tracker_ctr_buffer (
  input  logic        clk,
  input  logic        rst,

  // lookups
  input  logic [7:0]  skip_set,
  output logic        skip_hit,
  input  logic [7:0]  view_set,
  output logic        view_hit,
  output logic [31:0] view_word,

  // posted update: a new stream writes the whole word, a hit only S and C
  input  logic        post_valid,
  input  logic        post_new,
  input  logic [7:0]  post_set,
  input  logic [31:0] post_word,
  output logic        evict_needed,
  output logic        evict,
  output logic        post_dropped,

  // outcome
  input  logic        op_valid,
  input  logic        op_may_allocate,
  input  logic [7:0]  op_set,
  input  logic [5:0]  op_ptag,
  input  logic        op_hit,
  input  logic [31:0] op_word,
  output logic        op_done,

  // sets still to be read from here
  input  logic        pin0_valid,
  input  logic [7:0]  pin0_set,
  input  logic        pin1_valid,
  input  logic [7:0]  pin1_set,
  input  logic        pin2_valid,
  input  logic [7:0]  pin2_set,

  // sets of outcomes that may merge here in this cycle
  input  logic        pin3_valid,
  input  logic [7:0]  pin3_set,
  input  logic        pin4_valid,
  input  logic [7:0]  pin4_set,

  // macro slot
  input  logic        read_busy,
  input  logic        queue_read,
  output logic        write_valid,
  output logic [7:0]  write_set,
  output logic [31:0] write_word
);

  logic [3:0]  valid_q;
  logic [7:0]  set_q  [4];
  logic [31:0] word_q [4];

  // ============================================================================
  // Lookups
  // ============================================================================

  logic [3:0] skip_match;
  logic [3:0] view_match;
  logic [3:0] post_match;
  logic [3:0] op_match;
  logic [3:0] pinned;
  logic [3:0] excluded;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      skip_match[e]  = valid_q[e] & (set_q[e] == skip_set);
      view_match[e]  = valid_q[e] & (set_q[e] == view_set);
      post_match[e]  = post_valid & valid_q[e] & (set_q[e] == post_set);
      op_match[e]    = op_valid & valid_q[e] & (set_q[e] == op_set);
      pinned[e]      = (pin0_valid & (set_q[e] == pin0_set))
                     | (pin1_valid & (set_q[e] == pin1_set))
                     | (pin2_valid & (set_q[e] == pin2_set))
                     | (post_valid & (set_q[e] == post_set));
      excluded[e]    = pinned[e]
                     | (pin3_valid & (set_q[e] == pin3_set))
                     | (pin4_valid & (set_q[e] == pin4_set));
    end
  end

  assign skip_hit  = |skip_match;
  assign view_hit  = |view_match;

  always_comb begin
    view_word = '0;
    for (int e = 0; e < 4; e++) begin
      view_word = view_word | (word_q[e] & {32{view_match[e]}});
    end
  end

  // ============================================================================
  // Entry choice
  // ============================================================================

  // An entry stays after its write-back, clean, so the outcomes of an active
  // stream find it here. A clean entry is replaced without a write, and one
  // not used since the use bits were last cleared goes first. An outcome
  // allocates only when its set has no entry, so its choice ignores the
  // outcome pins, which keeps the outcome merge path short.
  logic [3:0] dirty_q;
  logic [3:0] used_q;
  logic [3:0] candidate;
  logic [3:0] op_replaceable;
  logic [3:0] replaceable;
  logic [3:0] op_cold;
  logic [3:0] cold;
  logic [1:0] op_index;
  logic [1:0] replace_index;
  logic [1:0] victim_index;

  assign candidate      = valid_q & ~excluded;
  assign op_replaceable = ~valid_q | (valid_q & ~dirty_q & ~pinned);
  assign replaceable    = ~valid_q | (candidate & ~dirty_q);
  assign op_cold        = op_replaceable & ~used_q;
  assign cold           = replaceable & ~used_q;

  // An outcome and a post can allocate in one cycle, so they search from
  // opposite ends.
  always_comb begin
    op_index      = 2'd0;
    replace_index = 2'd0;
    for (int e = 0; e < 4; e++) begin
      if (|op_cold ? op_cold[e] : op_replaceable[e]) op_index = 2'(e);
    end
    for (int e = 3; e >= 0; e--) begin
      if (|cold ? cold[e] : replaceable[e]) replace_index = 2'(e);
    end
  end

  always_comb begin
    victim_index = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (candidate[e] && dirty_q[e]) victim_index = 2'(e);
    end
  end

  // An eviction takes the macro slot of this edge even from a counter read,
  // because the read request is known too late for this decision.
  logic merge;
  logic full;
  logic allocate;
  logic drain;

  assign merge        = |post_match;
  assign full         = ~(|replaceable);
  assign evict_needed = post_valid & ~merge & full;
  assign evict        = evict_needed & (|(candidate & dirty_q));
  assign post_dropped = evict_needed & ~evict;
  assign allocate     = post_valid & ~merge & ~post_dropped;
  assign drain        = ~evict_needed & ~read_busy & ~queue_read & (|(candidate & dirty_q));
  assign write_valid  = evict | drain;
  assign write_set    = set_q[victim_index];
  assign write_word   = word_q[victim_index];

  logic [1:0] post_index;

  assign post_index = evict ? victim_index : replace_index;

  // ============================================================================
  // Posted words
  // ============================================================================

  logic [31:0] merged_word [4];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (post_new) begin
        merged_word[e] = post_word;
      end else begin
        merged_word[e] = {word_q[e][31:10], post_word[9:0]};
      end
    end
  end

  // ============================================================================
  // Outcome
  // ============================================================================

  // The outcome lands on a held entry, on the entry that the post allocates
  // in this cycle, or on an entry of its own built from the read word. The
  // base word is chosen before it is known whether the post is dropped, to
  // keep the merge path short; a dropped post leaves the outcome undone.
  logic        op_on_entry;
  logic        op_post_set;
  logic        op_on_post;
  logic        op_allocate;
  logic [31:0] op_entry;
  logic [31:0] op_base;
  logic        op_owner;
  logic [7:0]  misses;
  logic [7:0]  hits;
  logic [7:0]  misses_next;
  logic [7:0]  hits_next;
  logic [31:0] op_result;

  assign op_on_entry = |op_match;
  assign op_post_set = op_valid & post_valid & ~merge & (post_set == op_set);
  assign op_on_post  = op_post_set & ~post_dropped;

  always_comb begin
    op_entry = '0;
    for (int e = 0; e < 4; e++) begin
      op_entry = op_entry | ((post_match[e] ? merged_word[e] : word_q[e]) & {32{op_match[e]}});
    end
  end

  always_comb begin
    if (op_on_entry) begin
      op_base = op_entry;
    end else if (op_post_set) begin
      op_base = post_word;
    end else begin
      op_base = op_word;
    end
  end

  assign op_owner    = op_base[31:26] == op_ptag;
  assign op_allocate = op_valid & op_may_allocate & op_owner & ~op_on_entry
                     & ~op_post_set & (|op_replaceable)
                     & ~(allocate & (post_index == op_index));
  assign op_done     = op_on_entry | op_on_post | op_allocate
                     | (op_valid & op_may_allocate & ~op_owner);

  assign misses = op_base[17:10];
  assign hits   = op_base[25:18];

  // Both counters are halved when one of them reaches 255, so a count of
  // 254 steps straight to 127.
  logic halve;

  assign halve = op_hit ? (hits == 8'd254) : (misses == 8'd254);

  always_comb begin
    if (op_hit) begin
      hits_next   = halve ? 8'd127 : hits + 8'd1;
      misses_next = halve ? misses >> 1 : misses;
    end else begin
      misses_next = halve ? 8'd127 : misses + 8'd1;
      hits_next   = halve ? hits >> 1 : hits;
    end
  end

  assign op_result = {op_base[31:26], hits_next, misses_next, op_base[9:0]};

  // ============================================================================
  // Entry update
  // ============================================================================

  // The use bits are cleared when an allocation finds no unused entry.
  logic clear_used;

  assign clear_used = (allocate & ~(|cold)) | (op_allocate & ~(|op_cold));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      dirty_q <= '0;
      used_q  <= '0;
    end else begin
      if (clear_used) begin
        used_q <= '0;
      end
      if (drain) begin
        dirty_q[victim_index] <= 1'b0;
      end
      for (int e = 0; e < 4; e++) begin
        if (post_match[e] || (op_match[e] && op_owner)) begin
          dirty_q[e] <= 1'b1;
          used_q[e]  <= 1'b1;
        end
      end
      if (allocate) begin
        valid_q[post_index] <= 1'b1;
        dirty_q[post_index] <= 1'b1;
        used_q[post_index]  <= 1'b1;
      end
      if (op_allocate) begin
        valid_q[op_index] <= 1'b1;
        dirty_q[op_index] <= 1'b1;
        used_q[op_index]  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (op_match[e] && op_owner) begin
        word_q[e] <= op_result;
      end else if (post_match[e]) begin
        word_q[e] <= merged_word[e];
      end
    end
    if (allocate) begin
      set_q[post_index]  <= post_set;
      word_q[post_index] <= (op_on_post && op_owner) ? op_result : post_word;
    end
    if (op_allocate) begin
      set_q[op_index]  <= op_set;
      word_q[op_index] <= op_result;
    end
  end

endmodule
