// ==============================================================================
// slvt_bad.v: flat netlist with half of its cells SLVT
// ==============================================================================

module slvt_bad (
  input  clk,
  input  a,
  output y
);

  wire n1;
  wire n2;
  wire n3;

  INVx1_ASAP7_75t_SL u_inv_0 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand_0 (.A(n1), .B(a), .Y(n2));
  INVx1_ASAP7_75t_R u_inv_1 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(clk), .D(n3), .QN(y));

endmodule
