// ==============================================================================
// mse_spec_fifo.sv: two-clock FIFO of eight speculative flits
// ==============================================================================

module mse_spec_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_en,
  input  logic [95:0] wr_data,
  output logic        wr_full,
  output logic [3:0]  wr_commit_ptr,
  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_empty,
  input  logic        rd_fetch,
  output logic [95:0] rd_data,
  input  logic        rd_commit,
  input  logic        rd_rewind
);

  logic [95:0] rows_q [8];
  logic [3:0]  write_ptr_q;
  logic [3:0]  write_gray_q;
  logic [3:0]  write_ptr_next;
  logic [3:0]  commit_gray_wr;
  logic [3:0]  commit_gray_q;

  // ============================================================================
  // Write side
  // ============================================================================

  assign write_ptr_next = write_ptr_q + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_ptr_q  <= '0;
      write_gray_q <= '0;
    end else if (wr_en) begin
      write_ptr_q  <= write_ptr_next;
      write_gray_q <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en)
      rows_q[write_ptr_q[2:0]] <= wr_data;
  end

  // commit pointer into the write clock
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_commit_sync
    mse_sync u_commit_sync (
      .clk (wr_clk),
      .d   (commit_gray_q[bit_index]),
      .q   (commit_gray_wr[bit_index])
    );
  end

  assign wr_full = (write_gray_q == {~commit_gray_wr[3:2], commit_gray_wr[1:0]});

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_commit_binary
    assign wr_commit_ptr[bit_index] = ^commit_gray_wr[3:bit_index];
  end

  // ============================================================================
  // Read side
  // ============================================================================

  logic [3:0] fetch_ptr_q;
  logic [3:0] commit_ptr_q;
  logic [3:0] commit_ptr_next;
  logic [3:0] fetch_gray;
  logic [3:0] write_gray_rd;

  assign commit_ptr_next = commit_ptr_q + {3'd0, rd_commit};

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      fetch_ptr_q   <= '0;
      commit_ptr_q  <= '0;
      commit_gray_q <= '0;
    end else begin
      if (rd_rewind)
        fetch_ptr_q <= commit_ptr_next;
      else if (rd_fetch)
        fetch_ptr_q <= fetch_ptr_q + 4'd1;
      commit_ptr_q  <= commit_ptr_next;
      commit_gray_q <= commit_ptr_next ^ (commit_ptr_next >> 1);
    end
  end

  // write pointer into the read clock
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_write_sync
    mse_sync u_write_sync (
      .clk (rd_clk),
      .d   (write_gray_q[bit_index]),
      .q   (write_gray_rd[bit_index])
    );
  end

  assign fetch_gray = fetch_ptr_q ^ (fetch_ptr_q >> 1);
  assign rd_empty   = (fetch_gray == write_gray_rd);

  // A row is read only once the synchronized write pointer has passed it, so
  // it has been stable for at least two read clock cycles.
  always_ff @(posedge rd_clk) begin
    if (rd_fetch)
      rd_data <= rows_q[fetch_ptr_q[2:0]];
  end

endmodule
