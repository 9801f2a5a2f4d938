# ==============================================================================
# flow_bad.sdc: flow constraints with two faults the placed check must find
# ==============================================================================

source constraints/flow.sdc

# a constraint that matches nothing
set_load 5 [get_ports lnk_flit_ready]

# an unconstrained endpoint
unset_output_delay -clock lnk_clk_f [get_ports lnk_rate_ack]
unset_output_delay -clock lnk_clk_h [get_ports lnk_rate_ack]
unset_output_delay -clock scan_clk [get_ports lnk_rate_ack]
