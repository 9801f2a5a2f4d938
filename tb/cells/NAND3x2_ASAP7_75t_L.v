// ==============================================================================
// NAND3x2_ASAP7_75t_L.v: simulation model of the kit cell
// ==============================================================================

module NAND3x2_ASAP7_75t_L (
  output Y,
  input  A,
  input  B,
  input  C
);

  assign Y = ~(A & B & C);

endmodule
