// ==============================================================================
// DFFLQNx1_ASAP7_75t_R.v: simulation model of the kit cell
// ==============================================================================

module DFFLQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      CLK
);

  always @(negedge CLK)
    QN <= ~D;

endmodule
