# ==============================================================================
# grade_floorplan.tcl: scan swap and constraints of the 1 GHz grade
# ==============================================================================

source $::env(MSE_ROOT)/flow/scan_swap.tcl

# The swap rebuilds every flip-flop, and the timer forgets each exception
# that named a pin of the old instances. Reading the constraints again keeps
# them all in the floorplan's SDC, which placement reads.
source $::env(MSE_ROOT)/flow/read_constraints.tcl

