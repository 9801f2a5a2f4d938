// ==============================================================================
// mse_tracker_buffer.sv: four-entry merging write-back buffer
// ==============================================================================

module mse_tracker_buffer #(
  parameter int WIDTH = 39
) (
  input  logic             clk,
  input  logic             rst,

  // lookups
  input  logic [7:0]       skip_set,
  output logic             skip_hit,
  input  logic [7:0]       view_set,
  output logic             view_hit,
  output logic [WIDTH-1:0] view_word,

  // posted update
  input  logic             post_valid,
  input  logic [7:0]       post_set,
  input  logic [WIDTH-1:0] post_word,
  output logic             evict,

  // sets still to be read from here
  input  logic             pin0_valid,
  input  logic [7:0]       pin0_set,
  input  logic             pin1_valid,
  input  logic [7:0]       pin1_set,

  // macro write
  input  logic             slot_free,
  output logic             write_valid,
  output logic [7:0]       write_set,
  output logic [WIDTH-1:0] write_word
);

  logic [3:0]       valid_q;
  logic [7:0]       set_q  [4];
  logic [WIDTH-1:0] word_q [4];

  // ============================================================================
  // Lookups
  // ============================================================================

  logic [3:0] skip_match;
  logic [3:0] view_match;
  logic [3:0] post_match;
  logic [3:0] excluded;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      skip_match[e] = valid_q[e] & (set_q[e] == skip_set);
      view_match[e] = valid_q[e] & (set_q[e] == view_set);
      post_match[e] = post_valid & valid_q[e] & (set_q[e] == post_set);
      excluded[e]   = (pin0_valid & (set_q[e] == pin0_set))
                    | (pin1_valid & (set_q[e] == pin1_set))
                    | (post_valid & (set_q[e] == post_set));
    end
  end

  assign skip_hit = |skip_match;
  assign view_hit = |view_match;

  always_comb begin
    view_word = '0;
    for (int e = 0; e < 4; e++) begin
      view_word = view_word | (word_q[e] & {WIDTH{view_match[e]}});
    end
  end

  // ============================================================================
  // Entry choice
  // ============================================================================

  // An entry stays after its write-back, clean, so an active set keeps
  // hitting here. A clean entry is replaced without a write, starting at the
  // entry after the last one allocated.
  logic [3:0] dirty_q;
  logic [1:0] next_q;
  logic [3:0] candidate;
  logic [3:0] replaceable;
  logic [1:0] first_index;
  logic [1:0] replace_index;
  logic [1:0] victim_index;

  assign candidate   = valid_q & ~excluded;
  assign replaceable = ~valid_q | (candidate & ~dirty_q);

  always_comb begin
    first_index = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (replaceable[e]) first_index = 2'(e);
    end
  end

  assign replace_index = replaceable[next_q] ? next_q : first_index;

  always_comb begin
    victim_index = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (candidate[e] && dirty_q[e]) victim_index = 2'(e);
    end
  end

  // An eviction always finds a victim: at most two entries are pinned, the
  // posted set is not held when the buffer must evict, and every other
  // entry is dirty.
  logic       merge;
  logic       drain;
  logic [1:0] post_index;

  assign merge       = |post_match;
  assign evict       = post_valid & ~merge & ~(|replaceable);
  assign drain       = ~evict & slot_free & (|(candidate & dirty_q));
  assign write_valid = evict | drain;
  assign write_set   = set_q[victim_index];
  assign write_word  = word_q[victim_index];
  assign post_index  = evict ? victim_index : replace_index;

  // ============================================================================
  // Entry update
  // ============================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      dirty_q <= '0;
      next_q  <= '0;
    end else begin
      if (drain) begin
        dirty_q[victim_index] <= 1'b0;
      end
      for (int e = 0; e < 4; e++) begin
        if (post_match[e]) begin
          dirty_q[e] <= 1'b1;
        end
      end
      if (post_valid && !merge) begin
        valid_q[post_index] <= 1'b1;
        dirty_q[post_index] <= 1'b1;
        next_q              <= post_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (post_match[e]) begin
        word_q[e] <= post_word;
      end
    end
    if (post_valid && !merge) begin
      set_q[post_index]  <= post_set;
      word_q[post_index] <= post_word;
    end
  end

endmodule
