// ==============================================================================
// mse.v: one register and one spare cluster, for the hand-off SDC check
// ==============================================================================

module mse (fab_clk, req_valid, rel_valid);
  input fab_clk;
  input req_valid;
  output rel_valid;

  wire valid_n;
  wire spare_c00_low_0;

  DFFHQNx1_ASAP7_75t_R \u_front/valid_q  (.CLK(fab_clk), .D(req_valid), .QN(valid_n));
  INVx1_ASAP7_75t_R u_release_inv (.A(valid_n), .Y(rel_valid));

  TIELOx1_ASAP7_75t_L spare_c00_tielo_0 (.L(spare_c00_low_0));
  SDFHx1_ASAP7_75t_R spare_c00_sdfh_0 (.CLK(spare_c00_low_0), .D(spare_c00_low_0), .SE(spare_c00_low_0), .SI(spare_c00_low_0));
  NAND2x1_ASAP7_75t_R spare_c00_nand2_0 (.A(spare_c00_low_0), .B(spare_c00_low_0));
endmodule
