# ==============================================================================
# scan_shift.sdc: scan shift on scan_clk through every tree
# ==============================================================================

source constraints/common.sdc

# ------------------------------------------------------------------------------
# Clock selection
# ------------------------------------------------------------------------------

# Test pins held for shifting
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Case analysis on scan_mode stops at the select flip-flops of the clock
# muxes, so the functional sources are stopped at their enables (the QN pin
# of u_en<K>_s2 is 1 exactly while source K drives the mux). All three trees
# then carry scan_clk alone.
set_case_analysis 0 [get_pins u_core_clk_mux/u_en0_s2/QN]
set_case_analysis 1 [get_pins u_core_clk_mux/u_en1_s2/QN]
set_case_analysis 0 [get_pins u_reg_clk_mux/u_en0_s2/QN]
set_case_analysis 1 [get_pins u_reg_clk_mux/u_en1_s2/QN]
set_case_analysis 0 [get_pins u_link_clk_mux/u_en0_s2/QN]
set_case_analysis 0 [get_pins u_link_clk_mux/u_en1_s2/QN]
set_case_analysis 1 [get_pins u_link_clk_mux/u_en2_s2/QN]

# ------------------------------------------------------------------------------
# Ports: the tester's budget on scan_clk
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# The asynchronous inputs keep the bound of the common constraints.
set scan_edge   [at_mean_arrival scan_clk]
set data_inputs [get_ports {req_valid req_data[*] prb_* lnk_credit_* lnk_hdr_valid lnk_hdr[*] reg_req reg_write reg_addr[*] reg_wdata[*] scan_en scan_in[*]}]

set_input_delay  {*}$scan_edge -max 4000 $data_inputs
set_input_delay  {*}$scan_edge -min 0    $data_inputs
set_output_delay {*}$scan_edge -max 4000 [all_outputs]
set_output_delay {*}$scan_edge -min 0    [all_outputs]
