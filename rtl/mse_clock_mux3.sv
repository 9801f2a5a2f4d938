// ==============================================================================
// mse_clock_mux3.sv: glitch-free mux of the three link clocks
// ==============================================================================

module mse_clock_mux3 (
  input  logic clk0,
  input  logic clk1,
  input  logic clk2,
  input  logic sel1,
  input  logic sel2,
  output logic clk_out
);

  // Source 2 (scan) wins over source 1 (half rate), which wins over source 0.
  // Cells are instantiated by name for the constraints, as in mse_clock_mux2.
  logic want0_n;
  logic want1_n;
  logic want2_n;
  logic stage0;
  logic stage1;
  logic stage2;
  logic stage0_n;
  logic stage1_n;
  logic stage2_n;
  logic enable0;
  logic enable1;
  logic enable2;
  logic gated0_n;
  logic gated1_n;
  logic gated2_n;

  // enable requests
  assign want0_n = sel2 | sel1 | enable1 | enable2;
  assign want1_n = sel2 | ~sel1 | enable0 | enable2;
  assign want2_n = ~sel2 | enable0 | enable1;

  // source 0 enable, falling edge
  DFFLQNx1_ASAP7_75t_R u_en0_s1 (
    .CLK (clk0),
    .D   (want0_n),
    .QN  (stage0)
  );

  assign stage0_n = ~stage0;

  DFFLQNx1_ASAP7_75t_R u_en0_s2 (
    .CLK (clk0),
    .D   (stage0_n),
    .QN  (enable0)
  );

  // source 1 enable, falling edge
  DFFLQNx1_ASAP7_75t_R u_en1_s1 (
    .CLK (clk1),
    .D   (want1_n),
    .QN  (stage1)
  );

  assign stage1_n = ~stage1;

  DFFLQNx1_ASAP7_75t_R u_en1_s2 (
    .CLK (clk1),
    .D   (stage1_n),
    .QN  (enable1)
  );

  // source 2 enable, falling edge
  DFFLQNx1_ASAP7_75t_R u_en2_s1 (
    .CLK (clk2),
    .D   (want2_n),
    .QN  (stage2)
  );

  assign stage2_n = ~stage2;

  DFFLQNx1_ASAP7_75t_R u_en2_s2 (
    .CLK (clk2),
    .D   (stage2_n),
    .QN  (enable2)
  );

  // gating and merge
  // NAND gates into a NAND3 give the same OR of the gated sources. An OR3
  // output fell about 35 ps later than it rose at the slow corner, which cut
  // the low phase of lclk at full rate to 464 ps; this pair keeps both edges
  // within 2 ps of each other.
  NAND2x2_ASAP7_75t_R u_gate0 (
    .A (clk0),
    .B (enable0),
    .Y (gated0_n)
  );

  NAND2x2_ASAP7_75t_R u_gate1 (
    .A (clk1),
    .B (enable1),
    .Y (gated1_n)
  );

  NAND2x2_ASAP7_75t_R u_gate2 (
    .A (clk2),
    .B (enable2),
    .Y (gated2_n)
  );

  NAND3x2_ASAP7_75t_L u_out (
    .A (gated0_n),
    .B (gated1_n),
    .C (gated2_n),
    .Y (clk_out)
  );

endmodule
