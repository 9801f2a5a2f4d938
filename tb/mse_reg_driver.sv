// ==============================================================================
// mse_reg_driver.sv: four-phase register-port driver and monitor
// ==============================================================================

`timescale 1ns/1ps

module mse_reg_driver
  import mse_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        fab_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  bit     checking = 0;
  longint reg_cycle = 0;
  longint reg_reset_edges = 1000;
  longint fab_reset_edges = 1000;
  longint fab_release_cycle = -1000;
  logic   ack_before = 0;

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

  // ----------------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------------

  always @(negedge reg_rst_n)
    reg_reset_edges = 0;

  always @(negedge fab_rst_n)
    fab_reset_edges = 0;

  always @(posedge reg_clk) begin
    reg_cycle++;
    reg_reset_edges++;
    if (!fab_rst_n)
      fab_reset_edges++;
    else if (fab_reset_edges != 1000) begin
      fab_release_cycle = reg_cycle;
      fab_reset_edges = 1000;
    end
    if (checking) begin
      if (!reg_rst_n && reg_reset_edges > 3 && reg_ack === 1'b1)
        fail("7 reg reset", "reg_ack is 1 during reg_rst_n");
      if (!fab_rst_n && fab_reset_edges > 3 && reg_ack === 1'b1 && ack_before !== 1'b1)
        fail("7 fab reset", "reg_ack rose during fab_rst_n");
      if (reg_ack === 1'b1 && ack_before !== 1'b1 && reg_req !== 1'b1 && reg_rst_n)
        fail("3.8 register port", "reg_ack rose with no request");
    end
    ack_before = reg_ack;
  end

  // ----------------------------------------------------------------------------
  // One access; ok is 0 when a reset abandoned it
  // ----------------------------------------------------------------------------

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit ok);
    int cycles;
    ok = 0;
    rdata = 0;
    @(posedge reg_clk);
    #0.1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1;
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      cycles++;
      if (!reg_rst_n) begin
        #0.1;
        reg_req = 0;
        return;
      end
      if (!fab_rst_n || reg_cycle - fab_release_cycle < 4)
        cycles = 0;
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        break;
      end
      if (cycles > 13) begin
        fail("3.8 register port", $sformatf("no reg_ack %0d reg_clk cycles after reg_req (address 0x%03h)", cycles, addr));
        #0.1;
        reg_req = 0;
        repeat (20) @(posedge reg_clk);
        return;
      end
    end
    #0.1;
    reg_req = 0;
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      cycles++;
      if (!reg_rst_n)
        return;
      if (reg_ack !== 1'b1)
        break;
      if (reg_rdata !== rdata)
        fail("3.8 register port", "reg_rdata changed while reg_ack was 1");
      if (cycles > 16) begin
        fail("3.8 register port", "reg_ack still 1 16 cycles after reg_req fell");
        return;
      end
    end
    ok = 1;
  endtask

  // ----------------------------------------------------------------------------
  // An access split at the acknowledge, so that a reset can fall in between
  // ----------------------------------------------------------------------------

  task automatic request_until_ack(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                   output logic [31:0] rdata, output bit ok);
    int cycles;
    ok = 0;
    rdata = 0;
    @(posedge reg_clk);
    #0.1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1;
    for (cycles = 1; cycles <= 13; cycles++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        ok = 1;
        return;
      end
    end
    fail("3.8 register port", $sformatf("no reg_ack 13 reg_clk cycles after reg_req (address 0x%03h)", addr));
  endtask

  // reg_req stays high for hold more edges, at each of which reg_ack must
  // still be 1, then falls, and reg_ack must follow it down.
  task automatic release_after(input int hold, input logic [31:0] rdata, input string name);
    for (int edge_count = 1; edge_count <= hold; edge_count++) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b1)
        fail("7 fab reset", $sformatf("%s: reg_ack fell on reg_clk edge %0d of %0d with reg_req still 1", name, edge_count, hold));
      else if (reg_rdata !== rdata)
        fail("3.8 register port", $sformatf("%s: reg_rdata changed while reg_ack was 1", name));
    end
    #0.1;
    reg_req = 0;
    for (int edge_count = 1; edge_count <= 16; edge_count++) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b1)
        return;
    end
    fail("3.8 register port", $sformatf("%s: reg_ack still 1 16 cycles after reg_req fell", name));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    bit ok;
    access(0, addr, 0, data, ok);
    if (!ok && reg_rst_n)
      fail("3.8 register port", $sformatf("read of 0x%03h did not complete", addr));
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    access(1, addr, data, unused, ok);
    if (!ok && reg_rst_n)
      fail("3.8 register port", $sformatf("write of 0x%03h did not complete", addr));
  endtask

endmodule
