# ==============================================================================
# metal.mk: sources of the metal-only change (release 1.4)
# ==============================================================================

# ------------------------------------------------------------------------------
# Sources: the grade's with the patches of eco/metal/, in a copy of their own
# ------------------------------------------------------------------------------

METAL_DIR     := build/metal
METAL_SRC     := $(METAL_DIR)/src
METAL_DESIGN  := eco/metal/design.json
METAL_PATCHES := $(GRADE_PATCHES) eco/metal/tb.patch eco/metal/rtl.patch

.PHONY: metal-src metal-bench

metal-src:
	$(MAKE) --no-print-directory eco-src ECO_SRC=$(METAL_SRC) ECO_PATCHES="$(METAL_PATCHES)"

# every run of the 1.4 bench at one fab_clk period
metal-bench: metal-src
	$(MAKE) --no-print-directory bench DESIGN=$(METAL_DESIGN) SIM_BUILD=$(METAL_DIR)/sim BENCH_PERIOD=1.000
