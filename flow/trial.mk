# ==============================================================================
# trial.mk: speed-grade trial through global placement
# ==============================================================================

TRIAL_PERIOD_PS ?= 1000
TRIAL_DESIGN    ?= design_1g.json
TRIAL_DIR       ?= build/trial
TRIAL_VARIANT   ?= trial

# core of release 1.0, kept by the speed grade
TRIAL_CORE ?= 133.488 213.570

TRIAL_SRC         := $(TRIAL_DIR)/src
TRIAL_SDC_DIR     := $(TRIAL_DIR)/constraints
TRIAL_DESIGN_FILE := $(TRIAL_DIR)/design.json
TRIAL_NETLIST     := $(TRIAL_DIR)/synth/mse.v
TRIAL_RESULTS     := $(TRIAL_DIR)/orfs/results/asap7/mse/$(TRIAL_VARIANT)
TRIAL_LOGS        := $(TRIAL_DIR)/orfs/logs/asap7/mse/$(TRIAL_VARIANT)
TRIAL_STAGE       := python3 flow/stage.py --stamps $(TRIAL_DIR)/stamps

# read when a recipe runs, after the design file is written
trial_design    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TRIAL_DESIGN_FILE)"))["$(1)"]))')
TRIAL_SDC_FILES = $(wildcard $(TRIAL_SDC_DIR)/*.sdc)

.PHONY: trial-src trial-sdc trial-synth trial-floorplan trial-place trial-timing trial-slvt trial-check

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

# patched copy of rtl/ and tb/, and the design file pointed at it
trial-src:
	$(MAKE) --no-print-directory eco-src ECO_SRC=$(TRIAL_SRC) ECO_PATCHES="$(GRADE_PATCHES)"
	sed 's|"$(GRADE_SRC)/|"$(TRIAL_SRC)/|' $(TRIAL_DESIGN) > $(TRIAL_DESIGN_FILE)
	! grep -n '"$(GRADE_SRC)/' $(TRIAL_DESIGN_FILE)
	@for file in $(call trial_design,files); do test -s $$file || { echo "trial-src: no $$file"; exit 1; }; done

trial-sdc:
	python3 scripts/sdc_period.py --period $(TRIAL_PERIOD_PS) --source constraints --out $(TRIAL_SDC_DIR)

# ------------------------------------------------------------------------------
# Synthesis, floorplan and global placement
# ------------------------------------------------------------------------------

# The shell takes the last of two assignments to one name, so the appended
# SYNTH_SDC replaces the flow's constraints for this run alone.
trial-synth: SYNTH_DIR      = $(TRIAL_DIR)/synth
trial-synth: RTL_INCLUDES   = $(call trial_design,inc)
trial-synth: SYNTH_ENV     += SYNTH_SDC=$(TRIAL_SDC_DIR)/flow.sdc
trial-synth: trial-src trial-sdc
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(call trial_design,files) > $(SYNTH_DIR)/files.f
	$(TRIAL_STAGE) synth --inputs $(TRIAL_DESIGN_FILE) $(call trial_design,files) $(SYNTH_SCRIPT) $(TRIAL_SDC_FILES) tools/tools.mk \
	  --settings "$(SYNTH_VT)" "$(DONT_USE)" "$(KEEP_CELLS)" "$(SYNTH_EFFORT)" "$(RTL_PARAMETERS)" \
	  --outputs $(TRIAL_NETLIST) -- '$(SYNTH_RUN)'
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.rpt

# The flow runs in a work folder of its own, on the trial's netlist, plan and
# constraints, so no file of the release build is read or written.
TRIAL_ORFS = $(ORFS) FLOW_VARIANT=$(TRIAL_VARIANT) MSE_BUILD=$(CURDIR)/$(TRIAL_DIR) \
             SDC_FILE=$(CURDIR)/$(TRIAL_SDC_DIR)/flow.sdc MSE_SDC=$(CURDIR)/$(TRIAL_SDC_DIR)/flow.sdc

trial-floorplan trial-place: ORFS_DIR = $(TRIAL_DIR)/orfs
trial-floorplan trial-place: RESULTS  = $(TRIAL_RESULTS)
trial-floorplan trial-place: LOGS     = $(TRIAL_LOGS)

trial-floorplan: trial-synth
	$(TRIAL_STAGE) floorplan --inputs $(TRIAL_NETLIST) scripts/floorplan_outline.py flow/floorplan.py flow/config.mk flow/pdn.tcl \
	  flow/dont_use.tcl flow/scan_swap.tcl $(TRIAL_SDC_FILES) tools/tools.mk \
	  --settings "$(FLOW_DONT_USE)" "$(TRIAL_CORE)" "$(TRIAL_VARIANT)" \
	  --outputs $(TRIAL_RESULTS)/2_floorplan.odb $(TRIAL_RESULTS)/2_floorplan.def -- \
	  'python3 scripts/floorplan_outline.py --netlist $(TRIAL_NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) --core $(TRIAL_CORE) \
	     --out $(TRIAL_DIR)/floorplan \
	   && $(TRIAL_ORFS) do-yosys do-1_synth do-floorplan && $(call write_def,2_floorplan)'
	@# The outline check is read for its figures alone. Its 54% target sizes an
	@# outline from the netlist, and this outline is fixed.
	-python3 scripts/check_outline.py --def $(TRIAL_RESULTS)/2_floorplan.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  > $(TRIAL_DIR)/outline.log
	@grep -E '^check_outline: (core|utilization)' $(TRIAL_DIR)/outline.log

trial-place: trial-floorplan
	$(TRIAL_STAGE) place --inputs $(TRIAL_RESULTS)/2_floorplan.odb flow/config.mk flow/post_global_place.tcl flow/clock_roots.tcl \
	  flow/scan_stitch.tcl $(TRIAL_SDC_FILES) \
	  --outputs $(TRIAL_RESULTS)/3_3_place_gp.odb $(TRIAL_RESULTS)/3_3_place_gp.def -- \
	  '$(TRIAL_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && $(call write_def,3_3_place_gp)'

# ------------------------------------------------------------------------------
# Timing at SS in every mode, with failing endpoints by path class
# ------------------------------------------------------------------------------

TRIAL_TIMING := $(TRIAL_DIR)/timing
TRIAL_LIBS    = $(call owncheck_libs,SS)

# Endpoints under this slack are counted apart in the class tables, since
# the clock tree, repair and routing still move them.
TRIAL_MARGIN_PS ?= 50

# $(call trial_timing,STAGE,TAG): one session a mode, then the class table
trial_timing = mkdir -p $(TRIAL_TIMING)/$(2) && for mode in $(MODES); do \
                 MODE=$$mode MODE_SDC=$(TRIAL_SDC_DIR)/$$mode.sdc STAGE_ODB=$(TRIAL_RESULTS)/$(1).odb PLATFORM_DIR=$(PLATFORM_DIR) \
                 LIBS="$(TRIAL_LIBS)" ENDPOINT_TABLE=$(TRIAL_TIMING)/$(2)/$$mode.endpoints.tsv \
                 CELL_TABLE=$(TRIAL_TIMING)/$(2)/$$mode.cells.tsv SLACK_MARGIN=$(TRIAL_MARGIN_PS) THREADS=$(THREADS) \
                 $(call layout_tcl,flow/trial_timing.tcl,$(TRIAL_TIMING)/$(2)/$$mode.rpt) \
                 || { tail -5 $(TRIAL_TIMING)/$(2)/$$mode.rpt; exit 1; }; \
                 grep -E '^(mode|worst slack|tns|endpoints)' $(TRIAL_TIMING)/$(2)/$$mode.rpt; \
               done

trial-timing: trial-place
	@$(call trial_timing,3_3_place_gp,placed)
	python3 scripts/path_classes.py --dir $(TRIAL_TIMING)/placed --modes $(MODES) --margin $(TRIAL_MARGIN_PS) \
	  --out $(TRIAL_TIMING)/placed/classes.rst

# ------------------------------------------------------------------------------
# SLVT on the failing paths
# ------------------------------------------------------------------------------

TRIAL_SWAP_FLOPS ?= 0
TRIAL_SLVT_LEF   := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

trial-slvt: trial-timing
	STAGE_ODB=$(TRIAL_RESULTS)/3_3_place_gp.odb SLVT_LEF=$(TRIAL_SLVT_LEF) SWAP_FLOPS=$(TRIAL_SWAP_FLOPS) \
	  CELL_TABLES="$(foreach mode,$(MODES),$(TRIAL_TIMING)/placed/$(mode).cells.tsv)" \
	  OUT_ODB=$(TRIAL_RESULTS)/3_3_place_gp_slvt.odb OUT_NETLIST=$(TRIAL_RESULTS)/3_3_place_gp_slvt.v \
	  $(call layout_tcl,flow/slvt_swap.tcl,$(TRIAL_LOGS)/slvt_swap.log) || { tail -5 $(TRIAL_LOGS)/slvt_swap.log; exit 1; }
	@grep '^slvt_swap:' $(TRIAL_LOGS)/slvt_swap.log
	@$(call trial_timing,3_3_place_gp_slvt,slvt)
	python3 scripts/path_classes.py --dir $(TRIAL_TIMING)/slvt --modes $(MODES) --margin $(TRIAL_MARGIN_PS) \
	  --out $(TRIAL_TIMING)/slvt/classes.rst
	python3 scripts/check_slvt.py $(TRIAL_RESULTS)/3_3_place_gp_slvt.v

# ------------------------------------------------------------------------------
# Placed-design and floorplan checks of the flow
# ------------------------------------------------------------------------------

trial-check: trial-place
	STAGE_ODB=$(TRIAL_RESULTS)/3_3_place_gp.odb MSE_SDC=$(TRIAL_SDC_DIR)/flow.sdc LIBS="$(SYNTH_CELL_LIBS) $(MACRO_LIBS)" \
	  LAYER_RC=flow/layer_rc.tcl $(call layout_tcl,flow/check_placed.tcl,$(TRIAL_DIR)/check_placed.log) \
	  || { grep -E 'check_placed|rror' $(TRIAL_DIR)/check_placed.log; exit 1; }
	@grep -E '^check_placed:' $(TRIAL_DIR)/check_placed.log
	@! grep -E 'unconstrained endpoint|missing set_(input|output)_delay|not found|no matches' $(TRIAL_DIR)/check_placed.log
	python3 scripts/check_floorplan.py --def $(TRIAL_RESULTS)/3_3_place_gp.def --plan $(TRIAL_DIR)/floorplan/floorplan.json \
	  --config flow/config.mk --lef $(CELL_LEFS) $(MACRO_LEFS) --chains $(TRIAL_DIR)/scan/chains.json
