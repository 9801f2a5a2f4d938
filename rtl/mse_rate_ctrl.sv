// ==============================================================================
// mse_rate_ctrl.sv: link rate select and switch sequence
// ==============================================================================

module mse_rate_ctrl (
  input  logic clk,
  input  logic link_rst,
  input  logic lnk_rate_half,
  input  logic lnk_retrain,
  input  logic link_stopped,
  output logic rate_half_sel,
  output logic rate_applied,
  output logic link_hold
);

  // 20 core cycles cover two falling edges of the old and of the new source
  // at half rate, so the mux has settled when the hold ends.
  localparam logic [4:0] SETTLE_CYCLES = 5'd20;

  logic       rate_seen;
  logic       retrain_seen;
  logic       stopped_seen;
  logic [4:0] settle_q;

  mse_sync u_rate_sync (
    .clk (clk),
    .d   (lnk_rate_half),
    .q   (rate_seen)
  );

  mse_sync u_retrain_sync (
    .clk (clk),
    .d   (lnk_retrain),
    .q   (retrain_seen)
  );

  mse_sync u_stopped_sync (
    .clk (clk),
    .d   (link_stopped),
    .q   (stopped_seen)
  );

  // switch sequence
  // Only a switch made during a link reset holds the link side, because a
  // retrain already keeps it stopped, and its credits must survive the switch.
  always_ff @(posedge clk) begin
    if (link_rst) begin
      rate_half_sel <= rate_seen;
      rate_applied  <= rate_seen;
      settle_q      <= SETTLE_CYCLES;
      link_hold     <= 1'b1;
    end else if (settle_q != 5'd0) begin
      settle_q <= settle_q - 5'd1;
      if (settle_q == 5'd1) begin
        link_hold    <= 1'b0;
        rate_applied <= rate_half_sel;
      end
    end else if (rate_seen != rate_half_sel && retrain_seen && stopped_seen) begin
      rate_half_sel <= rate_seen;
      settle_q      <= SETTLE_CYCLES;
    end
  end

endmodule
