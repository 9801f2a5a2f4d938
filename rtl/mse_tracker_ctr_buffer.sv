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
  logic [3:0] excluded;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      skip_match[e]  = valid_q[e] & (set_q[e] == skip_set);
      view_match[e]  = valid_q[e] & (set_q[e] == view_set);
      post_match[e]  = post_valid & valid_q[e] & (set_q[e] == post_set);
      op_match[e]    = op_valid & valid_q[e] & (set_q[e] == op_set);
      excluded[e]    = (pin0_valid & (set_q[e] == pin0_set))
                     | (pin1_valid & (set_q[e] == pin1_set))
                     | (pin2_valid & (set_q[e] == pin2_set))
                     | (post_valid & (set_q[e] == post_set))
                     | (op_valid & (set_q[e] == op_set));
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

  logic [3:0] candidate;
  logic [1:0] free_index;
  logic [1:0] victim_index;

  assign candidate = valid_q & ~excluded;

  always_comb begin
    free_index = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (!valid_q[e]) free_index = 2'(e);
    end
  end

  always_comb begin
    victim_index = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (candidate[e]) victim_index = 2'(e);
    end
  end

  // An eviction takes the macro slot of this edge even from a counter read,
  // because the read request is known too late for this decision.
  logic merge;
  logic allocate;
  logic drain;

  assign merge        = |post_match;
  assign evict_needed = post_valid & ~merge & (&valid_q);
  assign evict        = evict_needed & (|candidate);
  assign post_dropped = evict_needed & ~evict;
  assign allocate     = post_valid & ~merge & ~post_dropped;
  assign drain        = ~evict_needed & ~read_busy & ~queue_read & (|candidate);
  assign write_valid  = evict | drain;
  assign write_set    = set_q[victim_index];
  assign write_word   = word_q[victim_index];

  logic [1:0] post_index;

  assign post_index = evict ? victim_index : free_index;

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
  // in this cycle, or on an entry of its own built from the read word.
  logic        op_on_entry;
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
  assign op_on_post  = op_valid & allocate & (post_set == op_set);

  always_comb begin
    op_entry = '0;
    for (int e = 0; e < 4; e++) begin
      op_entry = op_entry | ((post_match[e] ? merged_word[e] : word_q[e]) & {32{op_match[e]}});
    end
  end

  always_comb begin
    if (op_on_entry) begin
      op_base = op_entry;
    end else if (op_on_post) begin
      op_base = post_word;
    end else begin
      op_base = op_word;
    end
  end

  assign op_owner    = op_base[31:26] == op_ptag;
  assign op_allocate = op_valid & op_may_allocate & op_owner & ~op_on_entry
                     & ~op_on_post & ~(post_valid & ~merge) & ~(&valid_q);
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

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      if (allocate) begin
        valid_q[post_index] <= 1'b1;
      end
      if (op_allocate) begin
        valid_q[free_index] <= 1'b1;
      end
      if (drain) begin
        valid_q[victim_index] <= 1'b0;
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
      set_q[free_index]  <= op_set;
      word_q[free_index] <= op_result;
    end
  end

endmodule
