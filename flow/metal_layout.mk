# ==============================================================================
# metal_layout.mk: the change of release 1.4 in metal, on the 1.3 layout
# ==============================================================================

# Release 1.5 is laid out anew and no longer needs the change, so the build
# leaves this file out. These targets run as part of flow/metal.mk at commit
# a1a796c (tag v1.4).

.PHONY: metal-synth metal-synth-run

# The 1.4 sources synthesized at the grade's period, as its layout was, for
# the equivalence proof of the change. The appended SYNTH_SDC replaces the
# flow's constraints for this run alone.
metal-synth: metal-src grade-sdc
	$(MAKE) --no-print-directory metal-synth-run DESIGN=$(METAL_DESIGN) SYNTH_DIR=$(METAL_DIR)/synth

metal-synth-run: SYNTH_ENV += SYNTH_SDC=$(GRADE_SDC_DIR)/flow.sdc
metal-synth-run:
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(SYNTH_RUN)
	@grep -E '^(cells|registers|area)' $(SYNTH_DIR)/results.rpt

# ==============================================================================
# Layout: the change in metal on a copy of the routed 1.3 database
# ==============================================================================

METAL_FLOW    := build/metal_flow
METAL_VARIANT := metal
METAL_THREADS := 8
METAL_RESULTS := $(METAL_FLOW)/orfs/results/asap7/mse/$(METAL_VARIANT)
METAL_LOGS    := $(METAL_FLOW)/orfs/logs/asap7/mse/$(METAL_VARIANT)
METAL_FINAL   := $(METAL_RESULTS)/6_final
METAL_ECO     := $(METAL_FLOW)/eco
METAL_USED    := $(METAL_ECO)/used_spares.tsv
METAL_STAGE   := python3 flow/stage.py --stamps $(METAL_FLOW)/stamps

# The final report and GDS of the spare layout's settings, in a variant of
# its own; 1.3's folder is read and never written.
METAL_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/config_spare.mk FLOW_VARIANT=$(METAL_VARIANT) \
             MSE_BUILD=$(CURDIR)/$(GRADE_FLOW) SDC_FILE=$(CURDIR)/$(GRADE_SDC_DIR)/flow.sdc \
             MSE_SDC=$(CURDIR)/$(GRADE_SDC_DIR)/flow.sdc

metal-%: ORFS_DIR = $(METAL_FLOW)/orfs
metal-eco metal-final metal-gds: THREADS = $(METAL_THREADS)

.PHONY: metal-eco metal-final metal-gds

metal-eco: spare-final
	@mkdir -p $(METAL_RESULTS) $(METAL_LOGS) $(METAL_ECO)
	$(METAL_STAGE) eco --inputs $(SPARE_FINAL).odb $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/5_route.sdc eco/metal/layout.tcl \
	  --settings "$(METAL_THREADS)" --outputs $(METAL_RESULTS)/6_1_fill.odb $(METAL_USED) -- \
	  'cp $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/5_route.sdc $(METAL_RESULTS)/ \
	   && START_ODB=$(SPARE_FINAL).odb ECO_ODB=$(METAL_RESULTS)/6_1_fill.odb ECO_DIR=$(METAL_ECO) USED_SPARES=$(METAL_USED) \
	      THREADS=$(METAL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(call layout_tcl,eco/metal/layout.tcl,$(METAL_LOGS)/metal_eco.log) \
	   || { grep -E "^metal_eco:|ERROR|Error" $(METAL_LOGS)/metal_eco.log | tail -20; exit 1; }'
	@grep -E '^metal_eco: [0-9]' $(METAL_LOGS)/metal_eco.log

metal-final: metal-eco
	$(METAL_STAGE) final --inputs $(METAL_RESULTS)/6_1_fill.odb flow/config.mk flow/config_1g.mk flow/config_spare.mk \
	  flow/layer_rc.tcl $(GRADE_SDC_FILES) \
	  --outputs $(METAL_FINAL).odb $(METAL_FINAL).def $(METAL_FINAL).v $(METAL_FINAL).spef -- \
	  '$(METAL_ORFS) do-6_final.sdc do-6_report \
	   && STAGE_ODB=$(METAL_FINAL).odb STAGE_DEF=$(METAL_FINAL).def $(call layout_tcl,flow/write_def.tcl,$(METAL_LOGS)/6_final.def.log)'

metal-gds: metal-final
	$(METAL_STAGE) gds --inputs $(METAL_FINAL).odb --outputs $(METAL_FINAL).gds -- '$(METAL_ORFS) do-gds'

# ------------------------------------------------------------------------------
# Timing of the change, before and after, from the flow's parasitics
# ------------------------------------------------------------------------------

# worst setup and hold of every mode at each corner, and the slack at the
# registers whose inputs the change moves; one session a mode and corner
METAL_TIMING    := $(METAL_FLOW)/timing
METAL_ENDPOINTS := u_csr/cfg_spec_enable?_DFFE_PP_/D u_csr/csr_rdata?0??_DFFE_PP_/D u_csr/csr_rdata?1??_DFFE_PP_/D \
                   u_csr/csr_rdata?2??_DFFE_PP_/D

# $(call metal_timing_report,LAYOUT,NAME,MODE,CORNER)
metal_timing_report = MODE=$(3) MODE_SDC=$(GRADE_SDC_DIR)/$(3).sdc STAGE_ODB=$(1).odb STAGE_SPEF=$(1).spef \
                      PLATFORM_DIR=$(PLATFORM_DIR) PLACED=1 CLOCKED=1 LIBS="$(call owncheck_libs,$(4))" \
                      ENDPOINTS="$(METAL_ENDPOINTS)" THREADS=$(METAL_THREADS) \
                      $(call layout_tcl,flow/report_timing.tcl,$(METAL_TIMING)/$(2)_$(3)_$(4).rpt) \
                      || { tail -5 $(METAL_TIMING)/$(2)_$(3)_$(4).rpt; exit 1; }

.PHONY: metal-timing
metal-timing:
	@mkdir -p $(METAL_TIMING)
	@$(foreach corner,$(ECO_TIMING_CORNERS),$(foreach mode,$(MODES),\
	  $(call metal_timing_report,$(SPARE_FINAL),before,$(mode),$(corner)) && \
	  $(call metal_timing_report,$(METAL_FINAL),after,$(mode),$(corner)) &&)) true
	python3 scripts/eco_timing_table.py --modes $(MODES) --corners $(ECO_TIMING_CORNERS) --dir $(METAL_TIMING)

# ------------------------------------------------------------------------------
# What the change alters: wiring by net and layer, and masks
# ------------------------------------------------------------------------------

# The altered layers come from the DEFs; the [frozen] table of the sign-off
# lists every other one.
.PHONY: metal-wire-diff metal-masks

metal-wire-diff:
	@mkdir -p $(METAL_ECO)
	python3 scripts/def_wire_diff.py --old $(SPARE_FINAL).def --new $(METAL_FINAL).def --tech-lef $(TECH_LEF) \
	  --table $(METAL_ECO)/rerouted.rst > $(METAL_ECO)/wire_diff.log || { tail -3 $(METAL_ECO)/wire_diff.log; exit 1; }
	@grep '^def_wire_diff:' $(METAL_ECO)/wire_diff.log

# Masks for the order: each GDS layer flattened, through the via cells, and
# compared with 1.3's. A report, not a check.
metal-masks:
	@mkdir -p $(METAL_ECO)
	python3 scripts/gds_layer_xor.py --old $(SPARE_FINAL).gds --new $(METAL_FINAL).gds \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --table $(METAL_ECO)/masks.rst > $(METAL_ECO)/masks.log \
	  || { tail -3 $(METAL_ECO)/masks.log; exit 1; }
	@cat $(METAL_ECO)/masks.log

# ------------------------------------------------------------------------------
# Spare check with the change's list of used spares
# ------------------------------------------------------------------------------

METAL_SPARE_CHECK_OUT := $(METAL_FLOW)/spare_check

.PHONY: metal-spare-check test-metal-spare-check test-spare-check-used-case

metal-spare-check:
	@mkdir -p $(METAL_SPARE_CHECK_OUT)
	$(call spare_check,$(METAL_FINAL).def,$(METAL_FINAL).v,$(SPARE_PLAN),$(GRADE_FLOW)/scan/chains.json,$(METAL_SPARE_CHECK_OUT)/check.log) \
	  --used $(METAL_USED) --table $(METAL_SPARE_CHECK_OUT)/reach.rst \
	  || { grep -E 'FAIL' $(METAL_SPARE_CHECK_OUT)/check.log | head -20; exit 1; }
	@grep -E '^check_spares: ([0-9]+ spare|used|cluster c21|left|reach|PASS)' $(METAL_SPARE_CHECK_OUT)/check.log

# The check must fail on a copy of the 1.4 layout and netlist with one more
# spare output on a functional net, which the list leaves out, and with an
# input of a listed spare back on its tie net.
test-metal-spare-check:
	@mkdir -p $(METAL_SPARE_CHECK_OUT)/bad
	python3 scripts/spare_bad_copy.py --def $(METAL_FINAL).def --netlist $(METAL_FINAL).v --connect spare_c21_xor2_0/Y \
	  --net _000001_ --tie spare_c21_nor2_0/A --tie-net spare_c21_high_0 --out $(METAL_SPARE_CHECK_OUT)/bad
	! $(call spare_check,$(METAL_SPARE_CHECK_OUT)/bad/layout.def,$(METAL_SPARE_CHECK_OUT)/bad/layout.v,$(SPARE_PLAN),$(GRADE_FLOW)/scan/chains.json,$(METAL_SPARE_CHECK_OUT)/bad/check.log) \
	  --used $(METAL_USED)
	grep -q '^FAIL spare_c21_xor2_0 is connected but not in the list of used spares$$' $(METAL_SPARE_CHECK_OUT)/bad/check.log
	grep -q '^FAIL spare_c21_nor2_0/A is on tie net spare_c21_high_0, listed on net9107$$' $(METAL_SPARE_CHECK_OUT)/bad/check.log
	@echo "metal-spare-check: unlisted spare and tied listed spare found as they must be"

# The same two faults on the kept small case, which needs no layout
SPARE_USED_CASE := tests/cases/spares_used_bad
test-spare-check-used-case:
	@mkdir -p $(METAL_SPARE_CHECK_OUT)
	! $(call spare_check,$(SPARE_USED_CASE)/layout.def,$(SPARE_USED_CASE)/layout.v,$(SPARE_USED_CASE),$(SPARE_USED_CASE)/chains.json,$(METAL_SPARE_CHECK_OUT)/case.log) \
	  --used $(SPARE_USED_CASE)/used_spares.tsv
	grep -q '^FAIL spare_c00_nand2_0 is connected but not in the list of used spares$$' $(METAL_SPARE_CHECK_OUT)/case.log
	grep -q '^FAIL spare_c00_nor2_0/A is on tie net spare_c00_high_0, listed on _000001_$$' $(METAL_SPARE_CHECK_OUT)/case.log
	! grep -q '^FAIL spare_c00_xor2_0' $(METAL_SPARE_CHECK_OUT)/case.log
	@echo "spare-check: kept case of a change failed as it must"

# ==============================================================================
# Own checks, hand-off and releases 1.2 and 1.3 against 1.4
# ==============================================================================

# the own checks pointed at the 1.4 layout, sources and constraints
METAL_CHECK_VARS = FINAL=$(METAL_FINAL) OWNCHECK=$(METAL_FLOW)/owncheck OWNCHECK_SDC=$(GRADE_SDC_DIR) \
                   PHASE_OUT=$(METAL_FLOW)/owncheck_clock/phase GATING_OUT=$(METAL_FLOW)/owncheck_clock/gating \
                   SCAN_NETLIST=$(METAL_FINAL).v SCAN_CHAINS=$(GRADE_FLOW)/scan/chains.rpt SCAN_SIM_DIR=$(METAL_FLOW)/scan_sim \
                   PHASE_NETLIST=$(METAL_FINAL).v DESIGN=$(METAL_DESIGN) SIM_BUILD=$(METAL_FLOW)/sim PHASE_PERIOD_NS=1.000 \
                   PHASE_ARGS="+pending_entries=76 +id=4D534504 +control_reset=4"

METAL_LAYOUT_CHECKS := metal-plan-check test-grade-plan-check metal-exceptions test-grade-exceptions metal-spare-check \
                       test-metal-spare-check test-spare-check-used-case spare-release-def grade-release-def metal-timing

.PHONY: metal-plan-check metal-exceptions metal-owncheck metal-handoff

metal-plan-check:
	$(MAKE) --no-print-directory grade-plan-check GRADE_PLAN_DEF=$(METAL_FINAL).def

# The stages up to the tree are the grade's, then the spare flow's; the
# change copies the constraints of 1.3's final stage.
metal-exceptions:
	python3 scripts/sdc_exceptions.py \
	  --before $(foreach stage,1_synth 2_floorplan 3_place,$(stage)=$(GRADE_RESULTS)/$(stage).sdc) \
	  --after $(foreach stage,4_cts 5_route,$(stage)=$(SPARE_RESULTS)/$(stage).sdc) 6_final=$(METAL_FINAL).sdc

# every check runs; the target fails at the end if any failed
metal-owncheck:
	@failed=""; \
	for check in $(METAL_LAYOUT_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	for check in $(GRADE_OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(METAL_CHECK_VARS) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "metal-owncheck: failed:$$failed"; exit 1; fi; \
	echo "metal-owncheck: every check passed"

METAL_HANDOFF ?= build/handoff_1.4

# views and their checks, as for the releases, from the 1.4 layout
metal-handoff:
	$(MAKE) --no-print-directory handoff test-handoff-check test-handoff-spares handoff-compare HANDOFF_FROM=$(METAL_RESULTS) \
	  HANDOFF=$(METAL_HANDOFF) OWNCHECK_SDC=$(GRADE_SDC_DIR)

# port timing of the 1.4 views against those of 1.3 (make spare-handoff)
.PHONY: metal-view-shift
metal-view-shift:
	python3 scripts/view_shift.py --old $(SPARE_HANDOFF)/compare/table.rst --new $(METAL_HANDOFF)/compare/table.rst

# ------------------------------------------------------------------------------
# Sign-off of release 1.4
# ------------------------------------------------------------------------------

METAL_SIGNOFF_CONFIG := signoff/mse_1g_eco.toml
METAL_SIGNOFF_OUT    ?= build/signoff_1g_eco

.PHONY: metal-signoff-run

metal-signoff-run: signoff-views grade-sdc
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(METAL_SIGNOFF_OUT)
