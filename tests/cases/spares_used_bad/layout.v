// ==============================================================================
// layout.v: netlist of the kept bad case of a change made with spares
// ==============================================================================

module mse ();
  wire spare_c00_low_0;
  wire spare_c00_high_0;
  wire _000001_;
  wire _000002_;
  wire _000003_;
  NAND2x1_ASAP7_75t_R spare_c00_nand2_0 (.A(_000001_), .B(spare_c00_low_0), .Y(_000003_));
  NOR2x1_ASAP7_75t_R spare_c00_nor2_0 (.A(spare_c00_high_0), .B(spare_c00_high_0));
  INVx1_ASAP7_75t_R spare_c00_inv1_0 (.A(spare_c00_low_0));
  BUFx2_ASAP7_75t_R spare_c00_buf2_0 (.A(spare_c00_low_0));
  AOI21x1_ASAP7_75t_R spare_c00_aoi21_0 (.A1(spare_c00_low_0), .A2(spare_c00_low_0), .B(spare_c00_low_0));
  OAI21x1_ASAP7_75t_R spare_c00_oai21_0 (.A1(spare_c00_high_0), .A2(spare_c00_high_0), .B(spare_c00_high_0));
  XOR2x2_ASAP7_75t_R spare_c00_xor2_0 (.A(_000001_), .B(spare_c00_low_0), .Y(_000002_));
  SDFHx1_ASAP7_75t_R spare_c00_sdfh_0 (.CLK(spare_c00_low_0), .D(spare_c00_low_0), .SE(spare_c00_low_0), .SI(spare_c00_low_0));
  TIELOx1_ASAP7_75t_L spare_c00_tielo_0 (.L(spare_c00_low_0));
  TIEHIx1_ASAP7_75t_L spare_c00_tiehi_0 (.H(spare_c00_high_0));
endmodule
