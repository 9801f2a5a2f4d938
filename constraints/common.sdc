# ==============================================================================
# common.sdc: clocks, port drivers and crossings of every mode
# ==============================================================================

set_cmd_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name fab_clk   -period 1111  [get_ports fab_clk]
create_clock -name lnk_clk_f -period 1000  [get_ports lnk_clk_f]
create_clock -name lnk_clk_h -period 2000  [get_ports lnk_clk_h]
create_clock -name reg_clk   -period 10000 [get_ports reg_clk]
create_clock -name scan_clk  -period 10000 [get_ports scan_clk]

# uncertainty: setup 3% of the period, hold 8 ps
set_clock_uncertainty -setup 33.4 [get_clocks fab_clk]
set_clock_uncertainty -setup 30   [get_clocks lnk_clk_f]
set_clock_uncertainty -setup 60   [get_clocks lnk_clk_h]
set_clock_uncertainty -setup 300  [get_clocks reg_clk]
set_clock_uncertainty -setup 300  [get_clocks scan_clk]
set_clock_uncertainty -hold  8    [get_clocks {fab_clk lnk_clk_f lnk_clk_h reg_clk scan_clk}]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have a typical view only, so they carry twice the derate of
# the cells.
set memory_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_256x34 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $memory_cells
set_timing_derate -cell_delay -late  1.10 $memory_cells

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

# clock sources
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {fab_clk lnk_clk_f lnk_clk_h}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {reg_clk scan_clk}]

# west: home agent
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {fab_rst_n req_valid req_data[*] prb_*}]
set_load 4 [get_ports {req_ready rel_*}]

# east: link controller
set_driving_cell -lib_cell BUFx6f_ASAP7_75t_R -pin Y [get_ports {lnk_rst_n lnk_credit_* lnk_hdr* lnk_rate_half lnk_retrain}]
set_load 6 [get_ports {lnk_flit* lnk_rate_ack}]

# south: register and test controllers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_mode scan_en scan_in[*]}]
set_load 3 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# A crossing must arrive within one period of the fastest clock it joins
# (lnk_clk_f), so a synchronizer never sees two steps of a Gray pointer and a
# held word is stable before the first stage that qualifies it.
set crossing_bound 1000

# A zero input delay on a clock of their side makes the asynchronous inputs
# start clocked, so the bound below holds them. It counts for no budget.
set_input_delay 0 -clock fab_clk   [get_ports fab_rst_n]
set_input_delay 0 -clock lnk_clk_f [get_ports {lnk_rst_n lnk_rate_half lnk_retrain}]
set_input_delay 0 -clock reg_clk   [get_ports reg_rst_n]
set_input_delay 0 -clock scan_clk  [get_ports scan_mode]

# The reset ports and the rate and retrain inputs are asynchronous and reach
# only synchronizer first stages. scan_mode changes only while every clock
# runs, and reaches the clock-mux select synchronizers.
set asynchronous_inputs [get_ports {fab_rst_n lnk_rst_n reg_rst_n lnk_rate_half lnk_retrain scan_mode}]
set_max_delay $crossing_bound -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# Every first stage of mse_sync samples a register of another functional
# clock: Gray pointers, handshake requests and acknowledges, resets. In
# shift all of them run on scan_clk and are timed as usual.
set functional_clocks [get_clocks {fab_clk lnk_clk_f lnk_clk_h reg_clk}]
set first_stages [get_pins -hierarchical {*_sync/stage_q[0]*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $functional_clocks -to $first_stages
set_false_path -hold -from $functional_clocks -to $first_stages

# Clock-mux select synchronizers: the first flip-flop of each source samples
# the enables of the other sources and, on the link mux, the rate select of
# the core, all on other clocks.
foreach {mux source others} {
  u_core_clk_mux 0 {scan_clk}
  u_core_clk_mux 1 {fab_clk}
  u_reg_clk_mux  0 {scan_clk}
  u_reg_clk_mux  1 {reg_clk}
  u_link_clk_mux 0 {lnk_clk_h scan_clk fab_clk}
  u_link_clk_mux 1 {lnk_clk_f scan_clk fab_clk}
  u_link_clk_mux 2 {lnk_clk_f lnk_clk_h fab_clk}
} {
  set select_stage [get_pins $mux/u_en${source}_s1/D]
  # select crossing into the first stage of source $source
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $others] -to $select_stage
  # no hold check on the same select crossing
  set_false_path -hold -from [get_clocks $others] -to $select_stage
}

# ------------------------------------------------------------------------------
# Held words
# ------------------------------------------------------------------------------

# Register-port command: held in the register clock from the start of a
# request until the core acknowledges it, and read by the core only after its
# synchronized request.
set command_words [get_cells {u_regport/csr_write* u_regport/csr_addr* u_regport/csr_wdata*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $command_words -to [get_clocks fab_clk]
set_false_path -hold -from $command_words -to [get_clocks fab_clk]

# Register-port read data: held in the core while its acknowledge crosses to
# the register clock.
set read_words [get_cells u_csr/csr_rdata*]
set_max_delay $crossing_bound -ignore_clock_latency -from $read_words -to [get_clocks reg_clk]
set_false_path -hold -from $read_words -to [get_clocks reg_clk]

# Speculative FIFO rows: a row is read only after the synchronized write
# pointer has passed it, two link cycles after it was written.
set spec_rows [get_cells u_spec_fifo/rows_q*]
set_max_delay $crossing_bound -ignore_clock_latency -from $spec_rows -to [get_clocks {lnk_clk_f lnk_clk_h}]
set_false_path -hold -from $spec_rows -to [get_clocks {lnk_clk_f lnk_clk_h}]

# Credit reserve: held in the core while its request crosses to the link
# clock and until the acknowledge returns.
set reserve_words [get_cells u_throttle/thr_reserve*]
set_max_delay $crossing_bound -ignore_clock_latency -from $reserve_words -to [get_clocks {lnk_clk_f lnk_clk_h}]
set_false_path -hold -from $reserve_words -to [get_clocks {lnk_clk_f lnk_clk_h}]
