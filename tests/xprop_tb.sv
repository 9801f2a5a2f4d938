// ==============================================================================
// xprop_tb.sv: four-state check of control outputs after reset
// ==============================================================================

`timescale 1ns/1ps

module xprop_tb;

  logic         fab_clk = 1'b0;
  logic         lnk_clk_f = 1'b0;
  logic         lnk_clk_h = 1'b0;
  logic         reg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         fab_rst_n;
  logic         lnk_rst_n;
  logic         reg_rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [95:0]  req_data;
  logic         prb_valid;
  logic [15:0]  prb_txn_id;
  logic         prb_hit;
  logic         rel_valid;
  logic [15:0]  rel_txn_id;
  logic         rel_issued;
  logic         lnk_flit_valid;
  logic [127:0] lnk_flit;
  logic         lnk_credit_valid;
  logic [1:0]   lnk_credit_count;
  logic         lnk_hdr_valid;
  logic [63:0]  lnk_hdr;
  logic         lnk_rate_half;
  logic         lnk_retrain;
  logic         lnk_rate_ack;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  mse dut (.*);

  // clocks at the specified periods
  always #0.5555 fab_clk = ~fab_clk;
  always #0.5    lnk_clk_f = ~lnk_clk_f;
  always @(posedge lnk_clk_f) lnk_clk_h <= ~lnk_clk_h;
  always #5      reg_clk = ~reg_clk;
  always #5      scan_clk = ~scan_clk;

  // control outputs that must be known after reset
  logic [5:0] control;

  assign control = {req_ready, rel_valid, lnk_flit_valid, lnk_rate_ack, reg_ack, |scan_out};

  int unknown_cycles;
  bit skip_reset;

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    req_valid        = 1'b0;
    req_data         = '0;
    prb_valid        = 1'b0;
    prb_txn_id       = '0;
    prb_hit          = 1'b0;
    lnk_credit_valid = 1'b0;
    lnk_credit_count = '0;
    lnk_hdr_valid    = 1'b0;
    lnk_hdr          = '0;
    lnk_rate_half    = 1'b0;
    lnk_retrain      = 1'b0;
    reg_req          = 1'b0;
    reg_write        = 1'b0;
    reg_addr         = '0;
    reg_wdata        = '0;
    scan_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;

    // all resets together at power-up, for the longest minimum length
    fab_rst_n = skip_reset ? 1'b1 : 1'b0;
    lnk_rst_n = skip_reset ? 1'b1 : 1'b0;
    reg_rst_n = skip_reset ? 1'b1 : 1'b0;
    #100;
    fab_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // reset copies, the link hold and the register port settle
    #200;
    unknown_cycles = 0;
    repeat (400) begin
      @(posedge fab_clk);
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 4)
          $display("unknown control output at time %0t: %b", $time, control);
      end
    end

    if (unknown_cycles != 0) begin
      $display("XPROP FAIL: control outputs unknown in %0d of 400 cycles", unknown_cycles);
      $fatal(1);
    end
    $display("XPROP PASS: req_ready rel_valid lnk_flit_valid lnk_rate_ack reg_ack scan_out known for 400 cycles");
    $finish;
  end

endmodule
