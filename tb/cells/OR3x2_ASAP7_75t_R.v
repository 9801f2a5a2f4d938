// ==============================================================================
// OR3x2_ASAP7_75t_R.v: simulation model of the kit cell
// ==============================================================================

module OR3x2_ASAP7_75t_R (
  output Y,
  input  A,
  input  B,
  input  C
);

  assign Y = A | B | C;

endmodule
