// ==============================================================================
// scan_shift_tb.sv: pattern shift through every scan chain of a netlist
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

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

  // The functional clocks keep running, so the muxes can leave them.
  always #0.5555 fab_clk = ~fab_clk;
  always #0.5    lnk_clk_f = ~lnk_clk_f;
  always #1.0    lnk_clk_h = ~lnk_clk_h;
  always #5      reg_clk = ~reg_clk;
  always #5      scan_clk = ~scan_clk;

  // chain lengths and polarity from the stitching report
  int          length [CHAINS];
  bit          inverts [CHAINS];
  int          margin;
  int          shifts;
  bit          pattern [CHAINS][$];
  logic [31:0] lfsr [CHAINS];
  int          checked [CHAINS];
  int          misses [CHAINS];
  int          total_misses;
  int          index;
  logic        expected;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverts%0d=%%d", chain), inverts[chain]))
        $fatal(1, "SCAN FAIL: no +length%0d or +inverts%0d", chain, chain);
      lfsr[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
    end
    if (!$value$plusargs("margin=%d", margin))
      margin = 64;

    // Every flip-flop sees both values: two chain lengths and a margin.
    shifts = 0;
    foreach (length[chain])
      if (2 * length[chain] + margin > shifts)
        shifts = 2 * length[chain] + margin;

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
    fab_rst_n        = 1'b0;
    lnk_rst_n        = 1'b0;
    reg_rst_n        = 1'b0;
    scan_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;

    // muxes settle on the functional clocks, then move to scan_clk
    repeat (4) @(negedge scan_clk);
    scan_mode = 1'b1;
    repeat (8) @(negedge scan_clk);

    // shift: a bit goes in before each rising edge, and the bit that went
    // in length - 1 edges earlier is out after it
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      pattern[chain].push_back(lfsr[chain][0]);
      scan_in[chain] = lfsr[chain][0];
    end
    for (int edge_count = 0; edge_count < shifts; edge_count++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = edge_count - length[chain] + 1;
        if (index >= 0) begin
          expected = pattern[chain][index] ^ inverts[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            misses[chain]++;
            if (misses[chain] <= 3)
              $display("scan_out[%0d] after edge %0d: %b, expected %b", chain, edge_count, scan_out[chain], expected);
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
    end

    total_misses = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %s, %0d bits checked, %0d wrong", chain, length[chain],
               inverts[chain] ? "inverting" : "not inverting", checked[chain], misses[chain]);
      total_misses += misses[chain];
    end
    if (total_misses != 0) begin
      $display("SCAN FAIL: %0d wrong bits on scan_out after %0d shifts", total_misses, shifts);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains, %0d shifts, every bit as expected", CHAINS, shifts);
    $finish;
  end

endmodule
