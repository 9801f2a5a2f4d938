# ==============================================================================
# config_1g.mk: flow settings of the 1 GHz speed grade
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# scan swap, then the constraints read again on the new flip-flops
export POST_FLOORPLAN_TCL = $(MSE_ROOT)/flow/grade_floorplan.tcl

# write-back registers and way choice of the tracker loops, once the macros stand
export POST_MACRO_PLACE_TCL = $(MSE_ROOT)/flow/tracker_region.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The lockup latches come with the chains at global placement, so the
# placement repair reads the constraints again to bound their paths.
export PRE_RESIZE_TCL = $(MSE_ROOT)/flow/read_constraints.tcl
