// ==============================================================================
// mse_csr.sv: configuration, status and event count registers
// ==============================================================================

module mse_csr (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // register access from the register clock
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // configuration
  output logic        cfg_spec_enable,
  output logic [2:0]  cfg_threshold,
  output logic [15:0] cfg_window,
  output logic [7:0]  cfg_reserve_min,
  output logic [7:0]  cfg_reserve_max,
  output logic [3:0]  cfg_reserve_shift,

  // events and status
  input  logic        ev_accepted,
  input  logic        ev_unmatched,
  input  logic        ev_update_drop,
  input  logic        ev_outcome_drop,
  input  logic        ev_held,
  input  logic        ev_spec_flit,
  input  logic        ev_demand_flit,
  input  logic [7:0]  hdr_drop_gray,
  input  logic [7:0]  live_entries,
  input  logic [7:0]  reserve_now,
  input  logic        rate_applied
);

  localparam logic [31:0] BLOCK_ID = 32'h4D53_4501;

  // word addresses
  localparam logic [9:0] ADDR_ID       = 10'h000;
  localparam logic [9:0] ADDR_CONTROL  = 10'h001;
  localparam logic [9:0] ADDR_WINDOW   = 10'h002;
  localparam logic [9:0] ADDR_RESERVE  = 10'h003;
  localparam logic [9:0] ADDR_STATUS   = 10'h004;
  localparam logic [9:0] ADDR_COUNTERS = 10'h008;

  localparam int COUNTERS = 8;

  // ============================================================================
  // Access handshake
  // ============================================================================

  logic       req_seen;
  logic       access;
  logic       write_access;
  logic [9:0] word;

  mse_sync u_req_sync (
    .clk (clk),
    .d   (csr_req),
    .q   (req_seen)
  );

  // csr_write, csr_addr and csr_wdata are held by the register port while
  // the request is up, so they are sampled here without synchronizers.
  assign access       = req_seen & ~csr_ack & ~rst;
  assign write_access = access & csr_write;
  assign word         = csr_addr[11:2];

  always_ff @(posedge clk) begin
    if (rst)
      csr_ack <= 1'b0;
    else if (access)
      csr_ack <= 1'b1;
    else if (~req_seen)
      csr_ack <= 1'b0;
  end

  // ============================================================================
  // Configuration
  // ============================================================================

  logic config_clk;
  logic write_control;
  logic write_window;
  logic write_reserve;

  assign write_control = write_access & (word == ADDR_CONTROL);
  assign write_window  = write_access & (word == ADDR_WINDOW);
  assign write_reserve = write_access & (word == ADDR_RESERVE);

  mse_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (rst | write_access),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // A threshold of 0 is stored as 1 and a window below 16 as 16, so the
  // register reads back the value in force.
  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_spec_enable   <= 1'b1;
      cfg_threshold     <= 3'd2;
      cfg_window        <= 16'h0400;
      cfg_reserve_min   <= 8'h01;
      cfg_reserve_max   <= 8'h08;
      cfg_reserve_shift <= 4'hA;
    end else begin
      if (write_control) begin
        cfg_spec_enable <= csr_wdata[0];
        cfg_threshold   <= (csr_wdata[3:1] == 3'd0) ? 3'd1 : csr_wdata[3:1];
      end
      if (write_window)
        cfg_window <= (csr_wdata[15:4] == 12'd0) ? 16'd16 : csr_wdata[15:0];
      if (write_reserve) begin
        cfg_reserve_min   <= csr_wdata[7:0];
        cfg_reserve_max   <= csr_wdata[15:8];
        cfg_reserve_shift <= csr_wdata[19:16];
      end
    end
  end

  // ============================================================================
  // Header drops from the link clock
  // ============================================================================

  logic [7:0] drop_gray_seen;
  logic [7:0] drop_binary;
  logic [7:0] drop_binary_q;
  logic [7:0] drop_last_q;
  logic [7:0] drop_delta_q;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_drop_sync
    mse_sync u_drop_sync (
      .clk (clk),
      .d   (hdr_drop_gray[bit_index]),
      .q   (drop_gray_seen[bit_index])
    );

    assign drop_binary[bit_index] = ^drop_gray_seen[7:bit_index];
  end

  // The last value is followed during reset, so the count starts from the
  // link side's value at release.
  always_ff @(posedge clk) begin
    drop_binary_q <= drop_binary;
    drop_last_q   <= drop_binary_q;
    if (rst)
      drop_delta_q <= '0;
    else
      drop_delta_q <= drop_binary_q - drop_last_q;
  end

  // ============================================================================
  // Event counters
  // ============================================================================

  logic [7:0]  count_step [COUNTERS];
  logic [31:0] count_value [COUNTERS];

  assign count_step[0] = {7'd0, ev_unmatched};
  assign count_step[1] = {7'd0, ev_update_drop};
  assign count_step[2] = {7'd0, ev_outcome_drop};
  assign count_step[3] = drop_delta_q;
  assign count_step[4] = {7'd0, ev_spec_flit};
  assign count_step[5] = {7'd0, ev_demand_flit};
  assign count_step[6] = {7'd0, ev_held};
  assign count_step[7] = {7'd0, ev_accepted};

  // Events are registered here first, because they come from across the
  // block and the saturating add needs the whole cycle. A write clears the
  // count but keeps an event of the same cycle.
  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    logic        counter_clk;
    logic        clear;
    logic [7:0]  step_q;
    logic [31:0] count_q;
    logic [32:0] sum;

    always_ff @(posedge clk) begin
      if (rst)
        step_q <= '0;
      else
        step_q <= count_step[index];
    end

    assign clear = write_access & (word == ADDR_COUNTERS + 10'(index));
    assign sum   = {1'b0, count_q} + {25'd0, step_q};

    mse_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | clear | (step_q != 8'd0)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst)
        count_q <= '0;
      else if (clear)
        count_q <= {24'd0, step_q};
      else if (sum[32])
        count_q <= '1;
      else
        count_q <= sum[31:0];
    end

    assign count_value[index] = count_q;
  end

  // ============================================================================
  // Read data
  // ============================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word)
      ADDR_ID:      read_value = BLOCK_ID;
      ADDR_CONTROL: read_value = {28'd0, cfg_threshold, cfg_spec_enable};
      ADDR_WINDOW:  read_value = {16'd0, cfg_window};
      ADDR_RESERVE: read_value = {12'd0, cfg_reserve_shift, cfg_reserve_max, cfg_reserve_min};
      ADDR_STATUS:  read_value = {8'd0, live_entries, reserve_now, 7'd0, rate_applied};
      default: begin
        if (word[9:3] == 7'd1)
          read_value = count_value[word[2:0]];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      csr_rdata <= '0;
    else if (access & ~csr_write)
      csr_rdata <= read_value;
  end

endmodule
