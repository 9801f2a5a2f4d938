# ==============================================================================
# spare.mk: the grade's layout with spare cells (release 1.3)
# ==============================================================================

SPARE_FLOW    := build/spare_flow
SPARE_VARIANT := spare
SPARE_THREADS := 8

SPARE_RESULTS := $(SPARE_FLOW)/orfs/results/asap7/mse/$(SPARE_VARIANT)
SPARE_LOGS    := $(SPARE_FLOW)/orfs/logs/asap7/mse/$(SPARE_VARIANT)
SPARE_FINAL   := $(SPARE_RESULTS)/6_final
SPARE_PLAN    := $(SPARE_FLOW)/spares
SPARE_STAGE   := python3 flow/stage.py --stamps $(SPARE_FLOW)/stamps

.PHONY: spare-cells spare-route spare-final spare-gds spare-layout spare-exceptions spare-plan-check

# ------------------------------------------------------------------------------
# Spare cells on a copy of the grade's tree database
# ------------------------------------------------------------------------------

# The grade's variant is left as it is, so that it still builds release 1.2;
# this flow starts from a copy of its tree database, in a folder of its own.
spare-cells: grade-cts
	@mkdir -p $(SPARE_RESULTS) $(SPARE_LOGS) $(SPARE_PLAN)
	$(SPARE_STAGE) spares --inputs $(GRADE_RESULTS)/4_cts.odb $(GRADE_RESULTS)/4_cts.def $(GRADE_RESULTS)/4_cts.sdc \
	  scripts/spare_plan.py scripts/spares.py flow/spare_cells.tcl \
	  --outputs $(SPARE_RESULTS)/4_cts.odb $(SPARE_RESULTS)/4_cts.def $(SPARE_RESULTS)/4_cts.sdc -- \
	  'python3 scripts/spare_plan.py --def $(GRADE_RESULTS)/4_cts.def --lef $(CELL_LEFS) $(MACRO_LEFS) --out $(SPARE_PLAN) \
	     > $(SPARE_PLAN)/plan.log \
	   && START_ODB=$(GRADE_RESULTS)/4_cts.odb SPARE_PLAN=$(SPARE_PLAN)/plan.txt SPARE_ODB=$(SPARE_RESULTS)/4_cts.odb \
	      SPARE_REPORT=$(SPARE_PLAN)/placed.tsv $(call layout_tcl,flow/spare_cells.tcl,$(SPARE_LOGS)/4_2_spares.log) \
	   && cp $(GRADE_RESULTS)/4_cts.sdc $(SPARE_RESULTS)/4_cts.sdc && $(call spare_def,4_cts)'
	@grep -E '^spare_plan: [0-9]+ clusters' $(SPARE_PLAN)/plan.log
	@grep -E '^spare_cells: [0-9]+ cells' $(SPARE_LOGS)/4_2_spares.log

# ------------------------------------------------------------------------------
# Routing, fill and GDS, at the grade's settings and thread count
# ------------------------------------------------------------------------------

SPARE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/config_spare.mk FLOW_VARIANT=$(SPARE_VARIANT) \
             MSE_BUILD=$(CURDIR)/$(GRADE_FLOW) SDC_FILE=$(CURDIR)/$(GRADE_SDC_DIR)/flow.sdc \
             MSE_SDC=$(CURDIR)/$(GRADE_SDC_DIR)/flow.sdc

spare-%: ORFS_DIR = $(SPARE_FLOW)/orfs
spare-cells spare-route spare-final spare-gds: THREADS = $(SPARE_THREADS)

# $(call spare_def,STAGE): DEF beside the stage's database
spare_def = STAGE_ODB=$(SPARE_RESULTS)/$(1).odb STAGE_DEF=$(SPARE_RESULTS)/$(1).def \
            $(PNR_TOOL) -no_splash -exit flow/write_def.tcl > $(SPARE_LOGS)/$(1).def.log 2>&1

spare-route: spare-cells
	$(SPARE_STAGE) route --inputs $(SPARE_RESULTS)/4_cts.odb flow/config.mk flow/config_1g.mk flow/config_spare.mk \
	  $(GRADE_SDC_FILES) \
	  --outputs $(SPARE_RESULTS)/5_route.odb $(SPARE_RESULTS)/5_route.def -- \
	  '$(SPARE_ORFS) do-route && $(call spare_def,5_route)'

spare-final: spare-route
	$(SPARE_STAGE) final --inputs $(SPARE_RESULTS)/5_route.odb flow/config.mk flow/config_1g.mk flow/config_spare.mk \
	  flow/layer_rc.tcl $(GRADE_SDC_FILES) \
	  --outputs $(SPARE_FINAL).odb $(SPARE_FINAL).def -- \
	  '$(SPARE_ORFS) do-finish && $(call spare_def,6_final)'

spare-gds: spare-final
	$(SPARE_STAGE) gds --inputs $(SPARE_FINAL).odb --outputs $(SPARE_FINAL).gds -- '$(SPARE_ORFS) do-gds'

spare-layout: spare-gds spare-exceptions spare-plan-check

# ------------------------------------------------------------------------------
# Exceptions, outline, pins and macros of the spare layout
# ------------------------------------------------------------------------------

# The stages up to the tree are the grade's; from the tree on they are this
# flow's own.
spare-exceptions:
	python3 scripts/sdc_exceptions.py \
	  --before $(foreach stage,1_synth 2_floorplan 3_place,$(stage)=$(GRADE_RESULTS)/$(stage).sdc) \
	  --after $(foreach stage,4_cts 5_route 6_final,$(stage)=$(SPARE_RESULTS)/$(stage).sdc)

spare-plan-check:
	$(MAKE) --no-print-directory grade-plan-check GRADE_PLAN_DEF=$(SPARE_FINAL).def

# ------------------------------------------------------------------------------
# Spare check
# ------------------------------------------------------------------------------

SPARE_CHECK_OUT := $(SPARE_FLOW)/spare_check

# $(call spare_check,DEF,NETLIST,PLAN_DIR,CHAINS,LOG)
spare_check = python3 scripts/check_spares.py --def $(1) --netlist $(2) --plan $(3)/plan.txt --channels $(3)/plan.json \
              --chains $(4) --lef $(CELL_LEFS) $(MACRO_LEFS) > $(5)

.PHONY: spare-check test-spare-check test-spare-check-case

spare-check:
	@mkdir -p $(SPARE_CHECK_OUT)
	$(call spare_check,$(SPARE_FINAL).def,$(SPARE_FINAL).v,$(SPARE_PLAN),$(GRADE_FLOW)/scan/chains.json,$(SPARE_CHECK_OUT)/check.log) \
	  --table $(SPARE_CHECK_OUT)/reach.rst || { grep -E 'FAIL' $(SPARE_CHECK_OUT)/check.log | head -20; exit 1; }
	@grep -E '^check_spares: ([0-9]+ spare|reach|PASS)' $(SPARE_CHECK_OUT)/check.log

# The check must fail on a copy of the final layout and netlist with the
# cells of cluster c10 taken out and one spare output on a functional net.
test-spare-check:
	@mkdir -p $(SPARE_CHECK_OUT)/bad
	python3 scripts/spare_bad_copy.py --def $(SPARE_FINAL).def --netlist $(SPARE_FINAL).v --remove c10 \
	  --connect spare_c05_nand2_0/Y --net _000001_ --out $(SPARE_CHECK_OUT)/bad
	! $(call spare_check,$(SPARE_CHECK_OUT)/bad/layout.def,$(SPARE_CHECK_OUT)/bad/layout.v,$(SPARE_PLAN),$(GRADE_FLOW)/scan/chains.json,$(SPARE_CHECK_OUT)/bad/check.log)
	grep -q '^FAIL cluster c10: 0 of 24 cells in the layout' $(SPARE_CHECK_OUT)/bad/check.log
	grep -q '^FAIL spare_c05_nand2_0/Y drives net _000001_, planned unconnected$$' $(SPARE_CHECK_OUT)/bad/check.log
	grep -q '^FAIL spare_c05_nand2_0/Y drives _000001_ in the netlist$$' $(SPARE_CHECK_OUT)/bad/check.log
	@echo "spare-check: removed cluster and connected spare output found as they must be"

# The same on the kept small case, which needs no layout: cluster c01 is
# planned and missing, and a spare output of c00 drives a register's input.
SPARE_CASE := tests/cases/spares_bad
test-spare-check-case:
	@mkdir -p $(SPARE_CHECK_OUT)
	! $(call spare_check,$(SPARE_CASE)/layout.def,$(SPARE_CASE)/layout.v,$(SPARE_CASE),$(SPARE_CASE)/chains.json,$(SPARE_CHECK_OUT)/case.log)
	grep -q '^FAIL cluster c01: 0 of 10 cells in the layout' $(SPARE_CHECK_OUT)/case.log
	grep -q '^FAIL spare_c00_nand2_0/Y drives net _000001_, planned unconnected$$' $(SPARE_CHECK_OUT)/case.log
	grep -q '^FAIL spare_c00_nand2_0/Y drives _000001_ in the netlist$$' $(SPARE_CHECK_OUT)/case.log
	! grep -q '^FAIL spare_c00_.*/[A-Z0-9]* is on ' $(SPARE_CHECK_OUT)/case.log
	@echo "spare-check: kept bad case failed as it must"

# ==============================================================================
# Own checks, hand-off and release 1.2 against 1.3
# ==============================================================================

# the own checks pointed at the spare layout, sources and constraints
SPARE_CHECK_VARS = FINAL=$(SPARE_FINAL) OWNCHECK=$(SPARE_FLOW)/owncheck OWNCHECK_SDC=$(GRADE_SDC_DIR) \
                   PHASE_OUT=$(SPARE_FLOW)/owncheck_clock/phase GATING_OUT=$(SPARE_FLOW)/owncheck_clock/gating \
                   SCAN_NETLIST=$(SPARE_FINAL).v SCAN_CHAINS=$(GRADE_FLOW)/scan/chains.rpt SCAN_SIM_DIR=$(SPARE_FLOW)/scan_sim \
                   PHASE_NETLIST=$(SPARE_FINAL).v \
                   DESIGN=$(GRADE_DESIGN) SIM_BUILD=$(SPARE_FLOW)/sim PHASE_PERIOD_NS=1.000 \
                   PHASE_ARGS="+pending_entries=76 +id=4D534503"

SPARE_LAYOUT_CHECKS := spare-plan-check test-grade-plan-check spare-exceptions test-grade-exceptions spare-check \
                       test-spare-check test-spare-check-case test-handoff-sdc-spares grade-release-def

# The grade's variant and the spare flow must still build the layouts of
# releases 1.2 and 1.3.
GRADE_RELEASE_DEF_SHA256 := 0251021ed325a4d2560d193c070988ad20f5ec0c0117462027d824938a2a50eb
SPARE_RELEASE_DEF_SHA256 := ad35b68c6b7fe8557a02b7818fcb12aa94b0ddb1dfbd7670af5e0dba1eea46f7

.PHONY: spare-owncheck spare-handoff grade-release-def spare-release-def

grade-release-def:
	@echo "$(GRADE_RELEASE_DEF_SHA256)  $(GRADE_FINAL).def" | sha256sum --check --strict

spare-release-def:
	@echo "$(SPARE_RELEASE_DEF_SHA256)  $(SPARE_FINAL).def" | sha256sum --check --strict

# every check runs; the target fails at the end if any failed
spare-owncheck:
	@failed=""; \
	for check in $(SPARE_LAYOUT_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	for check in $(GRADE_OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(SPARE_CHECK_VARS) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "spare-owncheck: failed:$$failed"; exit 1; fi; \
	echo "spare-owncheck: every check passed"

SPARE_HANDOFF ?= build/handoff_1.3

# views and their checks, as for the releases, from the spare layout
spare-handoff:
	$(MAKE) --no-print-directory handoff test-handoff-check test-handoff-spares handoff-compare HANDOFF_FROM=$(SPARE_RESULTS) \
	  HANDOFF=$(SPARE_HANDOFF) OWNCHECK_SDC=$(GRADE_SDC_DIR)

# Global-route usage of the core and of each macro channel, in the grade's
# layout and in the spare layout, for the run record
.PHONY: route-usage
route-usage:
	@mkdir -p $(SPARE_FLOW)/route_usage
	@for layout in $(GRADE_RESULTS):grade $(SPARE_RESULTS):spare; do \
	  results=$${layout%%:*}; name=$${layout##*:}; \
	  STAGE_ODB=$$results/5_1_grt.odb USAGE_TABLE=$(SPARE_FLOW)/route_usage/$$name.tsv \
	  $(call layout_tcl,scripts/route_usage.tcl,$(SPARE_FLOW)/route_usage/$$name.log) || exit 1; \
	  echo "$$name:"; python3 scripts/route_usage.py --table $(SPARE_FLOW)/route_usage/$$name.tsv \
	    --channels $(SPARE_PLAN)/plan.json || exit 1; \
	done
