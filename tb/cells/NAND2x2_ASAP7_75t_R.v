// ==============================================================================
// NAND2x2_ASAP7_75t_R.v: simulation model of the kit cell
// ==============================================================================

module NAND2x2_ASAP7_75t_R (
  output Y,
  input  A,
  input  B
);

  assign Y = ~(A & B);

endmodule
