// ==============================================================================
// mse_sync.sv: two-flop synchronizer
// ==============================================================================

module mse_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q[0] <= d;
    stage_q[1] <= stage_q[0];
  end

  assign q = stage_q[1];

endmodule
