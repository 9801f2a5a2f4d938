// ==============================================================================
// mse_front.sv: request input registers and index hash
// ==============================================================================

module mse_front (
  input  logic        clk,
  input  logic        rst,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [95:0] req_data,
  input  logic        ready_next,
  input  logic        sweep_busy,
  output logic        s0_valid,
  output logic [45:0] s0_line,
  output logic [15:0] s0_txn,
  output logic [33:0] s0_attr,
  output logic [7:0]  s0_set,
  output logic        ev_accepted
);

  // ============================================================================
  // Port registers
  // ============================================================================

  logic        valid_q;
  logic [95:0] data_q;
  logic        ready_seen_q;

  always_ff @(posedge clk) begin
    valid_q <= req_valid;
    data_q  <= req_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready    <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      req_ready    <= ready_next & ~sweep_busy;
      ready_seen_q <= req_ready;
    end
  end

  assign s0_valid    = valid_q & ready_seen_q;
  assign s0_line     = data_q[45:0];
  assign s0_txn      = data_q[61:46];
  assign s0_attr     = data_q[95:62];
  assign ev_accepted = s0_valid;

  // ============================================================================
  // Set hash
  // ============================================================================

  // Region r = line[45:6] reduced modulo x^8 + x^3 + 1. Folding from the top
  // with x^i = x^(i-5) + x^(i-8) leaves the remainder in bits [7:0].
  logic [39:0] fold [8:40];

  always_comb begin
    fold[40] = s0_line[45:6];
    for (int i = 39; i >= 8; i--) begin
      fold[i]        = fold[i + 1];
      fold[i][i - 5] = fold[i + 1][i - 5] ^ fold[i + 1][i];
      fold[i][i - 8] = fold[i + 1][i - 8] ^ fold[i + 1][i];
    end
  end

  assign s0_set = fold[8][7:0];

endmodule
