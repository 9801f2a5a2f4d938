# ==============================================================================
# read_constraints.tcl: the flow's constraints read on the current netlist
# ==============================================================================

read_sdc $::env(MSE_SDC)
puts "read_constraints: $::env(MSE_SDC)"
