# ==============================================================================
# func_ports.sdc: port budgets of the functional modes
# ==============================================================================

# The mode file names the link clock (link_clock) and its period (link_period).
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# West: request, probe result, release (fab_clk)
# ------------------------------------------------------------------------------

set fab_edge [at_mean_arrival fab_clk]

set_input_delay  {*}$fab_edge -max 500 [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$fab_edge -min 0   [get_ports {req_valid req_data[*]}]
set_output_delay {*}$fab_edge -max 500 [get_ports req_ready]
set_output_delay {*}$fab_edge -min 0   [get_ports req_ready]

set_input_delay  {*}$fab_edge -max 722.2 [get_ports prb_*]
set_input_delay  {*}$fab_edge -min 0     [get_ports prb_*]
set_output_delay {*}$fab_edge -max 722.2 [get_ports rel_*]
set_output_delay {*}$fab_edge -min 0     [get_ports rel_*]

# ------------------------------------------------------------------------------
# East: flits, credits, headers, rate acknowledge (link clock, half a period)
# ------------------------------------------------------------------------------

set link_edge   [at_mean_arrival $link_clock]
set link_budget [expr {0.5 * $link_period}]

set_input_delay  {*}$link_edge -max $link_budget [get_ports {lnk_credit_* lnk_hdr_valid lnk_hdr[*]}]
set_input_delay  {*}$link_edge -min 0            [get_ports {lnk_credit_* lnk_hdr_valid lnk_hdr[*]}]
set_output_delay {*}$link_edge -max $link_budget [get_ports {lnk_flit_valid lnk_flit[*] lnk_rate_ack}]
set_output_delay {*}$link_edge -min 0            [get_ports {lnk_flit_valid lnk_flit[*] lnk_rate_ack}]

# ------------------------------------------------------------------------------
# South: register port (reg_clk)
# ------------------------------------------------------------------------------

set reg_edge [at_mean_arrival reg_clk]

set_input_delay  {*}$reg_edge -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_edge -min 0    [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_edge -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -min 0    [get_ports {reg_ack reg_rdata[*]}]

# ------------------------------------------------------------------------------
# South: scan (scan_clk)
# ------------------------------------------------------------------------------

set scan_edge [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_edge -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$scan_edge -min 0    [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan_edge -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$scan_edge -min 0    [get_ports scan_out[*]]
