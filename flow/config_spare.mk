# ==============================================================================
# config_spare.mk: flow settings of the grade with spare cells
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config_1g.mk
