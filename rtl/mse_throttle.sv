// ==============================================================================
// mse_throttle.sv: returned bytes per window and credit reserve
// ==============================================================================

module mse_throttle (
  input  logic        clk,
  input  logic        rst,

  // back FIFO
  input  logic        bfifo_empty,
  output logic        bfifo_fetch,
  input  logic [63:0] bfifo_data,

  // configuration
  input  logic [15:0] cfg_window,
  input  logic [7:0]  cfg_reserve_min,
  input  logic [7:0]  cfg_reserve_max,
  input  logic [3:0]  cfg_reserve_shift,

  // reserve to the link side
  output logic [7:0]  thr_reserve,
  output logic        thr_req,
  input  logic        thr_ack,
  output logic [7:0]  reserve_now
);

  // ============================================================================
  // Header bytes
  // ============================================================================

  logic        fetch_q;
  logic        bytes_valid_q;
  logic [15:0] bytes_q;

  assign bfifo_fetch = ~bfifo_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_q       <= 1'b0;
      bytes_valid_q <= 1'b0;
    end else begin
      fetch_q       <= bfifo_fetch;
      bytes_valid_q <= fetch_q;
    end
  end

  // register the macro output before the adder
  always_ff @(posedge clk) begin
    bytes_q <= bfifo_data[15:0];
  end

  // ============================================================================
  // Window sum
  // ============================================================================

  // The sum saturates at 24 bits, which still gives 255 after the largest
  // shift of 15.
  logic [15:0] window_count_q;
  logic [15:0] window_last;
  logic        window_end;
  logic [23:0] sum_q;
  logic [24:0] sum_add;
  logic [23:0] sum_next;
  logic [23:0] total_q;
  logic        total_valid_q;

  assign window_last = (cfg_window < 16'd16) ? 16'd15 : cfg_window - 16'd1;
  assign window_end  = window_count_q >= window_last;
  assign sum_add     = {1'b0, sum_q} + {9'd0, bytes_valid_q ? bytes_q : 16'd0};
  assign sum_next    = sum_add[24] ? 24'hFFFFFF : sum_add[23:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      window_count_q <= '0;
      sum_q          <= '0;
      total_valid_q  <= 1'b0;
    end else begin
      total_valid_q <= window_end;
      if (window_end) begin
        window_count_q <= '0;
        sum_q          <= '0;
      end else begin
        window_count_q <= window_count_q + 16'd1;
        sum_q          <= sum_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_end) begin
      total_q <= sum_next;
    end
  end

  // ============================================================================
  // Reserve
  // ============================================================================

  // min is applied first, so max wins when min > max
  logic [23:0] shifted;
  logic [7:0]  limited;
  logic [7:0]  floored;
  logic [7:0]  reserve;

  assign shifted = total_q >> cfg_reserve_shift;
  assign limited = (|shifted[23:8]) ? 8'hFF : shifted[7:0];
  assign floored = (limited < cfg_reserve_min) ? cfg_reserve_min : limited;
  assign reserve = (floored > cfg_reserve_max) ? cfg_reserve_max : floored;

  // ============================================================================
  // Toggle handshake to lclk
  // ============================================================================

  logic       start_q;
  logic       pending_valid_q;
  logic [7:0] pending_q;
  logic       ack_sync;
  logic       publish;

  mse_sync u_thr_ack_sync (
    .clk (clk),
    .d   (thr_ack),
    .q   (ack_sync)
  );

  assign publish = pending_valid_q & (ack_sync == thr_req);

  // After rst the minimum is published once, before the first window ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q         <= 1'b1;
      pending_valid_q <= 1'b0;
    end else begin
      start_q <= 1'b0;
      if (start_q | total_valid_q) begin
        pending_valid_q <= 1'b1;
      end else if (publish) begin
        pending_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      pending_q <= cfg_reserve_min;
    end else if (total_valid_q) begin
      pending_q <= reserve;
    end
  end

  // thr_reserve stays stable from the toggle until the acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      thr_req     <= 1'b0;
      thr_reserve <= '0;
    end else if (publish) begin
      thr_req     <= ~thr_req;
      thr_reserve <= pending_q;
    end
  end

  assign reserve_now = thr_reserve;

endmodule
