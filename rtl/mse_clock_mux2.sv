// ==============================================================================
// mse_clock_mux2.sv: glitch-free mux of two clocks
// ==============================================================================

module mse_clock_mux2 (
  input  logic clk0,
  input  logic clk1,
  input  logic sel1,
  output logic clk_out
);

  // Cells are instantiated by name: sign-off constraints set case analysis on
  // the QN pins of u_en<K>_s2, and the tree starts at u_out.
  logic want0_n;
  logic want1_n;
  logic stage0;
  logic stage1;
  logic stage0_n;
  logic stage1_n;
  logic enable0;
  logic enable1;
  logic gated0;
  logic gated1;

  // enable requests
  assign want0_n = sel1 | enable1;
  assign want1_n = ~sel1 | enable0;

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

  // gating and merge
  AND2x2_ASAP7_75t_R u_gate0 (
    .A (clk0),
    .B (enable0),
    .Y (gated0)
  );

  AND2x2_ASAP7_75t_R u_gate1 (
    .A (clk1),
    .B (enable1),
    .Y (gated1)
  );

  OR2x2_ASAP7_75t_R u_out (
    .A (gated0),
    .B (gated1),
    .Y (clk_out)
  );

endmodule
