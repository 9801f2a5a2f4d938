# ==============================================================================
# func_full.sdc: functional mode, link at full rate
# ==============================================================================

source constraints/common.sdc

# ------------------------------------------------------------------------------
# Clock selection
# ------------------------------------------------------------------------------

# Test pins held in their functional state
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Case analysis on scan_mode stops at the select flip-flops of the clock
# muxes, so each unselected source is stopped at its enable (the QN pin of
# u_en<K>_s2 is 1 exactly while source K drives the mux). Each tree then
# carries one clock: fab_clk on the core, reg_clk on the register port and
# lnk_clk_f on lclk.
set_case_analysis 1 [get_pins u_core_clk_mux/u_en0_s2/QN]
set_case_analysis 0 [get_pins u_core_clk_mux/u_en1_s2/QN]
set_case_analysis 1 [get_pins u_reg_clk_mux/u_en0_s2/QN]
set_case_analysis 0 [get_pins u_reg_clk_mux/u_en1_s2/QN]
set_case_analysis 1 [get_pins u_link_clk_mux/u_en0_s2/QN]
set_case_analysis 0 [get_pins u_link_clk_mux/u_en1_s2/QN]
set_case_analysis 0 [get_pins u_link_clk_mux/u_en2_s2/QN]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set link_clock  lnk_clk_f
set link_period 1000
source constraints/func_ports.sdc

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The SI checks of the scan flip-flops do not depend on SE, so the chains stay
# timed with scan_en at 0. scan_in reaches only the SI pin at the head of its
# chain, which nothing selects outside shift, so it is bounded like the
# asynchronous inputs and has no hold check. The tester's budget on it holds
# in scan_shift.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay 0 -clock scan_clk $scan_inputs
set_max_delay $crossing_bound -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

# A lockup latch joins two trees, so with scan_en at 0 its link to the next SI
# pin crosses between two functional clocks. That pin is not selected outside
# shift, so the link gets the crossing bound and no hold check. The bound
# starts at the latches and is left out before the chains are stitched.
# Shift times these links on scan_clk.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set_max_delay $crossing_bound -ignore_clock_latency -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}

# scan_out needs no exception here, since its gate with scan_en holds it at 0.
