// ==============================================================================
// mse_async_fifo.sv: two-clock FIFO of 64 rows on register files
// ==============================================================================

module mse_async_fifo #(
  parameter int WORDS = 2
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WORDS*64-1:0]   wr_data,
  output logic                  wr_full,
  output logic [6:0]            wr_commit_ptr,
  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_empty,
  input  logic                  rd_fetch,
  output logic [WORDS*64-1:0]   rd_data,
  input  logic                  rd_commit,
  input  logic                  rd_rewind
);

  // ============================================================================
  // Write side
  // ============================================================================

  logic [6:0] write_ptr_q;
  logic [6:0] write_gray_q;
  logic [6:0] write_ptr_next;
  logic [6:0] commit_gray_wr;
  logic [6:0] commit_gray_q;

  assign write_ptr_next = write_ptr_q + 7'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_ptr_q  <= '0;
      write_gray_q <= '0;
    end else if (wr_en) begin
      write_ptr_q  <= write_ptr_next;
      write_gray_q <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // commit pointer into the write clock
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : gen_commit_sync
    mse_sync u_commit_sync (
      .clk (wr_clk),
      .d   (commit_gray_q[bit_index]),
      .q   (commit_gray_wr[bit_index])
    );
  end

  // full when the pointers differ in the wrap bit only
  assign wr_full = (write_gray_q == {~commit_gray_wr[6:5], commit_gray_wr[4:0]});

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : gen_commit_binary
    assign wr_commit_ptr[bit_index] = ^commit_gray_wr[6:bit_index];
  end

  // ============================================================================
  // Read side
  // ============================================================================

  logic [6:0] fetch_ptr_q;
  logic [6:0] commit_ptr_q;
  logic [6:0] commit_ptr_next;
  logic [6:0] fetch_gray;
  logic [6:0] write_gray_rd;

  assign commit_ptr_next = commit_ptr_q + {6'd0, rd_commit};

  // A rewind returns to the commit pointer after this cycle's commit, so a
  // flit driven in the rewind cycle is not fetched again.
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      fetch_ptr_q   <= '0;
      commit_ptr_q  <= '0;
      commit_gray_q <= '0;
    end else begin
      if (rd_rewind)
        fetch_ptr_q <= commit_ptr_next;
      else if (rd_fetch)
        fetch_ptr_q <= fetch_ptr_q + 7'd1;
      commit_ptr_q  <= commit_ptr_next;
      commit_gray_q <= commit_ptr_next ^ (commit_ptr_next >> 1);
    end
  end

  // write pointer into the read clock
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : gen_write_sync
    mse_sync u_write_sync (
      .clk (rd_clk),
      .d   (write_gray_q[bit_index]),
      .q   (write_gray_rd[bit_index])
    );
  end

  assign fetch_gray = fetch_ptr_q ^ (fetch_ptr_q >> 1);
  assign rd_empty   = (fetch_gray == write_gray_rd);

  // ============================================================================
  // Row storage
  // ============================================================================

  mse_regfile_64x64 u_word_rf_0 (
    .wclk   (wr_clk),
    .wen    (wr_en),
    .waddr  (write_ptr_q[5:0]),
    .wdata  (wr_data[63:0]),
    .rclk   (rd_clk),
    .ren    (rd_fetch),
    .raddr  (fetch_ptr_q[5:0]),
    .rdata  (rd_data[63:0])
  );

  if (WORDS == 2) begin : gen_high
    mse_regfile_64x64 u_word_rf_1 (
      .wclk   (wr_clk),
      .wen    (wr_en),
      .waddr  (write_ptr_q[5:0]),
      .wdata  (wr_data[127:64]),
      .rclk   (rd_clk),
      .ren    (rd_fetch),
      .raddr  (fetch_ptr_q[5:0]),
      .rdata  (rd_data[127:64])
    );
  end

endmodule
