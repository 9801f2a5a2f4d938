// ==============================================================================
// mse_regport.sv: four-phase register port on the register clock
// ==============================================================================

module mse_regport (
  input  logic        clk,
  input  logic        rst,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  output logic        csr_req,
  output logic        csr_write,
  output logic [11:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  // ============================================================================
  // Port registers
  // ============================================================================

  logic        req_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_seen;

  always_ff @(posedge clk) begin
    req_q   <= reg_req;
    write_q <= reg_write;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  mse_sync u_ack_sync (
    .clk (clk),
    .d   (csr_ack),
    .q   (ack_seen)
  );

  // ============================================================================
  // Handshake
  // ============================================================================

  // The command is copied when the request starts and held until the next
  // one, so a request abandoned by a reset never shows the core changing
  // data. A new request waits until the core has dropped its acknowledge.
  logic start;

  assign start = req_q & ~csr_req & ~reg_ack & ~ack_seen & ~rst;

  always_ff @(posedge clk) begin
    if (start) begin
      csr_write <= write_q;
      csr_addr  <= addr_q;
      csr_wdata <= wdata_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      csr_req <= 1'b0;
      reg_ack <= 1'b0;
    end else if (start) begin
      csr_req <= 1'b1;
    end else if (csr_req & ack_seen) begin
      csr_req <= 1'b0;
      reg_ack <= 1'b1;
    end else if (reg_ack & ~req_q & ~ack_seen) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      reg_rdata <= '0;
    else if (csr_req & ack_seen)
      reg_rdata <= csr_rdata;
  end

endmodule
