// ==============================================================================
// mse_tracker_outcome_queue.sv: eight-entry outcome queue, oldest dropped
// ==============================================================================

module mse_tracker_outcome_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [16:0] push_item,
  input  logic        pop,
  output logic        head_valid,
  output logic [16:0] head_item,
  output logic        second_valid,
  output logic [16:0] second_item,
  output logic        dropped
);

  logic [16:0] item_q [8];
  logic [2:0]  head_q;
  logic [2:0]  tail_q;
  logic [3:0]  count_q;
  logic        full;

  assign full       = count_q[3];
  assign head_valid = count_q != 4'd0;
  assign head_item  = item_q[head_q];

  // entry behind the head
  logic [2:0] second_q;

  assign second_q     = head_q + 3'd1;
  assign second_valid = count_q > 4'd1;
  assign second_item  = item_q[second_q];

  // A push into a full queue overwrites the oldest entry.
  assign dropped = push & full & ~pop;

  always_ff @(posedge clk) begin
    if (push) begin
      item_q[tail_q] <= push_item;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 3'd1;
      end
      if (pop || dropped) begin
        head_q <= head_q + 3'd1;
      end
      if (push && !pop && !full) begin
        count_q <= count_q + 4'd1;
      end else if (pop && !push) begin
        count_q <= count_q - 4'd1;
      end
    end
  end

endmodule
