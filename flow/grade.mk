# ==============================================================================
# grade.mk: layout of the 1 GHz speed grade
# ==============================================================================

GRADE_PERIOD_PS := 1000
GRADE_DESIGN    := design_1g.json
GRADE_FLOW      := build/grade_flow
GRADE_VARIANT   := grade
GRADE_THREADS   := 8

# outline and pins of release 1.0, kept by the speed grade
GRADE_CORE      := 133.488 213.570
GRADE_REFERENCE := $(RESULTS)/6_final.def

GRADE_SDC_DIR := $(GRADE_FLOW)/constraints
GRADE_NETLIST := $(GRADE_FLOW)/synth/mse.v
GRADE_PLAN    := $(GRADE_FLOW)/floorplan
GRADE_RESULTS := $(GRADE_FLOW)/orfs/results/asap7/mse/$(GRADE_VARIANT)
GRADE_LOGS    := $(GRADE_FLOW)/orfs/logs/asap7/mse/$(GRADE_VARIANT)
GRADE_FINAL   := $(GRADE_RESULTS)/6_final
GRADE_STAGE   := python3 flow/stage.py --stamps $(GRADE_FLOW)/stamps

# read when a recipe runs, after the sources and constraints are written
grade_design    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["$(1)"]))')
GRADE_SDC_FILES = $(wildcard $(GRADE_SDC_DIR)/*.sdc)

.PHONY: grade-sdc grade-synth grade-pins grade-floorplan grade-place grade-cts grade-route grade-final grade-gds grade-layout \
        grade-timing grade-check grade-plan-check test-grade-plan-check grade-exceptions

# ------------------------------------------------------------------------------
# Constraints: the release files with fab_clk at the grade's period
# ------------------------------------------------------------------------------

grade-sdc:
	python3 scripts/sdc_period.py --period $(GRADE_PERIOD_PS) --source constraints --out $(GRADE_SDC_DIR)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The targets that write the sources and constraints; a later release of
# the grade names its own.
GRADE_SRC_TARGET ?= grade-src
GRADE_SDC_TARGET ?= grade-sdc

# The shell takes the last of two assignments to one name, so the appended
# SYNTH_SDC replaces the flow's constraints for this run alone.
grade-synth: SYNTH_DIR      = $(GRADE_FLOW)/synth
grade-synth: RTL_INCLUDES   = $(call grade_design,inc)
grade-synth: SYNTH_ENV     += SYNTH_SDC=$(GRADE_SDC_DIR)/flow.sdc
grade-synth: $(GRADE_SRC_TARGET) $(GRADE_SDC_TARGET)
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(call grade_design,files) > $(SYNTH_DIR)/files.f
	$(GRADE_STAGE) synth --inputs $(GRADE_DESIGN) $(call grade_design,files) $(SYNTH_SCRIPT) $(GRADE_SDC_FILES) tools/tools.mk \
	  --settings "$(SYNTH_VT)" "$(DONT_USE)" "$(KEEP_CELLS)" "$(SYNTH_EFFORT)" "$(RTL_PARAMETERS)" \
	  --outputs $(GRADE_NETLIST) -- '$(SYNTH_RUN)'
	@grep -E '^(cells|registers|area)' $(SYNTH_DIR)/results.rpt

# ------------------------------------------------------------------------------
# Layout stages, in a work folder of their own
# ------------------------------------------------------------------------------

GRADE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/config_1g.mk FLOW_VARIANT=$(GRADE_VARIANT) MSE_BUILD=$(CURDIR)/$(GRADE_FLOW) \
             SDC_FILE=$(CURDIR)/$(GRADE_SDC_DIR)/flow.sdc MSE_SDC=$(CURDIR)/$(GRADE_SDC_DIR)/flow.sdc

grade-%: ORFS_DIR = $(GRADE_FLOW)/orfs
grade-synth grade-floorplan grade-place grade-cts grade-route grade-final grade-gds: THREADS = $(GRADE_THREADS)

# $(call grade_def,STAGE): DEF beside the stage's database
grade_def = STAGE_ODB=$(GRADE_RESULTS)/$(1).odb STAGE_DEF=$(GRADE_RESULTS)/$(1).def \
            $(PNR_TOOL) -no_splash -exit flow/write_def.tcl > $(GRADE_LOGS)/$(1).def.log 2>&1

# Pins of release 1.0. Its pins stand still from global placement on, so
# the placed layout gives them without waiting for the rest of its flow, and
# the plan check holds the grade to the final one.
grade-pins: place
	@mkdir -p $(GRADE_PLAN)
	python3 scripts/pins_from_def.py --def $(RESULTS)/3_3_place_gp.def --out $(GRADE_PLAN)/pins_1.0.tcl

# The plan is that of release 1.0 on its core. Its pin step is replaced by
# the pins of the 1.0 layout.
grade-floorplan: grade-synth grade-pins
	$(GRADE_STAGE) floorplan --inputs $(GRADE_NETLIST) $(GRADE_PLAN)/pins_1.0.tcl scripts/floorplan_outline.py flow/floorplan.py \
	  flow/config.mk flow/config_1g.mk flow/pdn.tcl flow/dont_use.tcl flow/scan_swap.tcl flow/grade_floorplan.tcl \
	  flow/tracker_region.tcl flow/read_constraints.tcl $(GRADE_SDC_FILES) tools/tools.mk \
	  --settings "$(FLOW_DONT_USE)" "$(GRADE_CORE)" "$(GRADE_VARIANT)" \
	  --outputs $(GRADE_RESULTS)/2_floorplan.odb $(GRADE_RESULTS)/2_floorplan.def -- \
	  'python3 scripts/floorplan_outline.py --netlist $(GRADE_NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) --core $(GRADE_CORE) \
	     --out $(GRADE_PLAN) && cp $(GRADE_PLAN)/pins_1.0.tcl $(GRADE_PLAN)/pins.tcl \
	   && $(GRADE_ORFS) do-yosys do-1_synth do-floorplan && mkdir -p $(GRADE_LOGS) && $(call grade_def,2_floorplan)'
	@grep -hE "^(scan_swap|read_constraints|tracker_region):" $(GRADE_LOGS)/2_1_floorplan.log $(GRADE_LOGS)/2_2_floorplan_macro.log
	@# The outline check is read for its figures alone: its 54% target sizes an
	@# outline from the netlist, and this outline is fixed.
	-python3 scripts/check_outline.py --def $(GRADE_RESULTS)/2_floorplan.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  > $(GRADE_FLOW)/outline.log
	@grep -E '^check_outline: (core|utilization)' $(GRADE_FLOW)/outline.log

grade-place: grade-floorplan
	$(GRADE_STAGE) place --inputs $(GRADE_RESULTS)/2_floorplan.odb flow/config.mk flow/config_1g.mk flow/post_global_place.tcl \
	  flow/clock_roots.tcl flow/scan_stitch.tcl flow/read_constraints.tcl $(GRADE_SDC_FILES) \
	  --outputs $(GRADE_RESULTS)/3_3_place_gp.odb $(GRADE_RESULTS)/3_3_place_gp.def -- \
	  '$(GRADE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && $(call grade_def,3_3_place_gp)'

grade-cts: grade-place
	$(GRADE_STAGE) cts --inputs $(GRADE_RESULTS)/3_3_place_gp.odb flow/config.mk flow/config_1g.mk flow/pre_cts.tcl flow/post_cts.tcl \
	  flow/scan_order.tcl flow/read_constraints.tcl $(GRADE_SDC_FILES) \
	  --outputs $(GRADE_RESULTS)/4_cts.odb $(GRADE_RESULTS)/4_cts.def -- \
	  '$(GRADE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts && $(call grade_def,4_cts)'

grade-route: grade-cts
	$(GRADE_STAGE) route --inputs $(GRADE_RESULTS)/4_cts.odb flow/config.mk flow/config_1g.mk $(GRADE_SDC_FILES) \
	  --outputs $(GRADE_RESULTS)/5_route.odb $(GRADE_RESULTS)/5_route.def -- \
	  '$(GRADE_ORFS) do-route && $(call grade_def,5_route)'

grade-final: grade-route
	$(GRADE_STAGE) final --inputs $(GRADE_RESULTS)/5_route.odb flow/config.mk flow/config_1g.mk flow/layer_rc.tcl $(GRADE_SDC_FILES) \
	  --outputs $(GRADE_FINAL).odb $(GRADE_FINAL).def -- \
	  '$(GRADE_ORFS) do-finish && $(call grade_def,6_final)'

grade-gds: grade-final
	$(GRADE_STAGE) gds --inputs $(GRADE_FINAL).odb --outputs $(GRADE_FINAL).gds -- '$(GRADE_ORFS) do-gds'

grade-layout: grade-gds grade-exceptions grade-plan-check

# ------------------------------------------------------------------------------
# Exceptions kept by each stage's constraints
# ------------------------------------------------------------------------------

# Every stage must keep the exceptions that synthesis read; from the tree on,
# the lockup bounds come in addition.
GRADE_EXCEPTION_STAGES_BEFORE ?= 1_synth 2_floorplan 3_place
GRADE_EXCEPTION_STAGES_AFTER  ?= 4_cts 5_route 6_final

grade-exceptions:
	python3 scripts/sdc_exceptions.py \
	  --before $(foreach stage,$(GRADE_EXCEPTION_STAGES_BEFORE),$(stage)=$(GRADE_RESULTS)/$(stage).sdc) \
	  --after $(foreach stage,$(GRADE_EXCEPTION_STAGES_AFTER),$(stage)=$(GRADE_RESULTS)/$(stage).sdc)

# ------------------------------------------------------------------------------
# Outline, pins and macros against the final layout of release 1.0
# ------------------------------------------------------------------------------

GRADE_PLAN_DEF ?= $(GRADE_FINAL).def

grade-plan-check:
	python3 scripts/check_reference_plan.py --def $(GRADE_PLAN_DEF) --reference $(GRADE_REFERENCE) --macros $(MACRO_MASTERS)

# The check must fail on a copy of the 1.0 layout with one pin moved by one
# track and one macro moved by one site.
test-grade-plan-check:
	@mkdir -p $(GRADE_FLOW)/bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  pin = re.compile(r"(- req_data\[7\] .*?\+ PLACED \( \d+ )(\d+)", re.S); \
	  text = pin.sub(lambda m: m.group(1) + str(int(m.group(2)) + 96), text, count=1); \
	  macro = re.compile(r"(- u_pending\\?/u_body_rf_1\\?/u_macro fakeregfile_64x64 \+ FIXED \( )(\d+)"); \
	  text, found = macro.subn(lambda m: m.group(1) + str(int(m.group(2)) + 54), text); \
	  sys.exit("no body macro") if found != 1 else open(sys.argv[2], "w").write(text)' \
	  $(GRADE_REFERENCE) $(GRADE_FLOW)/bad/moved.def
	! python3 scripts/check_reference_plan.py --def $(GRADE_FLOW)/bad/moved.def --reference $(GRADE_REFERENCE) \
	  --macros $(MACRO_MASTERS) > $(GRADE_FLOW)/bad/moved.log
	grep -q 'FAIL pin req_data\[7\]: M4 ' $(GRADE_FLOW)/bad/moved.log
	grep -q 'FAIL macro u_pending/u_body_rf_1/u_macro: ' $(GRADE_FLOW)/bad/moved.log
	@echo "grade-plan-check: moved pin and macro found as they must be"

# ------------------------------------------------------------------------------
# Timing at SS in every mode, with failing endpoints by path class
# ------------------------------------------------------------------------------

GRADE_TIMING       := $(GRADE_FLOW)/timing
GRADE_TIMING_STAGE ?= 3_3_place_gp
GRADE_MARGIN_PS    ?= 50

grade-timing:
	@mkdir -p $(GRADE_TIMING)/$(GRADE_TIMING_STAGE)
	@for mode in $(MODES); do \
	  MODE=$$mode MODE_SDC=$(GRADE_SDC_DIR)/$$mode.sdc STAGE_ODB=$(GRADE_RESULTS)/$(GRADE_TIMING_STAGE).odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  CLOCKED=$(if $(filter 4_% 5_% 6_%,$(GRADE_TIMING_STAGE)),1,0) STAGE_SPEF=$(GRADE_RESULTS)/$(GRADE_TIMING_STAGE).spef \
	  LIBS="$(call owncheck_libs,SS)" ENDPOINT_TABLE=$(GRADE_TIMING)/$(GRADE_TIMING_STAGE)/$$mode.endpoints.tsv \
	  CELL_TABLE=$(GRADE_TIMING)/$(GRADE_TIMING_STAGE)/$$mode.cells.tsv SLACK_MARGIN=$(GRADE_MARGIN_PS) THREADS=$(GRADE_THREADS) \
	  $(call layout_tcl,flow/class_timing.tcl,$(GRADE_TIMING)/$(GRADE_TIMING_STAGE)/$$mode.rpt) \
	  || { tail -5 $(GRADE_TIMING)/$(GRADE_TIMING_STAGE)/$$mode.rpt; exit 1; }; \
	  grep -E '^(mode|worst slack|tns|endpoints)' $(GRADE_TIMING)/$(GRADE_TIMING_STAGE)/$$mode.rpt; \
	done
	python3 scripts/path_classes.py --dir $(GRADE_TIMING)/$(GRADE_TIMING_STAGE) --modes $(MODES) --margin $(GRADE_MARGIN_PS) \
	  --out $(GRADE_TIMING)/$(GRADE_TIMING_STAGE)/classes.rst

# ------------------------------------------------------------------------------
# Placed-design and floorplan checks of the flow
# ------------------------------------------------------------------------------

grade-check: grade-place
	STAGE_ODB=$(GRADE_RESULTS)/3_3_place_gp.odb MSE_SDC=$(GRADE_SDC_DIR)/flow.sdc LIBS="$(SYNTH_CELL_LIBS) $(MACRO_LIBS)" \
	  LAYER_RC=flow/layer_rc.tcl $(call layout_tcl,flow/check_placed.tcl,$(GRADE_FLOW)/check_placed.log) \
	  || { grep -E 'check_placed|rror' $(GRADE_FLOW)/check_placed.log; exit 1; }
	@grep -E '^check_placed:' $(GRADE_FLOW)/check_placed.log
	@! grep -E 'unconstrained endpoint|missing set_(input|output)_delay|not found|no matches' $(GRADE_FLOW)/check_placed.log
	python3 scripts/check_floorplan.py --def $(GRADE_RESULTS)/3_3_place_gp.def --plan $(GRADE_PLAN)/floorplan.json \
	  --config flow/config.mk --lef $(CELL_LEFS) $(MACRO_LEFS) --chains $(GRADE_FLOW)/scan/chains.json --fixed-outline
	$(MAKE) --no-print-directory grade-plan-check GRADE_PLAN_DEF=$(GRADE_RESULTS)/3_3_place_gp.def
	$(MAKE) --no-print-directory grade-exceptions GRADE_EXCEPTION_STAGES_BEFORE="1_synth 2_floorplan" GRADE_EXCEPTION_STAGES_AFTER=

# ==============================================================================
# Sign-off, own checks and hand-off views of the grade
# ==============================================================================

GRADE_SIGNOFF_OUT ?= build/signoff_1g
GRADE_HANDOFF     ?= build/handoff_1g

# the own checks pointed at the grade's layout, sources and constraints
GRADE_CHECK_VARS = FINAL=$(GRADE_FINAL) OWNCHECK=$(GRADE_FLOW)/owncheck OWNCHECK_SDC=$(GRADE_SDC_DIR) \
                   PHASE_OUT=$(GRADE_FLOW)/owncheck_clock/phase GATING_OUT=$(GRADE_FLOW)/owncheck_clock/gating \
                   SCAN_NETLIST=$(GRADE_FINAL).v SCAN_CHAINS=$(GRADE_FLOW)/scan/chains.rpt SCAN_SIM_DIR=$(GRADE_FLOW)/scan_sim \
                   DESIGN=$(GRADE_DESIGN) SIM_BUILD=$(GRADE_FLOW)/sim PHASE_PERIOD_NS=1.000 \
                   PHASE_ARGS="+pending_entries=76 +id=4D534503"

# The 54% utilization check sizes an outline from the netlist, and the
# grade keeps the outline of 1.0, so the plan check against 1.0 stands in
# for it (check-outline's figures are printed by grade-floorplan).
GRADE_OWN_CHECKS := check-clock-tree check-slvt check-supply-layers check-power-sources lclk-phase-layout clock-mux-gating \
                    xprop scan-sim lclk-phase lclk-phase-netlist \
                    test-owncheck test-lclk-phase-layout test-clock-mux-gating test-scan-sim test-lclk-phase-netlist
GRADE_LAYOUT_CHECKS := grade-plan-check test-grade-plan-check grade-exceptions test-grade-exceptions

.PHONY: grade-owncheck grade-handoff test-grade-exceptions

# every check runs; the target fails at the end if any failed
grade-owncheck:
	@failed=""; \
	for check in $(GRADE_LAYOUT_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	for check in $(GRADE_OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(GRADE_CHECK_VARS) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "grade-owncheck: failed:$$failed"; exit 1; fi; \
	echo "grade-owncheck: every check passed"

# The count must fail on the stages of the release flow, whose floorplan
# writes its constraints without the exceptions on swapped flip-flops.
test-grade-exceptions:
	! python3 scripts/sdc_exceptions.py --before $(foreach stage,1_synth 2_floorplan 3_place,$(stage)=$(RESULTS)/$(stage).sdc) \
	  > $(GRADE_FLOW)/exceptions_release.log
	grep -q 'FAIL 2_floorplan: [0-9]* exception commands, 1_synth has' $(GRADE_FLOW)/exceptions_release.log
	@echo "grade-exceptions: the release flow's lost exceptions found as they must be"

# views and their checks, as for the releases, from the grade's layout
grade-handoff:
	$(MAKE) --no-print-directory handoff test-handoff-check handoff-compare HANDOFF_FROM=$(GRADE_RESULTS) HANDOFF=$(GRADE_HANDOFF) \
	  OWNCHECK_SDC=$(GRADE_SDC_DIR)
