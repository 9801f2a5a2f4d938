// ==============================================================================
// mse.sv: Bawku-MSE memory speculation engine, top level
// ==============================================================================

module mse #(
  parameter int PENDING_ENTRIES = 72
) (
  // clocks and resets
  input  logic         fab_clk,
  input  logic         lnk_clk_f,
  input  logic         lnk_clk_h,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         fab_rst_n,
  input  logic         lnk_rst_n,
  input  logic         reg_rst_n,

  // request (west)
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [95:0]  req_data,

  // probe result and release (west)
  input  logic         prb_valid,
  input  logic [15:0]  prb_txn_id,
  input  logic         prb_hit,
  output logic         rel_valid,
  output logic [15:0]  rel_txn_id,
  output logic         rel_issued,

  // link (east)
  output logic         lnk_flit_valid,
  output logic [127:0] lnk_flit,
  input  logic         lnk_credit_valid,
  input  logic [1:0]   lnk_credit_count,
  input  logic         lnk_hdr_valid,
  input  logic [63:0]  lnk_hdr,
  input  logic         lnk_rate_half,
  input  logic         lnk_retrain,
  output logic         lnk_rate_ack,

  // register port (south)
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan (south)
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int ENTRY_BITS = $clog2(PENDING_ENTRIES);

  // ============================================================================
  // Clock muxes
  // ============================================================================

  logic core_clk;
  logic link_clk;
  logic regs_clk;
  logic rate_half_sel;

  mse_clock_mux2 u_core_clk_mux (
    .clk0      (fab_clk),
    .clk1      (scan_clk),
    .sel1      (scan_mode),
    .clk_out   (core_clk)
  );

  mse_clock_mux3 u_link_clk_mux (
    .clk0      (lnk_clk_f),
    .clk1      (lnk_clk_h),
    .clk2      (scan_clk),
    .sel1      (rate_half_sel),
    .sel2      (scan_mode),
    .clk_out   (link_clk)
  );

  mse_clock_mux2 u_reg_clk_mux (
    .clk0      (reg_clk),
    .clk1      (scan_clk),
    .sel1      (scan_mode),
    .clk_out   (regs_clk)
  );

  // ============================================================================
  // Reset synchronizers
  // ============================================================================

  // Assertion and release are both synchronized, because the domains keep
  // running through another domain's reset.
  logic core_rst;
  logic core_link_rst;
  logic link_fab_rst;
  logic link_lnk_rst;
  logic link_hold_rst;
  logic link_rst;
  logic regs_rst;
  logic link_hold;

  mse_sync u_core_rst_sync (
    .clk (core_clk),
    .d   (~fab_rst_n),
    .q   (core_rst)
  );

  mse_sync u_core_link_rst_sync (
    .clk (core_clk),
    .d   (~lnk_rst_n),
    .q   (core_link_rst)
  );

  mse_sync u_link_fab_rst_sync (
    .clk (link_clk),
    .d   (~fab_rst_n),
    .q   (link_fab_rst)
  );

  mse_sync u_link_lnk_rst_sync (
    .clk (link_clk),
    .d   (~lnk_rst_n),
    .q   (link_lnk_rst)
  );

  mse_sync u_link_hold_sync (
    .clk (link_clk),
    .d   (link_hold),
    .q   (link_hold_rst)
  );

  assign link_rst = link_lnk_rst | link_hold_rst;

  mse_sync u_regs_rst_sync (
    .clk (regs_clk),
    .d   (~reg_rst_n),
    .q   (regs_rst)
  );

  // ============================================================================
  // Core: front end, tracker, pending table, issue, throttle
  // ============================================================================

  // request at edge 0
  logic                  s0_valid;
  logic [45:0]           s0_line;
  logic [15:0]           s0_txn;
  logic [33:0]           s0_attr;
  logic [7:0]            s0_set;
  logic                  ready_next;
  logic                  sweep_busy;

  // allocation at edge 1
  logic [ENTRY_BITS-1:0] p1_entry;
  logic                  p1_nospec;

  // decision at edge 5
  logic                  d5_valid;
  logic                  d5_spec;
  logic [ENTRY_BITS-1:0] d5_entry;
  logic [45:0]           d5_line;
  logic [15:0]           d5_txn;
  logic [33:0]           d5_attr;
  logic                  d5_tracked;
  logic [7:0]            d5_set;
  logic [1:0]            d5_way;
  logic [5:0]            d5_ptag;
  logic                  d5_cancel;

  // speculative write at edge 6
  logic                  spec_write;
  logic [ENTRY_BITS-1:0] spec_write_entry;

  // demand flits
  logic                  dem_valid;
  logic [ENTRY_BITS-1:0] dem_entry;
  logic [127:0]          dem_flit;
  logic                  dem_take;

  // flits that have left the link side
  logic                  retire_spec_valid;
  logic [ENTRY_BITS-1:0] retire_spec_entry;
  logic                  retire_dem_valid;
  logic [ENTRY_BITS-1:0] retire_dem_entry;

  // outcomes at release
  logic                  oc_valid;
  logic [7:0]            oc_set;
  logic [1:0]            oc_way;
  logic [5:0]            oc_ptag;
  logic                  oc_hit;

  // configuration
  logic                  cfg_spec_enable;
  logic [2:0]            cfg_threshold;
  logic [15:0]           cfg_window;
  logic [7:0]            cfg_reserve_min;
  logic [7:0]            cfg_reserve_max;
  logic [3:0]            cfg_reserve_shift;

  // status events
  logic                  ev_accepted;
  logic                  ev_unmatched;
  logic                  ev_update_drop;
  logic                  ev_outcome_drop;
  logic                  ev_held;
  logic                  ev_spec_flit;
  logic                  ev_demand_flit;
  logic [7:0]            live_entries;
  logic [7:0]            reserve_now;
  logic                  rate_applied;

  mse_front u_front (
    .clk          (core_clk),
    .rst          (core_rst),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .ready_next   (ready_next),
    .sweep_busy   (sweep_busy),
    .s0_valid     (s0_valid),
    .s0_line      (s0_line),
    .s0_txn       (s0_txn),
    .s0_attr      (s0_attr),
    .s0_set       (s0_set),
    .ev_accepted  (ev_accepted)
  );

  mse_tracker #(
    .ENTRY_BITS   (ENTRY_BITS)
  ) u_tracker (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .s0_valid         (s0_valid),
    .s0_line          (s0_line),
    .s0_txn           (s0_txn),
    .s0_attr          (s0_attr),
    .s0_set           (s0_set),
    .p1_entry         (p1_entry),
    .p1_nospec        (p1_nospec),
    .cfg_spec_enable  (cfg_spec_enable),
    .cfg_threshold    (cfg_threshold),
    .oc_valid         (oc_valid),
    .oc_set           (oc_set),
    .oc_way           (oc_way),
    .oc_ptag          (oc_ptag),
    .oc_hit           (oc_hit),
    .d5_valid         (d5_valid),
    .d5_spec          (d5_spec),
    .d5_entry         (d5_entry),
    .d5_line          (d5_line),
    .d5_txn           (d5_txn),
    .d5_attr          (d5_attr),
    .d5_tracked       (d5_tracked),
    .d5_set           (d5_set),
    .d5_way           (d5_way),
    .d5_ptag          (d5_ptag),
    .sweep_busy       (sweep_busy),
    .ev_update_drop   (ev_update_drop),
    .ev_outcome_drop  (ev_outcome_drop),
    .ev_held          (ev_held)
  );

  mse_pending #(
    .ENTRIES      (PENDING_ENTRIES),
    .ENTRY_BITS   (ENTRY_BITS)
  ) u_pending (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .s0_valid           (s0_valid),
    .s0_line            (s0_line),
    .s0_txn             (s0_txn),
    .s0_attr            (s0_attr),
    .ready_next         (ready_next),
    .p1_entry           (p1_entry),
    .p1_nospec          (p1_nospec),
    .prb_valid          (prb_valid),
    .prb_txn_id         (prb_txn_id),
    .prb_hit            (prb_hit),
    .rel_valid          (rel_valid),
    .rel_txn_id         (rel_txn_id),
    .rel_issued         (rel_issued),
    .d5_valid           (d5_valid),
    .d5_entry           (d5_entry),
    .d5_tracked         (d5_tracked),
    .d5_set             (d5_set),
    .d5_way             (d5_way),
    .d5_ptag            (d5_ptag),
    .d5_cancel          (d5_cancel),
    .spec_write         (spec_write),
    .spec_write_entry   (spec_write_entry),
    .dem_valid          (dem_valid),
    .dem_entry          (dem_entry),
    .dem_flit           (dem_flit),
    .dem_take           (dem_take),
    .retire_spec_valid  (retire_spec_valid),
    .retire_spec_entry  (retire_spec_entry),
    .retire_dem_valid   (retire_dem_valid),
    .retire_dem_entry   (retire_dem_entry),
    .oc_valid           (oc_valid),
    .oc_set             (oc_set),
    .oc_way             (oc_way),
    .oc_ptag            (oc_ptag),
    .oc_hit             (oc_hit),
    .ev_unmatched       (ev_unmatched),
    .live_entries       (live_entries)
  );

  // ============================================================================
  // Two-clock FIFOs
  // ============================================================================

  // speculative flits: core writes, lclk reads
  logic                  sfifo_wr_en;
  logic [95:0]           sfifo_wr_data;
  logic                  sfifo_wr_full;
  logic [3:0]            sfifo_wr_commit_ptr;
  logic                  sfifo_rd_empty;
  logic                  sfifo_rd_fetch;
  logic [95:0]           sfifo_rd_data;
  logic                  sfifo_rd_commit;
  logic                  sfifo_rd_rewind;

  // demand flits: core writes, lclk reads
  logic                  ofifo_wr_en;
  logic [127:0]          ofifo_wr_data;
  logic                  ofifo_wr_full;
  logic [6:0]            ofifo_wr_commit_ptr;
  logic                  ofifo_rd_empty;
  logic                  ofifo_rd_fetch;
  logic [127:0]          ofifo_rd_data;
  logic                  ofifo_rd_commit;
  logic                  ofifo_rd_rewind;

  // response headers: lclk writes, core reads
  logic                  bfifo_wr_en;
  logic [63:0]           bfifo_wr_data;
  logic                  bfifo_wr_full;
  logic                  bfifo_rd_empty;
  logic                  bfifo_rd_fetch;
  logic [63:0]           bfifo_rd_data;

  mse_issue #(
    .ENTRY_BITS   (ENTRY_BITS)
  ) u_issue (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .d5_valid             (d5_valid),
    .d5_spec              (d5_spec),
    .d5_entry             (d5_entry),
    .d5_line              (d5_line),
    .d5_txn               (d5_txn),
    .d5_attr              (d5_attr),
    .d5_cancel            (d5_cancel),
    .spec_write           (spec_write),
    .spec_write_entry     (spec_write_entry),
    .dem_valid            (dem_valid),
    .dem_entry            (dem_entry),
    .dem_flit             (dem_flit),
    .dem_take             (dem_take),
    .sfifo_wr_en          (sfifo_wr_en),
    .sfifo_wr_data        (sfifo_wr_data),
    .sfifo_wr_full        (sfifo_wr_full),
    .sfifo_commit_ptr     (sfifo_wr_commit_ptr),
    .ofifo_wr_en          (ofifo_wr_en),
    .ofifo_wr_data        (ofifo_wr_data),
    .ofifo_wr_full        (ofifo_wr_full),
    .ofifo_commit_ptr     (ofifo_wr_commit_ptr),
    .retire_spec_valid    (retire_spec_valid),
    .retire_spec_entry    (retire_spec_entry),
    .retire_dem_valid     (retire_dem_valid),
    .retire_dem_entry     (retire_dem_entry),
    .ev_spec_flit         (ev_spec_flit),
    .ev_demand_flit       (ev_demand_flit)
  );

  mse_spec_fifo u_spec_fifo (
    .wr_clk          (core_clk),
    .wr_rst          (core_rst),
    .wr_en           (sfifo_wr_en),
    .wr_data         (sfifo_wr_data),
    .wr_full         (sfifo_wr_full),
    .wr_commit_ptr   (sfifo_wr_commit_ptr),
    .rd_clk          (link_clk),
    .rd_rst          (link_fab_rst),
    .rd_empty        (sfifo_rd_empty),
    .rd_fetch        (sfifo_rd_fetch),
    .rd_data         (sfifo_rd_data),
    .rd_commit       (sfifo_rd_commit),
    .rd_rewind       (sfifo_rd_rewind)
  );

  mse_async_fifo #(
    .WORDS   (2)
  ) u_out_fifo (
    .wr_clk          (core_clk),
    .wr_rst          (core_rst),
    .wr_en           (ofifo_wr_en),
    .wr_data         (ofifo_wr_data),
    .wr_full         (ofifo_wr_full),
    .wr_commit_ptr   (ofifo_wr_commit_ptr),
    .rd_clk          (link_clk),
    .rd_rst          (link_fab_rst),
    .rd_empty        (ofifo_rd_empty),
    .rd_fetch        (ofifo_rd_fetch),
    .rd_data         (ofifo_rd_data),
    .rd_commit       (ofifo_rd_commit),
    .rd_rewind       (ofifo_rd_rewind)
  );

  // The back FIFO is popped as it is read, so its commit follows the fetch.
  logic [6:0] bfifo_commit_ptr_unused;

  mse_async_fifo #(
    .WORDS   (1)
  ) u_back_fifo (
    .wr_clk          (link_clk),
    .wr_rst          (link_fab_rst),
    .wr_en           (bfifo_wr_en),
    .wr_data         (bfifo_wr_data),
    .wr_full         (bfifo_wr_full),
    .wr_commit_ptr   (bfifo_commit_ptr_unused),
    .rd_clk          (core_clk),
    .rd_rst          (core_rst),
    .rd_empty        (bfifo_rd_empty),
    .rd_fetch        (bfifo_rd_fetch),
    .rd_data         (bfifo_rd_data),
    .rd_commit       (bfifo_rd_fetch),
    .rd_rewind       (1'b0)
  );

  // ============================================================================
  // Throttle and link side
  // ============================================================================

  logic [7:0] thr_reserve;
  logic       thr_req;
  logic       thr_ack;
  logic       link_stopped;
  logic [7:0] hdr_drop_gray;

  mse_throttle u_throttle (
    .clk                (core_clk),
    .rst                (core_rst),
    .bfifo_empty        (bfifo_rd_empty),
    .bfifo_fetch        (bfifo_rd_fetch),
    .bfifo_data         (bfifo_rd_data),
    .cfg_window         (cfg_window),
    .cfg_reserve_min    (cfg_reserve_min),
    .cfg_reserve_max    (cfg_reserve_max),
    .cfg_reserve_shift  (cfg_reserve_shift),
    .thr_reserve        (thr_reserve),
    .thr_req            (thr_req),
    .thr_ack            (thr_ack),
    .reserve_now        (reserve_now)
  );

  mse_link u_link (
    .clk               (link_clk),
    .rst               (link_rst),
    .fab_rst           (link_fab_rst),
    .lnk_flit_valid    (lnk_flit_valid),
    .lnk_flit          (lnk_flit),
    .lnk_credit_valid  (lnk_credit_valid),
    .lnk_credit_count  (lnk_credit_count),
    .lnk_hdr_valid     (lnk_hdr_valid),
    .lnk_hdr           (lnk_hdr),
    .lnk_retrain       (lnk_retrain),
    .lnk_rate_ack      (lnk_rate_ack),
    .rate_applied      (rate_applied),
    .link_stopped      (link_stopped),
    .thr_reserve       (thr_reserve),
    .thr_req           (thr_req),
    .thr_ack           (thr_ack),
    .sfifo_empty       (sfifo_rd_empty),
    .sfifo_fetch       (sfifo_rd_fetch),
    .sfifo_data        (sfifo_rd_data),
    .sfifo_commit      (sfifo_rd_commit),
    .sfifo_rewind      (sfifo_rd_rewind),
    .ofifo_empty       (ofifo_rd_empty),
    .ofifo_fetch       (ofifo_rd_fetch),
    .ofifo_data        (ofifo_rd_data),
    .ofifo_commit      (ofifo_rd_commit),
    .ofifo_rewind      (ofifo_rd_rewind),
    .bfifo_wr_en       (bfifo_wr_en),
    .bfifo_wr_data     (bfifo_wr_data),
    .bfifo_wr_full     (bfifo_wr_full),
    .hdr_drop_gray     (hdr_drop_gray)
  );

  mse_rate_ctrl u_rate (
    .clk            (core_clk),
    .link_rst       (core_link_rst),
    .lnk_rate_half  (lnk_rate_half),
    .lnk_retrain    (lnk_retrain),
    .link_stopped   (link_stopped),
    .rate_half_sel  (rate_half_sel),
    .rate_applied   (rate_applied),
    .link_hold      (link_hold)
  );

  // ============================================================================
  // Registers
  // ============================================================================

  logic        csr_req;
  logic        csr_write;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  mse_regport u_regport (
    .clk        (regs_clk),
    .rst        (regs_rst),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata)
  );

  mse_csr u_csr (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .csr_req            (csr_req),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_ack            (csr_ack),
    .csr_rdata          (csr_rdata),
    .cfg_spec_enable    (cfg_spec_enable),
    .cfg_threshold      (cfg_threshold),
    .cfg_window         (cfg_window),
    .cfg_reserve_min    (cfg_reserve_min),
    .cfg_reserve_max    (cfg_reserve_max),
    .cfg_reserve_shift  (cfg_reserve_shift),
    .ev_accepted        (ev_accepted),
    .ev_unmatched       (ev_unmatched),
    .ev_update_drop     (ev_update_drop),
    .ev_outcome_drop    (ev_outcome_drop),
    .ev_held            (ev_held),
    .ev_spec_flit       (ev_spec_flit),
    .ev_demand_flit     (ev_demand_flit),
    .hdr_drop_gray      (hdr_drop_gray),
    .live_entries       (live_entries),
    .reserve_now        (reserve_now),
    .rate_applied       (rate_applied)
  );

  // ============================================================================
  // Scan
  // ============================================================================

  // Chains are stitched after placement; the ports stand here so that the
  // layout and the RTL have the same pins.
  assign scan_out = 8'h00;

endmodule
