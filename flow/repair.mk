# ==============================================================================
# repair.mk: the grade with four repairs, laid out again (release 1.5)
# ==============================================================================

# ------------------------------------------------------------------------------
# Sources and constraints, in copies of their own
# ------------------------------------------------------------------------------

REPAIR_DIR     := build/repair
REPAIR_SRC     := $(REPAIR_DIR)/src
REPAIR_DESIGN  := repair/design.json
REPAIR_PATCHES := $(METAL_PATCHES) tb/passed_over.patch repair/tb.patch repair/rtl.patch
REPAIR_FLOW    := build/repair_flow
REPAIR_SDC_DIR := $(REPAIR_FLOW)/constraints

.PHONY: repair-src repair-sdc repair-bench

# The copy is made beside the old one and replaces it only when it differs,
# so that the layout's targets, which make the copy first, never change the
# sources under a running sign-off or bench.
repair-src:
	rm -rf $(REPAIR_SRC).new
	$(MAKE) --no-print-directory eco-src ECO_SRC=$(REPAIR_SRC).new ECO_PATCHES="$(REPAIR_PATCHES)"
	if diff -r -q $(REPAIR_SRC) $(REPAIR_SRC).new > /dev/null 2>&1; then rm -rf $(REPAIR_SRC).new; \
	else rm -rf $(REPAIR_SRC) && mv $(REPAIR_SRC).new $(REPAIR_SRC); fi

# the release files with the reasons of repair/constraints.patch, and fab_clk
# at the grade's period. The patched copy sources its own files, which the
# period's copies then redirect to theirs, so that no mode reads a release
# file.
repair-sdc:
	rm -rf $(REPAIR_DIR)/constraints
	mkdir -p $(REPAIR_DIR)
	cp -r constraints $(REPAIR_DIR)/
	patch -p1 -d $(REPAIR_DIR) --no-backup-if-mismatch -s < repair/constraints.patch
	sed -i 's|^\(\s*source \)constraints/|\1$(REPAIR_DIR)/constraints/|' $(REPAIR_DIR)/constraints/*.sdc
	python3 scripts/sdc_period.py --period $(GRADE_PERIOD_PS) --source $(REPAIR_DIR)/constraints --out $(REPAIR_SDC_DIR)
	! grep -n '^\s*source \(constraints\|$(REPAIR_DIR)\)/' $(REPAIR_SDC_DIR)/*.sdc

# every run of the 1.5 bench at one fab_clk period
repair-bench: repair-src
	$(MAKE) --no-print-directory bench DESIGN=$(REPAIR_DESIGN) SIM_BUILD=$(REPAIR_DIR)/sim BENCH_PERIOD=1.000

# ==============================================================================
# Layout: the grade's flow to the tree, then the spare cells and routing
# ==============================================================================

# Both flows run on the 1.5 sources and constraints, in folders of their
# own, so that the folders of releases 1.2 and 1.3 are never written.
REPAIR_VARIANT    := repair
REPAIR_SPARE_FLOW := $(REPAIR_FLOW)/spare
REPAIR_TREE       := $(REPAIR_FLOW)/orfs/results/asap7/mse/$(REPAIR_VARIANT)
REPAIR_RESULTS    := $(REPAIR_SPARE_FLOW)/orfs/results/asap7/mse/$(REPAIR_VARIANT)
REPAIR_FINAL      := $(REPAIR_RESULTS)/6_final
REPAIR_VARS        = GRADE_FLOW=$(REPAIR_FLOW) GRADE_DESIGN=$(REPAIR_DESIGN) GRADE_VARIANT=$(REPAIR_VARIANT) \
                     GRADE_SRC_TARGET=repair-src GRADE_SDC_TARGET=repair-sdc \
                     SPARE_FLOW=$(REPAIR_SPARE_FLOW) SPARE_VARIANT=$(REPAIR_VARIANT)

.PHONY: repair-synth repair-floorplan repair-place repair-cts repair-spares repair-route repair-final repair-gds \
        repair-layout repair-timing repair-check

repair-synth repair-floorplan repair-place repair-cts repair-timing repair-check: repair-%:
	$(MAKE) --no-print-directory grade-$* $(REPAIR_VARS)

repair-spares:
	$(MAKE) --no-print-directory spare-cells $(REPAIR_VARS)

repair-route repair-final repair-gds: repair-%:
	$(MAKE) --no-print-directory spare-$* $(REPAIR_VARS)

repair-layout: repair-gds repair-exceptions repair-plan-check

# ==============================================================================
# Own checks, hand-off and sign-off of release 1.5
# ==============================================================================

.PHONY: repair-exceptions repair-plan-check repair-spare-check test-repair-spare-check repair-owncheck repair-handoff \
        repair-signoff-run

# from the grade's stages up to the tree, then the spare flow's
repair-exceptions repair-plan-check: repair-%:
	$(MAKE) --no-print-directory spare-$* $(REPAIR_VARS)

repair-spare-check:
	$(MAKE) --no-print-directory spare-check $(REPAIR_VARS)

# the check on a copy of the 1.5 layout with a cluster taken out and a spare
# output on a functional net
test-repair-spare-check:
	$(MAKE) --no-print-directory test-spare-check $(REPAIR_VARS)

# the own checks pointed at the 1.5 layout, sources and constraints
REPAIR_CHECK_VARS = FINAL=$(REPAIR_FINAL) OWNCHECK=$(REPAIR_FLOW)/owncheck OWNCHECK_SDC=$(REPAIR_SDC_DIR) \
                    PHASE_OUT=$(REPAIR_FLOW)/owncheck_clock/phase GATING_OUT=$(REPAIR_FLOW)/owncheck_clock/gating \
                    SCAN_NETLIST=$(REPAIR_FINAL).v SCAN_CHAINS=$(REPAIR_FLOW)/scan/chains.rpt \
                    SCAN_SIM_DIR=$(REPAIR_FLOW)/scan_sim PHASE_NETLIST=$(REPAIR_FINAL).v DESIGN=$(REPAIR_DESIGN) \
                    SIM_BUILD=$(REPAIR_FLOW)/sim PHASE_PERIOD_NS=1.000 \
                    PHASE_ARGS="+pending_entries=76 +id=4D534504 +control_reset=4"

REPAIR_LAYOUT_CHECKS := repair-plan-check test-grade-plan-check repair-exceptions test-grade-exceptions repair-spare-check \
                        test-repair-spare-check test-spare-check-case test-handoff-sdc-spares

# every check runs; the target fails at the end if any failed
repair-owncheck:
	@failed=""; \
	for check in $(REPAIR_LAYOUT_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	for check in $(GRADE_OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(REPAIR_CHECK_VARS) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "repair-owncheck: failed:$$failed"; exit 1; fi; \
	echo "repair-owncheck: every check passed"

REPAIR_HANDOFF ?= build/handoff_1.5

# views and their checks, as for the releases, from the 1.5 layout
repair-handoff:
	$(MAKE) --no-print-directory handoff test-handoff-check test-handoff-spares handoff-compare HANDOFF_FROM=$(REPAIR_RESULTS) \
	  HANDOFF=$(REPAIR_HANDOFF) OWNCHECK_SDC=$(REPAIR_SDC_DIR)

repair-signoff-run: signoff-views repair-sdc
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(GRADE_SIGNOFF_OUT)

# port timing of the 1.5 views against those of 1.3 (make spare-handoff),
# whose views release 1.4 moved by 0.6 ps at most
.PHONY: repair-view-shift
repair-view-shift:
	python3 scripts/view_shift.py --old $(SPARE_HANDOFF)/compare/table.rst --new $(REPAIR_HANDOFF)/compare/table.rst
