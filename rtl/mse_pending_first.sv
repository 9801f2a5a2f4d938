// ==============================================================================
// mse_pending_first.sv: find-first-set pick, one-hot and binary
// ==============================================================================

module mse_pending_first #(
  parameter int WIDTH      = 80,
  parameter int INDEX_BITS = 7
) (
  input  logic [WIDTH-1:0]      request,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] index,
  output logic                  any
);

  logic [WIDTH-1:0] at_or_below;

  // prefix OR in log steps
  always_comb begin
    at_or_below = request;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      at_or_below = at_or_below | (at_or_below << step);
    end
  end

  assign grant = request & ~(at_or_below << 1);
  assign any   = at_or_below[WIDTH-1];

  // one-hot to binary
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | ({INDEX_BITS{grant[i]}} & INDEX_BITS'(i));
    end
  end

endmodule
