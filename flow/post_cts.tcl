# ==============================================================================
# post_cts.tcl: constraints against the built tree, then repair
# ==============================================================================

# chains by clock leaf, before hold repair
source $::env(MSE_ROOT)/flow/scan_order.tcl

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(MSE_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
