# ==============================================================================
# config.mk: flow settings of the mse block on asap7
# ==============================================================================

export DESIGN_NAME     = mse
export DESIGN_NICKNAME = mse
export PLATFORM        = asap7

# Paths count from the project's root, where every stage runs.
export MSE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export MSE_BUILD ?= $(MSE_ROOT)/build/flow

# ------------------------------------------------------------------------------
# Libraries: LVT first, so flops and clock buffers start in LVT
# ------------------------------------------------------------------------------

export ASAP7_USE_VT = LVT RVT
export CORNER       = WC

MACRO_MASTERS = fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64
MACRO_LIBS    = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Each corner reads the memories' typical view, which the constraints derate.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The fakeregfile has no layout.
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Synthesis: netlist from the project's own synthesis step
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(MSE_BUILD)/synth/mse.v
export SDC_FILE            = $(MSE_ROOT)/constraints/flow.sdc
export MSE_SDC             = $(MSE_ROOT)/constraints/flow.sdc

# ------------------------------------------------------------------------------
# Floorplan: outline, macros and pins from floorplan.py
# ------------------------------------------------------------------------------

-include $(MSE_BUILD)/floorplan/outline.mk

export PRE_FLOORPLAN_TCL   = $(MSE_ROOT)/flow/dont_use.tcl
export FOOTPRINT_TCL       = $(MSE_BUILD)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(MSE_BUILD)/floorplan/macros.tcl
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(MSE_ROOT)/flow/pdn.tcl

# plain flip-flops become scan flip-flops once the floorplan is read
export POST_FLOORPLAN_TCL = $(MSE_ROOT)/flow/scan_swap.tcl

# signals on M1 to M7, power on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The pin step of placement moves the pins nearer their cells, within the
# sides and order that the floorplan stored.
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

export POST_GLOBAL_PLACE_TCL = $(MSE_ROOT)/flow/post_global_place.tcl

export PLACE_DENSITY = 0.62

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# LVT buffers, with clock wires estimated on M5
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL  = $(MSE_ROOT)/flow/pre_cts.tcl

# Port budgets follow the built tree, so timing is repaired after the
# constraints are read again in the post-tree hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(MSE_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(MSE_ROOT)/flow/layer_rc.tcl
