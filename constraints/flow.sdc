# ==============================================================================
# flow.sdc: implementation constraints with every clock on its tree
# ==============================================================================

source constraints/common.sdc

# ------------------------------------------------------------------------------
# Clock muxes
# ------------------------------------------------------------------------------

# The layout is built and repaired for all modes at once, so scan_mode and
# scan_en stay free and every source reaches its tree. Sources that share a
# mux never drive it together.
set_clock_groups -name core_tree -physically_exclusive -group fab_clk -group scan_clk
set_clock_groups -name reg_tree  -physically_exclusive -group reg_clk -group scan_clk
set_clock_groups -name link_tree -physically_exclusive -group lnk_clk_f -group lnk_clk_h -group scan_clk

# ------------------------------------------------------------------------------
# Scan lockup links
# ------------------------------------------------------------------------------

# A lockup latch joins two trees, and its link to the next SI pin is used in
# shift alone, on scan_clk. Between two functional clocks it gets the
# crossing bound and no hold check, so repair works only on the shift timing.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  set_max_delay $crossing_bound -ignore_clock_latency -from $functional_clocks -through $lockup_outputs -to $functional_clocks
  set_false_path -hold -from $functional_clocks -through $lockup_outputs -to $functional_clocks
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Functional budgets, with the link ports against the full-rate clock
set link_clock  lnk_clk_f
set link_period 1000
source constraints/func_ports.sdc

# half rate on the same link ports
set half_edge [at_mean_arrival lnk_clk_h]
set_input_delay  {*}$half_edge -max 1000 -add_delay [get_ports {lnk_credit_* lnk_hdr_valid lnk_hdr[*]}]
set_input_delay  {*}$half_edge -min 0    -add_delay [get_ports {lnk_credit_* lnk_hdr_valid lnk_hdr[*]}]
set_output_delay {*}$half_edge -max 1000 -add_delay [get_ports {lnk_flit_valid lnk_flit[*] lnk_rate_ack}]
set_output_delay {*}$half_edge -min 0    -add_delay [get_ports {lnk_flit_valid lnk_flit[*] lnk_rate_ack}]

# shift, every functional port on scan_clk as well
set shift_inputs  [get_ports {req_valid req_data[*] prb_* lnk_credit_* lnk_hdr_valid lnk_hdr[*] reg_req reg_write reg_addr[*] reg_wdata[*]}]
set shift_outputs [get_ports {req_ready rel_* lnk_flit_valid lnk_flit[*] lnk_rate_ack reg_ack reg_rdata[*]}]
set_input_delay  {*}$scan_edge -max 4000 -add_delay $shift_inputs
set_input_delay  {*}$scan_edge -min 0    -add_delay $shift_inputs
set_output_delay {*}$scan_edge -max 4000 -add_delay $shift_outputs
set_output_delay {*}$scan_edge -min 0    -add_delay $shift_outputs
