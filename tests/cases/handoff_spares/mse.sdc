# ==============================================================================
# mse.sdc: constraints of the spare case of the hand-off SDC check
# ==============================================================================

create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_input_delay 500 -clock fab_clk [get_ports req_valid]
set_output_delay 500 -clock fab_clk [get_ports rel_valid]
