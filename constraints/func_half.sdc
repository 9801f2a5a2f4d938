# ==============================================================================
# func_half.sdc: functional mode, link at half rate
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
# lnk_clk_h on lclk.
set_case_analysis 1 [get_pins u_core_clk_mux/u_en0_s2/QN]
set_case_analysis 0 [get_pins u_core_clk_mux/u_en1_s2/QN]
set_case_analysis 1 [get_pins u_reg_clk_mux/u_en0_s2/QN]
set_case_analysis 0 [get_pins u_reg_clk_mux/u_en1_s2/QN]
set_case_analysis 0 [get_pins u_link_clk_mux/u_en0_s2/QN]
set_case_analysis 1 [get_pins u_link_clk_mux/u_en1_s2/QN]
set_case_analysis 0 [get_pins u_link_clk_mux/u_en2_s2/QN]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# With scan_en at 0 the chains carry nothing: scan_in reaches only SI pins,
# and scan_out shows the last flip-flop of a chain, which no one reads
# outside shift. Their budgets against scan_clk hold in scan_shift alone.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set link_clock  lnk_clk_h
set link_period 2000
source constraints/func_ports.sdc
