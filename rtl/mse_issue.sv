// ==============================================================================
// mse_issue.sv: flit writes to both FIFOs and their retirement
// ==============================================================================

module mse_issue #(
  parameter int ENTRY_BITS = 7
) (
  input  logic                  clk,
  input  logic                  rst,

  // decision at edge 5
  input  logic                  d5_valid,
  input  logic                  d5_spec,
  input  logic [ENTRY_BITS-1:0] d5_entry,
  input  logic [45:0]           d5_line,
  input  logic [15:0]           d5_txn,
  input  logic [33:0]           d5_attr,
  input  logic                  d5_cancel,
  output logic                  spec_write,
  output logic [ENTRY_BITS-1:0] spec_write_entry,

  // demand flits
  input  logic                  dem_valid,
  input  logic [ENTRY_BITS-1:0] dem_entry,
  input  logic [127:0]          dem_flit,
  output logic                  dem_take,

  // speculative FIFO
  output logic                  sfifo_wr_en,
  output logic [95:0]           sfifo_wr_data,
  input  logic                  sfifo_wr_full,
  input  logic [3:0]            sfifo_commit_ptr,

  // demand FIFO
  output logic                  ofifo_wr_en,
  output logic [127:0]          ofifo_wr_data,
  input  logic                  ofifo_wr_full,
  input  logic [6:0]            ofifo_commit_ptr,

  // flits that have left
  output logic                  retire_spec_valid,
  output logic [ENTRY_BITS-1:0] retire_spec_entry,
  output logic                  retire_dem_valid,
  output logic [ENTRY_BITS-1:0] retire_dem_entry,

  // status
  output logic                  ev_spec_flit,
  output logic                  ev_demand_flit
);

  // ============================================================================
  // Flit writes
  // ============================================================================

  assign sfifo_wr_en      = d5_valid & d5_spec & ~d5_cancel & ~sfifo_wr_full;
  assign sfifo_wr_data    = {d5_attr, d5_txn, d5_line};
  assign spec_write       = sfifo_wr_en;
  assign spec_write_entry = d5_entry;

  assign ofifo_wr_en   = dem_valid & ~ofifo_wr_full;
  assign ofifo_wr_data = dem_flit;
  assign dem_take      = ofifo_wr_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_spec_flit   <= 1'b0;
      ev_demand_flit <= 1'b0;
    end else begin
      ev_spec_flit   <= sfifo_wr_en;
      ev_demand_flit <= ofifo_wr_en;
    end
  end

  // ============================================================================
  // Row to entry tables
  // ============================================================================

  // The write pointers step with the FIFOs' own, which start at 0 after rst.
  logic [3:0]            spec_write_ptr_q;
  logic [6:0]            dem_write_ptr_q;
  logic [ENTRY_BITS-1:0] spec_row_entry_q [8];
  logic [ENTRY_BITS-1:0] dem_row_entry_q  [64];

  always_ff @(posedge clk) begin
    if (rst) begin
      spec_write_ptr_q <= '0;
      dem_write_ptr_q  <= '0;
    end else begin
      if (sfifo_wr_en) begin
        spec_write_ptr_q <= spec_write_ptr_q + 4'd1;
      end
      if (ofifo_wr_en) begin
        dem_write_ptr_q <= dem_write_ptr_q + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sfifo_wr_en) begin
      spec_row_entry_q[spec_write_ptr_q[2:0]] <= d5_entry;
    end
    if (ofifo_wr_en) begin
      dem_row_entry_q[dem_write_ptr_q[5:0]] <= dem_entry;
    end
  end

  // ============================================================================
  // Retirement
  // ============================================================================

  // One row per FIFO and cycle, toward the synchronized commit pointer.
  logic [3:0] spec_retire_ptr_q;
  logic [6:0] dem_retire_ptr_q;
  logic       spec_behind;
  logic       dem_behind;

  assign spec_behind = spec_retire_ptr_q != sfifo_commit_ptr;
  assign dem_behind  = dem_retire_ptr_q != ofifo_commit_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      spec_retire_ptr_q <= '0;
      dem_retire_ptr_q  <= '0;
      retire_spec_valid <= 1'b0;
      retire_dem_valid  <= 1'b0;
    end else begin
      retire_spec_valid <= spec_behind;
      retire_dem_valid  <= dem_behind;
      if (spec_behind) begin
        spec_retire_ptr_q <= spec_retire_ptr_q + 4'd1;
      end
      if (dem_behind) begin
        dem_retire_ptr_q <= dem_retire_ptr_q + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    retire_spec_entry <= spec_row_entry_q[spec_retire_ptr_q[2:0]];
    retire_dem_entry  <= dem_row_entry_q[dem_retire_ptr_q[5:0]];
  end

endmodule
