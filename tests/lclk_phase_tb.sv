// ==============================================================================
// lclk_phase_tb.sv: lclk phase widths through ten rate switches
// ==============================================================================

`timescale 1ns/1ps

module lclk_phase_tb;

  // the rate-switch run of the top-level testbench drives the traffic
  mse_tb bench ();

  // A netlist has no net of that name, so the run names the mux output pin.
`ifdef LINK_CLK_PIN
  `define LINK_CLK bench.dut.`LINK_CLK_PIN
`else
  `define LINK_CLK bench.dut.link_clk
`endif

  wire link_clk = `LINK_CLK;

  // Bad input for the check itself: +short_phase_at_ns=T forces a 0.2 ns
  // phase onto the clock T ns after the check starts, which it must report.
  real  short_phase_at;
  logic level_before;

  initial begin
    if ($value$plusargs("short_phase_at_ns=%f", short_phase_at)) begin
      wait (bench.link.checking);
      #(short_phase_at);
      level_before = `LINK_CLK;
      force `LINK_CLK = ~level_before;
      #0.2;
      release `LINK_CLK;
    end
  end

  realtime last_edge = -1.0;
  realtime min_high = 1.0e9;
  realtime min_low = 1.0e9;
  int      phases = 0;
  int      short_phases = 0;
  int      switches = 0;

  // ----------------------------------------------------------------------------
  // Phase widths
  // ----------------------------------------------------------------------------

  always @(link_clk) begin
    realtime width;
    if (bench.link.checking && last_edge >= 0 && !$isunknown(link_clk)) begin
      width = $realtime - last_edge;
      phases++;
      if (link_clk == 1'b0 && width < min_high)
        min_high = width;
      if (link_clk == 1'b1 && width < min_low)
        min_low = width;
      if (width < 0.4995) begin
        short_phases++;
        if (short_phases <= 10)
          $display("LCLK PHASE ERROR %s phase of %0.3f ns ending at %0.3f ns", link_clk ? "low" : "high", width, $realtime);
      end
    end
    last_edge = $realtime;
  end

  always @(bench.lnk_rate_ack)
    if (bench.link.checking && bench.link.switching)
      switches++;

  // ----------------------------------------------------------------------------
  // Verdict, when the bench ends the run
  // ----------------------------------------------------------------------------

  final begin
    $display("lclk phases %0d, shortest high %0.3f ns, shortest low %0.3f ns, rate switches %0d",
             phases, min_high, min_low, switches);
    if (short_phases == 0 && switches >= 10 && phases > 1000)
      $display("LCLK PHASE PASS");
    else
      $display("LCLK PHASE FAIL (%0d phases under 500 ps, %0d switches, %0d phases)", short_phases, switches, phases);
  end

endmodule
