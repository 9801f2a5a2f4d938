# ==============================================================================
# Makefile: build of the mse block
# ==============================================================================

.DEFAULT_GOAL := help

# ==============================================================================
# Flow: synthesis to layout
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# The layout repeats exactly only at the thread count that built it (8).
THREADS      ?= 8

BUILD     := build/flow
export MSE_BUILD = $(CURDIR)/$(BUILD)
SYNTH_DIR := $(BUILD)/synth
PLAN_DIR  := $(BUILD)/floorplan
ORFS_DIR  := $(BUILD)/orfs
RESULTS   := $(ORFS_DIR)/results/asap7/mse/base
LOGS      := $(ORFS_DIR)/logs/asap7/mse/base
STAGE     := python3 flow/stage.py --stamps $(BUILD)/stamps

# design sources, from design.json
DESIGN         ?= design.json
RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
RTL_INCLUDES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["inc"]))')
RTL_PARAMETERS ?=
SDC_FILES      := $(wildcard constraints/*.sdc)

# libraries: slow corner, LVT and RVT to start (SLVT at most a quarter of the cells)
SYNTH_VT        ?= LVT RVT
SYNTH_CELL_LIBS  = $(foreach vt,$(SYNTH_VT),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_MASTERS   := fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64
MACRO_LIBS       = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_LEFS       = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_LEFS        = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# DFFHQx4 has no scan twin; the rest are the platform's own bars.
DONT_USE     := DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
# The flow may size the scan flip-flops that it swaps in.
FLOW_DONT_USE := $(filter-out SDF*,$(DONT_USE)) SDFL*
KEEP_CELLS   := *_clk_mux/u_* *u_icg
SYNTH_EFFORT ?= medium
NETLIST      := $(SYNTH_DIR)/mse.v

include tools/tools.mk

.PHONY: synth floorplan place cts route final gds ci-flow check-floorplan test-check-floorplan test-check-placed timing picture \
        scan-sim-models scan-sim test-scan-sim clean-flow

synth:
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(STAGE) synth --inputs $(DESIGN) $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) tools/tools.mk \
	  --settings "$(SYNTH_VT)" "$(DONT_USE)" "$(KEEP_CELLS)" "$(SYNTH_EFFORT)" "$(RTL_PARAMETERS)" \
	  --outputs $(NETLIST) -- '$(SYNTH_RUN)'

floorplan: synth
	$(STAGE) floorplan --inputs $(NETLIST) flow/floorplan.py flow/config.mk flow/pdn.tcl flow/scan_swap.tcl $(SDC_FILES) tools/tools.mk \
	  --settings "$(FLOW_DONT_USE)" --outputs $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def -- \
	  'python3 flow/floorplan.py --netlist $(NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) --out $(PLAN_DIR) \
	   && $(ORFS) do-yosys do-1_synth do-floorplan && $(call write_def,2_floorplan)'

place: floorplan
	$(STAGE) place --inputs $(RESULTS)/2_floorplan.odb flow/config.mk flow/post_global_place.tcl flow/clock_roots.tcl flow/scan_stitch.tcl \
	  $(SDC_FILES) \
	  --outputs $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_3_place_gp.def -- \
	  '$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && $(call write_def,3_3_place_gp)'

cts: place
	$(STAGE) cts --inputs $(RESULTS)/3_3_place_gp.odb flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl flow/scan_order.tcl $(SDC_FILES) \
	  --outputs $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.def -- \
	  '$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts && $(call write_def,4_cts)'

route: cts
	$(STAGE) route --inputs $(RESULTS)/4_cts.odb flow/config.mk $(SDC_FILES) \
	  --outputs $(RESULTS)/5_route.odb $(RESULTS)/5_route.def -- \
	  '$(ORFS) do-route && $(call write_def,5_route)'

final: route
	$(STAGE) final --inputs $(RESULTS)/5_route.odb flow/config.mk flow/layer_rc.tcl $(SDC_FILES) \
	  --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.def -- \
	  '$(ORFS) do-finish && $(call write_def,6_final)'

gds: final
	$(STAGE) gds --inputs $(RESULTS)/6_final.odb --outputs $(RESULTS)/6_final.gds -- '$(ORFS) do-gds'

# The flow through global placement, held to its constraints and floorplan
ci-flow: place
	STAGE_ODB=$(RESULTS)/3_3_place_gp.odb MSE_SDC=constraints/flow.sdc LIBS="$(SYNTH_CELL_LIBS) $(MACRO_LIBS)" \
	  LAYER_RC=flow/layer_rc.tcl $(call layout_tcl,flow/check_placed.tcl,$(BUILD)/check_placed.log) \
	  || { grep -E 'check_placed|rror' $(BUILD)/check_placed.log; exit 1; }
	@grep -E '^check_placed:' $(BUILD)/check_placed.log
	@! grep -E 'unconstrained endpoint|missing set_(input|output)_delay|not found|no matches' $(BUILD)/check_placed.log
	$(MAKE) --no-print-directory check-floorplan

# placed layout against the floorplan and scan plan
CHECK_DEF ?= $(RESULTS)/3_3_place_gp.def
check-floorplan:
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --plan $(PLAN_DIR)/floorplan.json --config flow/config.mk \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --chains $(BUILD)/scan/chains.json

# The placed check must find the faults of its kept bad constraints: a
# constraint on a port that does not exist and an output without a delay.
test-check-placed: place
	-STAGE_ODB=$(RESULTS)/3_3_place_gp.odb MSE_SDC=tests/cases/flow_bad.sdc LIBS="$(SYNTH_CELL_LIBS) $(MACRO_LIBS)" \
	  LAYER_RC=flow/layer_rc.tcl $(call layout_tcl,flow/check_placed.tcl,$(BUILD)/check_placed_bad.log)
	grep -q "port 'lnk_flit_ready' not found" $(BUILD)/check_placed_bad.log
	grep -q 'There is 1 unconstrained endpoint' $(BUILD)/check_placed_bad.log
	@echo "check_placed: bad constraints found as they must be"

# The check must fail on its kept bad case: a tracker macro whose pins face
# the west edge and a link pin on the west edge.
test-check-floorplan:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	  --plan tests/cases/floorplan_bad/floorplan.json --config flow/config.mk --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  > $(BUILD)/check_floorplan_bad.log
	grep -q 'FAIL macro u_tracker/g_tag\[0\].u_tag_sram/u_macro: pins face west' $(BUILD)/check_floorplan_bad.log
	grep -q 'FAIL pin lnk_flit\[0\]: on the west edge' $(BUILD)/check_floorplan_bad.log
	@echo "check_floorplan: bad case failed as it must"

# slow-corner timing of a stage in every mode
TIMING_STAGE ?= 3_3_place_gp
MODES        := func_full func_half scan_shift
timing:
	@mkdir -p $(BUILD)/timing/$(TIMING_STAGE)
	@for mode in $(MODES); do \
	  MODE=$$mode MODE_SDC=constraints/$$mode.sdc STAGE_ODB=$(RESULTS)/$(TIMING_STAGE).odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  STAGE_SPEF=$(RESULTS)/$(TIMING_STAGE).spef \
	  PLACED=$(if $(filter 2_%,$(TIMING_STAGE)),0,1) CLOCKED=$(if $(filter 4_% 5_% 6_%,$(TIMING_STAGE)),1,0) LIBS="$(SYNTH_CELL_LIBS) $(MACRO_LIBS)" \
	  $(call layout_tcl,flow/report_timing.tcl,$(BUILD)/timing/$(TIMING_STAGE)/$$mode.rpt) || exit 1; \
	  grep -E '^(mode|worst slack|tns)' $(BUILD)/timing/$(TIMING_STAGE)/$$mode.rpt; \
	done

# small picture of a placed or routed DEF: drawn at 0.06 um a pixel, where
# cells still show, then scaled down (Debian's imagemagick)
PICTURE_DEF ?= $(RESULTS)/3_3_place_gp.def
PICTURE     ?= runs/placed.png
# cells marked on the picture: a table with cell, x_um and y_um columns
PICTURE_MARKS ?=
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE=$(CURDIR)/$(BUILD)/picture_full.png \
	  LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail $(BUILD)/picture.log; exit 1; }
	$(if $(PICTURE_MARKS),python3 scripts/picture_marks.py --def $(PICTURE_DEF) --image $(BUILD)/picture_full.png \
	  --marks $(PICTURE_MARKS) --out $(BUILD)/picture_marks.mvg && \
	  /usr/bin/convert $(BUILD)/picture_full.png -draw "$$(cat $(BUILD)/picture_marks.mvg)" $(BUILD)/picture_full.png)
	/usr/bin/convert $(BUILD)/picture_full.png -resize 400x -strip -colors 64 PNG8:$(PICTURE)

# Shift through every chain of a netlist, with the kit's cell models. The
# platform models RVT cells only, so the LVT cells are renamed copies.
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS  ?= $(BUILD)/scan/chains.rpt
SCAN_SIM_DIR := $(BUILD)/scan_sim
CELL_MODELS  := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

# $(call scan_plusargs,BAD_CHAIN): lengths and polarity of the chains, with
# one more flip-flop expected on BAD_CHAIN
scan_plusargs = $(shell awk -v bad=$(1) '$$1 == "chain" {printf "+length%s=%d +inverts%s=%d ", $$2, $$3 + ($$2 == bad), $$2, ($$5 == "yes")}' $(SCAN_CHAINS))

scan-sim-models:
	@test -s $(SCAN_CHAINS) || { echo "scan-sim: no chain report $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(SCAN_SIM_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODELS) > $(SCAN_SIM_DIR)/cells_lvt.v
	printf '%s\n' $(CELL_MODELS) $(SCAN_SIM_DIR)/cells_lvt.v $(wildcard rtl/macros/*.v) $(SCAN_NETLIST) \
	  tests/scan_shift_tb.sv > $(SCAN_SIM_DIR)/files.f

scan-sim: scan-sim-models
	$(call netlist_sim,$(SCAN_SIM_DIR)/files.f,scan_shift_tb,$(call scan_plusargs,-1),$(SCAN_SIM_DIR)/scan_shift.log) \
	  || { tail -20 $(SCAN_SIM_DIR)/scan_shift.log; exit 1; }
	@grep -E '^(chain|SCAN)' $(SCAN_SIM_DIR)/scan_shift.log
	@grep -q '^SCAN PASS' $(SCAN_SIM_DIR)/scan_shift.log

# The shift must fail on its two bad cases, and only on the chain concerned:
# one more flip-flop expected on chain 3 than was stitched, and the SI pins
# of two neighbours on chain 5 exchanged in a copy of the netlist.
test-scan-sim: scan-sim-models
	! $(call netlist_sim,$(SCAN_SIM_DIR)/files.f,scan_shift_tb,$(call scan_plusargs,3),$(SCAN_SIM_DIR)/scan_shift_bad.log)
	grep -q '^SCAN FAIL' $(SCAN_SIM_DIR)/scan_shift_bad.log
	grep -E '^chain 3: .* [1-9][0-9]* wrong' $(SCAN_SIM_DIR)/scan_shift_bad.log
	! grep -E '^chain [0124567]: .* [1-9][0-9]* wrong' $(SCAN_SIM_DIR)/scan_shift_bad.log
	python3 scripts/scan_swap_inputs.py --netlist $(SCAN_NETLIST) --chains $(dir $(SCAN_CHAINS))chains.json \
	  --chain 5 --position 800 --out $(SCAN_SIM_DIR)/swapped.v
	sed 's|^$(SCAN_NETLIST)$$|$(SCAN_SIM_DIR)/swapped.v|' $(SCAN_SIM_DIR)/files.f > $(SCAN_SIM_DIR)/files_swapped.f
	! $(call netlist_sim,$(SCAN_SIM_DIR)/files_swapped.f,scan_shift_tb,$(call scan_plusargs,-1),$(SCAN_SIM_DIR)/scan_shift_swapped.log)
	grep -q '^SCAN FAIL' $(SCAN_SIM_DIR)/scan_shift_swapped.log
	grep -E '^chain 5: .* [1-9][0-9]* wrong' $(SCAN_SIM_DIR)/scan_shift_swapped.log
	! grep -E '^chain [0-46-7]: .* [1-9][0-9]* wrong' $(SCAN_SIM_DIR)/scan_shift_swapped.log
	@echo "scan-sim: bad chain length and swapped scan inputs found as they must be"

clean-flow:
	rm -rf $(BUILD)

# ==============================================================================
# Hand-off views of the routed block
# ==============================================================================

# Views of release 1.1 come from the ECO's layout. Those of release 1.0 stay
# buildable with HANDOFF_FROM=$(RESULTS) HANDOFF=build/handoff_1.0.
HANDOFF_FROM    ?= $(ECO_RESULTS)
HANDOFF         ?= build/handoff
HANDOFF_CORNERS := SS FF TT
TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# $(call corner_libs,CORNER): the platform's views of one corner, LVT and RVT
# as the layout uses, and the memories' typical views
corner_libs = $(foreach vt,LVT RVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
                INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                SEQ_$(vt)_$(1)_nldm_220123.lib)) $(MACRO_LIBS)
corner_tag  = $(subst S,s,$(subst F,f,$(subst T,t,$(1))))
view_name   = mse_$(1)_$(call corner_tag,$(2))
HANDOFF_LIBS := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(call view_name,$(mode),$(corner)).lib))

# Self-contained constraints, with the mean clock arrivals of one corner
HANDOFF_SDC_CORNER := SS
HANDOFF_LAYOUT     ?= $(HANDOFF_FROM)/6_final

# $(call handoff_sdc,MODE): one mode's sign-off constraints, read on the
# final netlist and SPEF and written out alone
handoff_sdc = echo "handoff: mse_$(1).sdc" && \
              LIBS="$(call corner_libs,$(HANDOFF_SDC_CORNER))" NETLIST=$(HANDOFF)/mse.v SPEF=$(HANDOFF)/mse.spef \
              MODE=$(1) MODE_SDC=$(OWNCHECK_SDC)/$(1).sdc CORNER=$(HANDOFF_SDC_CORNER) OUT_SDC=$(HANDOFF)/sdc/mse_$(1).sdc \
              LAYOUT="$(HANDOFF_LAYOUT)" SPEF_SHA256=$$(sha256sum $(HANDOFF)/mse.spef | cut -c1-16) \
              $(call layout_tcl,flow/handoff_sdc.tcl,$(HANDOFF)/logs/mse_$(1)_sdc.log) \
              || { tail -5 $(HANDOFF)/logs/mse_$(1)_sdc.log; exit 1; }

# $(call handoff_sdc_check,SDC,LOG[,NETLIST,SPEF]): an SDC read back alone on
# the hand-off netlist and SPEF
handoff_sdc_check = LIBS="$(call corner_libs,$(HANDOFF_SDC_CORNER))" NETLIST=$(or $(3),$(HANDOFF)/mse.v) \
                    SPEF=$(or $(4),$(HANDOFF)/mse.spef) MODE_SDC=$(1) $(call layout_tcl,flow/handoff_sdc_check.tcl,$(2))

# $(call handoff_view,MODE,CORNER): one Liberty view in a session of its own
handoff_view = echo "handoff: $(call view_name,$(1),$(2))" && \
               LIBS="$(call corner_libs,$(2))" STAGE_ODB=$(HANDOFF_FROM)/6_final.odb STAGE_SPEF=$(HANDOFF_FROM)/6_final.spef \
               MODE_SDC=$(HANDOFF)/model_sdc/mse_$(1).sdc LIBRARY_NAME=$(call view_name,$(1),$(2)) \
               MODEL_LIB=$(HANDOFF)/lib/$(call view_name,$(1),$(2)).lib \
               $(call layout_tcl,flow/handoff_model.tcl,$(HANDOFF)/logs/$(call view_name,$(1),$(2)).log) \
               || { tail -5 $(HANDOFF)/logs/$(call view_name,$(1),$(2)).log; exit 1; }

.PHONY: handoff handoff-check test-handoff-check test-handoff-spares test-handoff-sdc-spares handoff-compare

# The flow's results are read, never rebuilt here.
handoff:
	@for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do \
	  test -s $(HANDOFF_FROM)/$$file || { echo "handoff: no $(HANDOFF_FROM)/$$file"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/lib $(HANDOFF)/sdc $(HANDOFF)/model_sdc $(HANDOFF)/logs
	cp $(HANDOFF_FROM)/6_final.gds $(HANDOFF)/mse.gds
	cp $(HANDOFF_FROM)/6_final.v $(HANDOFF)/mse.v
	cp $(HANDOFF_FROM)/6_final.spef $(HANDOFF)/mse.spef
	@export THREADS=$(THREADS) && $(foreach mode,$(MODES),$(call handoff_sdc,$(mode)) &&) true

	# The models are written without the port drivers, because write_timing_model
	# counts the clock port's driving cell into every arc.
	for mode in $(MODES); do \
	  sed '/^set_driving_cell/d' $(HANDOFF)/sdc/mse_$$mode.sdc > $(HANDOFF)/model_sdc/mse_$$mode.sdc || exit 1; done
	! grep -n -e set_driving_cell -e '^source' $(HANDOFF)/model_sdc/*.sdc

	STAGE_ODB=$(HANDOFF_FROM)/6_final.odb ABSTRACT_LEF=$(HANDOFF)/mse.lef THREADS=$(THREADS) \
	  $(call layout_tcl,flow/handoff_lef.tcl,$(HANDOFF)/logs/mse_lef.log) || { tail -5 $(HANDOFF)/logs/mse_lef.log; exit 1; }
	@export THREADS=$(THREADS) && $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(mode),$(corner)) &&)) true
	$(MAKE) --no-print-directory handoff-check

# LEF and Liberty read back in a fresh session against the netlist's ports,
# each mode's SDC alone in a session of its own, the GDS's top cell, and the
# copies against their sources
handoff-check:
	NETLIST=$(HANDOFF)/mse.v TECH_LEF=$(TECH_LEF) ABSTRACT_LEF=$(HANDOFF)/mse.lef MODEL_LIBS="$(HANDOFF_LIBS)" \
	  $(call layout_tcl,flow/handoff_check.tcl,$(HANDOFF)/logs/check.log) || { grep -E '^handoff_check|rror' $(HANDOFF)/logs/check.log; exit 1; }
	@grep -E '^handoff_check:' $(HANDOFF)/logs/check.log
	@export THREADS=$(THREADS) && for mode in $(MODES); do \
	  $(call handoff_sdc_check,$(HANDOFF)/sdc/mse_$$mode.sdc,$(HANDOFF)/logs/mse_$${mode}_sdc_check.log); status=$$?; \
	  grep -E '^handoff_sdc_check: .*(read,|searched|FAIL|PASS)' $(HANDOFF)/logs/mse_$${mode}_sdc_check.log; \
	  test $$status -eq 0 || { grep -E 'rror' $(HANDOFF)/logs/mse_$${mode}_sdc_check.log; exit 1; }; done
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); tops = layout.top_cells(); \
	  print("handoff_check: GDS top cells", [cell.name for cell in tops], "box", tops[0].dbbox()); \
	  sys.exit([cell.name for cell in tops] != ["mse"])' $(HANDOFF)/mse.gds
	cmp $(HANDOFF_FROM)/6_final.gds $(HANDOFF)/mse.gds
	cmp $(HANDOFF_FROM)/6_final.v $(HANDOFF)/mse.v
	cmp $(HANDOFF_FROM)/6_final.spef $(HANDOFF)/mse.spef

# The check must fail on its bad copies: a LEF without the pin req_ready, a
# Liberty view that names reg_ack otherwise, a fast view that is the slow
# one renamed, a func_full SDC without the release budget, a func_half SDC
# that names a select flip-flop the netlist lacks, and the sign-off SDC of
# scan_shift, which sources other files.
HANDOFF_BAD := $(HANDOFF)/bad
test-handoff-check:
	@mkdir -p $(HANDOFF_BAD)
	grep -v '^set_output_delay .*\[get_ports rel_\*\]$$' $(HANDOFF)/sdc/mse_func_full.sdc > $(HANDOFF_BAD)/mse_func_full.sdc
	! cmp -s $(HANDOFF)/sdc/mse_func_full.sdc $(HANDOFF_BAD)/mse_func_full.sdc
	sed 's|u_link_clk_mux/u_en2_s1/D|u_link_clk_mux/u_en3_s1/D|' $(HANDOFF)/sdc/mse_func_half.sdc > $(HANDOFF_BAD)/mse_func_half.sdc
	grep -q u_en3_s1 $(HANDOFF_BAD)/mse_func_half.sdc
	! THREADS=$(THREADS) $(call handoff_sdc_check,$(HANDOFF_BAD)/mse_func_full.sdc,$(HANDOFF_BAD)/sdc_check_full.log)
	grep -qE 'FAIL mse_func_full.sdc check_setup: Warning: There are [0-9]+ output ports missing set_output_delay' $(HANDOFF_BAD)/sdc_check_full.log
	grep -q 'FAIL mse_func_full.sdc: the path to rel_valid is unconstrained$$' $(HANDOFF_BAD)/sdc_check_full.log
	! THREADS=$(THREADS) $(call handoff_sdc_check,$(HANDOFF_BAD)/mse_func_half.sdc,$(HANDOFF_BAD)/sdc_check_half.log)
	grep -q 'FAIL mse_func_half.sdc: get_pins u_link_clk_mux/u_en3_s1/D matches nothing$$' $(HANDOFF_BAD)/sdc_check_half.log
	! THREADS=$(THREADS) $(call handoff_sdc_check,$(OWNCHECK_SDC)/scan_shift.sdc,$(HANDOFF_BAD)/sdc_check_signoff.log)
	grep -q 'FAIL scan_shift.sdc sources $(OWNCHECK_SDC)/common.sdc$$' $(HANDOFF_BAD)/sdc_check_signoff.log
	sed -e 's/^  PIN req_ready$$/  PIN req_ready_bad/' -e 's/^  END req_ready$$/  END req_ready_bad/' $(HANDOFF)/mse.lef > $(HANDOFF_BAD)/mse.lef
	sed 's/pin("reg_ack")/pin("reg_ack_bad")/' $(HANDOFF)/lib/mse_func_half_ss.lib > $(HANDOFF_BAD)/mse_func_half_ss.lib
	sed 's/^library (mse_func_full_ss)/library (mse_func_full_ff)/' $(HANDOFF)/lib/mse_func_full_ss.lib > $(HANDOFF_BAD)/mse_func_full_ff.lib
	! NETLIST=$(HANDOFF)/mse.v TECH_LEF=$(TECH_LEF) ABSTRACT_LEF=$(HANDOFF_BAD)/mse.lef \
	  MODEL_LIBS="$(HANDOFF)/lib/mse_func_full_ss.lib $(HANDOFF_BAD)/mse_func_full_ff.lib $(HANDOFF_BAD)/mse_func_half_ss.lib" \
	  $(call layout_tcl,flow/handoff_check.tcl,$(HANDOFF_BAD)/check.log)
	grep -q 'FAIL LEF has no pin req_ready$$' $(HANDOFF_BAD)/check.log
	grep -q 'FAIL mse_func_half_ss: no pin reg_ack$$' $(HANDOFF_BAD)/check.log
	grep -q 'FAIL func_full: clock-to-output of req_ready does not fall' $(HANDOFF_BAD)/check.log
	! grep -q '^handoff_check: PASS' $(HANDOFF_BAD)/check.log
	@echo "handoff-check: bad LEF pin, missing Liberty pin, slow fast view, missing budget, unknown pin and sourced files found as they must be"

# With spare cells, every check_setup warning on the hand-off netlist must
# list only spare pins, and a flip-flop renamed out of the spare prefix must
# fail as an unclocked register.
test-handoff-spares:
	@mkdir -p $(HANDOFF_BAD)
	grep -q 'unclocked register/latch pins. all [0-9]* on spare cells, left out$$' $(HANDOFF)/logs/mse_func_full_sdc_check.log
	sed 's/\bspare_c00_sdfh_0\b/extra_c00_sdfh_0/g' $(HANDOFF)/mse.v > $(HANDOFF_BAD)/mse_renamed.v
	grep -q extra_c00_sdfh_0 $(HANDOFF_BAD)/mse_renamed.v
	! THREADS=$(THREADS) $(call handoff_sdc_check,$(HANDOFF)/sdc/mse_func_full.sdc,$(HANDOFF_BAD)/sdc_check_renamed.log,$(HANDOFF_BAD)/mse_renamed.v)
	grep -q 'FAIL mse_func_full.sdc check_setup: Warning: There are [0-9]* unclocked register/latch pins. 1 not on spare cells, first extra_c00_sdfh_0/CLK$$' \
	  $(HANDOFF_BAD)/sdc_check_renamed.log
	@echo "handoff-check: a tied flip-flop outside the spares found as it must be"

# The same on the kept small case, which needs no layout: one spare cluster
# passes, and a tied flip-flop without the spare prefix fails.
HANDOFF_SPARE_CASE := tests/cases/handoff_spares
test-handoff-sdc-spares:
	@mkdir -p $(OWNCHECK)
	THREADS=2 $(call handoff_sdc_check,$(HANDOFF_SPARE_CASE)/mse.sdc,$(OWNCHECK)/handoff_spares.log,$(HANDOFF_SPARE_CASE)/mse.v,$(HANDOFF_SPARE_CASE)/mse.spef)
	grep -q 'There is 1 unclocked register/latch pin. all 1 on spare cells, left out$$' $(OWNCHECK)/handoff_spares.log
	! THREADS=2 $(call handoff_sdc_check,$(HANDOFF_SPARE_CASE)/mse.sdc,$(OWNCHECK)/handoff_spares_bad.log,$(HANDOFF_SPARE_CASE)/mse_unclocked.v,$(HANDOFF_SPARE_CASE)/mse.spef)
	grep -q 'FAIL mse.sdc check_setup: Warning: There are 2 unclocked register/latch pins. 1 not on spare cells, first extra_c00_sdfh_0/CLK$$' \
	  $(OWNCHECK)/handoff_spares_bad.log
	@echo "handoff-check: kept spare case passed and its unclocked flip-flop failed as they must"

# Timing views against the block's flat timing, port by port, at each
# corner: a data bit and the handshakes of each interface, as the view gives
# them alone and at a top with the mode's derates and uncertainty
HANDOFF_COMPARE         := $(HANDOFF)/compare
HANDOFF_COMPARE_PORTS   := req_valid req_data[0] req_ready prb_valid prb_txn_id[0] rel_valid lnk_flit_valid lnk_flit[0] \
                           lnk_credit_count[0] lnk_hdr_valid lnk_hdr[0] lnk_rate_ack reg_req reg_wdata[0] reg_ack reg_rdata[0]
HANDOFF_COMPARE_CORNERS := SS TT FF

# $(call handoff_timing,SOURCE,MODE,CORNER): port paths of the flat block
# (flat), of a view alone (view) or of a view at a top (top)
handoff_timing = SOURCE=$(1) MODE=$(2) CORNER=$(3) LIBS="$(call corner_libs,$(3))" NETLIST=$(HANDOFF)/mse.v \
                 SPEF=$(HANDOFF)/mse.spef MODE_SDC=$(HANDOFF)/sdc/mse_$(2).sdc VIEW_LIB=$(HANDOFF)/lib/$(call view_name,$(2),$(3)).lib \
                 PORTS="$(HANDOFF_COMPARE_PORTS)" OUT_DIR=$(HANDOFF_COMPARE) OUT_REPORT=$(HANDOFF_COMPARE)/$(1)_$(2)_$(3).rpt \
                 $(call layout_tcl,flow/handoff_compare.tcl,$(HANDOFF_COMPARE)/$(1)_$(2)_$(3).log) \
                 || { tail -5 $(HANDOFF_COMPARE)/$(1)_$(2)_$(3).log; exit 1; }

handoff-compare:
	rm -rf $(HANDOFF_COMPARE)
	mkdir -p $(HANDOFF_COMPARE)
	@export THREADS=$(THREADS) && $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(foreach source,flat view top,$(call handoff_timing,$(source),$(mode),$(corner)) &&))) true
	python3 scripts/handoff_compare.py --ports $(foreach port,$(HANDOFF_COMPARE_PORTS),'$(port)') --modes $(MODES) \
	  --corners $(HANDOFF_COMPARE_CORNERS) --memories $(MACRO_MASTERS) --table $(HANDOFF_COMPARE)/table.rst $(HANDOFF_COMPARE)/*.rpt

# ==============================================================================
# Sign-off and own checks
# ==============================================================================

SIGNOFF_CONFIG ?= signoff/mse.toml
SIGNOFF_OUT    ?= build/signoff_full
SIGNOFF_JOBS   ?= 8
OWNCHECK       := build/owncheck
# the constraints that the own checks and hand-off views read
OWNCHECK_SDC   ?= constraints
FINAL          := $(RESULTS)/6_final

# $(call owncheck_libs,CORNER): every flavour of one corner, so that any
# swapped cell links; the platform's 211120 release, as at SS
owncheck_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(filter-out %_250407.lib.gz,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz))) \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(MACRO_LIBS)
OWNCHECK_LIBS = $(call owncheck_libs,SS)
OWNCHECK_LEFS = $(CELL_LEFS) $(MACRO_LEFS)

# the project's simulation checks, and the own checks' bad inputs, run after the command
SIGNOFF_SIM_CHECKS := xprop scan-sim lclk-phase
OWN_CHECK_TESTS    := test-owncheck test-lclk-phase-layout test-clock-mux-gating
OWN_CHECKS         := check-clock-tree check-slvt check-outline check-supply-layers check-power-sources lclk-phase-layout clock-mux-gating

# release 1.1: its configuration, and the own checks pointed at its layout and sources
ECO_THREADS        := 8
ECO_SIGNOFF_CONFIG := signoff/mse_eco.toml
ECO_SIGNOFF_OUT    ?= build/signoff_eco
ECO_CHECK_VARS      = FINAL=$(ECO_FINAL) OWNCHECK=$(ECO_DIR)/owncheck PHASE_OUT=$(ECO_DIR)/owncheck_clock/phase \
                      GATING_OUT=$(ECO_DIR)/owncheck_clock/gating SCAN_NETLIST=$(ECO_FINAL).v SCAN_SIM_DIR=$(ECO_DIR)/scan_sim \
                      DESIGN=eco/design.json SIM_BUILD=$(ECO_DIR)/sim

# the bench at every fab_clk period, on both releases
SIGNOFF_BENCH_CHECKS := bench-periods

# the 1 GHz speed grade; its function checks alone run on its patched sources
GRADE_SIGNOFF_CONFIG := signoff/mse_1g.toml
GRADE_FUNCTION_OUT   ?= build/signoff_1g_function

.PHONY: signoff signoff-run signoff-views power-sources owncheck test-owncheck grade-function $(OWN_CHECKS)

# Every step runs, and the target fails at the end if any of them failed. A
# simulation check whose target does not exist yet counts as failed. The ECO
# of release 1.1 and the layout of release 1.5 are built beside the 1.0
# sign-off. Release 1.1 is signed off beside the 1.0 own checks, and its own
# checks then run on its layout and patched sources. Release 1.5 is signed
# off beside its own checks and hand-off views. The layouts of releases 1.2
# and 1.3 are rebuilt beside them and held to their release runs.
signoff: gds
	@mkdir -p $(ECO_DIR) $(REPAIR_FLOW) $(GRADE_FLOW)
	@failed=""; \
	$(MAKE) --no-print-directory eco-gds eco-synth THREADS=$(ECO_THREADS) > $(ECO_DIR)/build.log 2>&1 & eco_build=$$!; \
	$(MAKE) --no-print-directory repair-layout > $(REPAIR_FLOW)/build.log 2>&1 & repair_build=$$!; \
	$(MAKE) --no-print-directory signoff-run || failed="$$failed signoff-run"; \
	wait $$eco_build; eco_status=$$?; tail -3 $(ECO_DIR)/build.log; \
	$(MAKE) --no-print-directory grade-gds spare-gds > $(GRADE_FLOW)/build.log 2>&1 & grade_build=$$!; \
	if [ $$eco_status -eq 0 ]; then \
	  $(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	    > $(ECO_DIR)/signoff.log 2>&1 & eco_run=$$!; \
	else \
	  failed="$$failed eco-build"; eco_run=""; \
	fi; \
	for check in $(OWN_CHECKS) $(SIGNOFF_SIM_CHECKS) $(OWN_CHECK_TESTS) $(SIGNOFF_BENCH_CHECKS); do \
	  if $(MAKE) -n $$check > /dev/null 2>&1; then \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	  else \
	    echo "signoff: no target $$check"; failed="$$failed $$check"; \
	  fi; \
	done; \
	if [ -n "$$eco_run" ]; then \
	  wait $$eco_run; eco_status=$$?; cat $(ECO_DIR)/signoff.log; \
	  test $$eco_status -eq 0 || failed="$$failed eco:signoff-run"; \
	fi; \
	wait $$repair_build; repair_status=$$?; tail -3 $(REPAIR_FLOW)/build.log; \
	if [ $$repair_status -eq 0 ]; then \
	  $(MAKE) --no-print-directory repair-signoff-run > $(REPAIR_FLOW)/signoff.log 2>&1 & repair_run=$$!; \
	else \
	  failed="$$failed repair-build"; repair_run=""; \
	fi; \
	if [ -n "$$eco_run" ]; then \
	  for check in $(OWN_CHECKS) $(SIGNOFF_SIM_CHECKS) $(OWN_CHECK_TESTS); do \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || failed="$$failed eco:$$check"; \
	  done; \
	  for check in eco-timing test-eco-timing; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	  done; \
	fi; \
	if [ -n "$$repair_run" ]; then \
	  $(MAKE) --no-print-directory repair-owncheck || failed="$$failed repair-owncheck"; \
	  $(MAKE) --no-print-directory repair-handoff || failed="$$failed repair-handoff"; \
	  wait $$repair_run; repair_status=$$?; cat $(REPAIR_FLOW)/signoff.log; \
	  test $$repair_status -eq 0 || failed="$$failed repair:signoff-run"; \
	fi; \
	wait $$grade_build; grade_status=$$?; tail -3 $(GRADE_FLOW)/build.log; \
	test $$grade_status -eq 0 || failed="$$failed grade-build"; \
	for check in grade-release-def spare-release-def; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

grade-function: repair-src repair-sdc
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench -j 3 --out $(GRADE_FUNCTION_OUT)

signoff-run: signoff-views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)

# memory views without the kit's placeholder power, which the configuration names
signoff-views:
	python3 scripts/macro_power_views.py $(MACRO_LIBS) --out $(OWNCHECK)/views

owncheck: $(OWN_CHECKS)

# skew per domain and insertion delay, from the registers' clock pins of the
# final layout at one corner (CLOCK_CORNER, slow unless given), in each
# mode, scan_clk per tree
CLOCK_CORNER ?= SS
check-clock-tree:
	@mkdir -p $(OWNCHECK)
	@for mode in func_full func_half scan_shift; do \
	  MODE=$$mode MODE_SDC=$(OWNCHECK_SDC)/$$mode.sdc STAGE_ODB=$(FINAL).odb STAGE_SPEF=$(FINAL).spef \
	  LIBS="$(call owncheck_libs,$(CLOCK_CORNER))" ARRIVALS=$(OWNCHECK)/arrivals_$(CLOCK_CORNER)_$$mode.tsv \
	  $(call layout_tcl,scripts/clock_arrivals.tcl,$(OWNCHECK)/arrivals_$(CLOCK_CORNER)_$$mode.log) \
	  || { tail -5 $(OWNCHECK)/arrivals_$(CLOCK_CORNER)_$$mode.log; exit 1; }; \
	done
	python3 scripts/check_clock_tree.py --corner $(CLOCK_CORNER) \
	  func_full=$(OWNCHECK)/arrivals_$(CLOCK_CORNER)_func_full.tsv func_half=$(OWNCHECK)/arrivals_$(CLOCK_CORNER)_func_half.tsv \
	  scan_shift=$(OWNCHECK)/arrivals_$(CLOCK_CORNER)_scan_shift.tsv

# lclk phases at the link mux output and after the tree, with the pulse width
# checks of its registers, at both corners in both functional modes
PHASE_OUT     ?= build/owncheck_clock/phase
PHASE_CORNERS := SS FF
PHASE_REPORTS  = $(foreach corner,$(PHASE_CORNERS),$(foreach mode,func_full func_half,$(PHASE_OUT)/$(mode)_$(corner).tsv))

# $(call phase_report,MODE,CORNER,SDC,DIR): one session a mode and corner
phase_report = MODE=$(1) CORNER=$(2) MODE_SDC=$(3) STAGE_ODB=$(FINAL).odb STAGE_SPEF=$(FINAL).spef THREADS=2 \
               LIBS="$(call owncheck_libs,$(2))" PHASE_REPORT=$(4)/$(1)_$(2).tsv \
               $(call layout_tcl,scripts/lclk_phase_layout.tcl,$(4)/$(1)_$(2).log) \
               || { tail -5 $(4)/$(1)_$(2).log; exit 1; }

.PHONY: lclk-phase-layout test-lclk-phase-layout
lclk-phase-layout:
	@mkdir -p $(PHASE_OUT)
	@$(foreach corner,$(PHASE_CORNERS),$(foreach mode,func_full func_half,\
	  $(call phase_report,$(mode),$(corner),$(OWNCHECK_SDC)/$(mode).sdc,$(PHASE_OUT)) &&)) true
	python3 scripts/check_lclk_phase.py $(PHASE_REPORTS)

# The check must fail on a copy of func_full whose lnk_clk_f is high for 40%
# of the period, and on a report cut off before its pulse width section.
test-lclk-phase-layout:
	@mkdir -p $(PHASE_OUT)/bad
	sed 's|^source $(OWNCHECK_SDC)/common.sdc$$|source $(PHASE_OUT)/bad/common.sdc|' $(OWNCHECK_SDC)/func_full.sdc > $(PHASE_OUT)/bad/func_full.sdc
	sed 's|^\(create_clock -name lnk_clk_f -period 1000 \) |\1 -waveform {0 400} |' $(OWNCHECK_SDC)/common.sdc > $(PHASE_OUT)/bad/common.sdc
	grep -q 'waveform {0 400}' $(PHASE_OUT)/bad/common.sdc
	$(call phase_report,func_full,SS,$(PHASE_OUT)/bad/func_full.sdc,$(PHASE_OUT)/bad)
	! python3 scripts/check_lclk_phase.py $(PHASE_OUT)/bad/func_full_SS.tsv > $(PHASE_OUT)/bad/duty.log
	grep -E 'FAIL func_full SS: lnk_clk_f high phase [34][0-9][0-9]\.[0-9]+ ps at the mux output, under 500' $(PHASE_OUT)/bad/duty.log
	sed '/^== pulse_width$$/,$$d' $(PHASE_OUT)/bad/func_full_SS.tsv > $(PHASE_OUT)/bad/cut.tsv
	! python3 scripts/check_lclk_phase.py $(PHASE_OUT)/bad/cut.tsv > $(PHASE_OUT)/bad/cut.log
	grep -q "FAIL can't judge: .*no section pulse_width, end" $(PHASE_OUT)/bad/cut.log
	@echo "lclk-phase-layout: short duty cycle and cut report failed as they must"

# enables of every clock mux against their own source at the gate, with the
# selects released, at both corners
GATING_OUT ?= build/owncheck_clock/gating

# $(call gating_report,CORNER,SDC,DIR): one session a corner
gating_report = MODE=func_full CORNER=$(1) MODE_SDC=$(2) STAGE_ODB=$(FINAL).odb \
                STAGE_SPEF=$(FINAL).spef THREADS=2 LIBS="$(call owncheck_libs,$(1))" \
                GATING_REPORT=$(3)/func_full_$(1).tsv \
                $(call layout_tcl,scripts/clock_mux_gating.tcl,$(3)/func_full_$(1).log) \
                || { tail -5 $(3)/func_full_$(1).log; exit 1; }

.PHONY: clock-mux-gating test-clock-mux-gating
clock-mux-gating:
	@mkdir -p $(GATING_OUT)
	@$(foreach corner,$(PHASE_CORNERS),$(call gating_report,$(corner),$(OWNCHECK_SDC)/func_full.sdc,$(GATING_OUT)) &&) true
	python3 scripts/check_clock_mux_gating.py $(foreach corner,$(PHASE_CORNERS),$(GATING_OUT)/func_full_$(corner).tsv)

# The check must fail on the layout when a gating hold margin of 300 ps is
# asked of the full-rate gate, more than its slack at SS.
test-clock-mux-gating:
	@mkdir -p $(GATING_OUT)/bad
	{ cat $(OWNCHECK_SDC)/func_full.sdc; echo 'set_clock_gating_check -hold 300 [get_cells u_link_clk_mux/u_gate0]'; } \
	  > $(GATING_OUT)/bad/func_full.sdc
	$(call gating_report,SS,$(GATING_OUT)/bad/func_full.sdc,$(GATING_OUT)/bad)
	! python3 scripts/check_clock_mux_gating.py $(GATING_OUT)/bad/func_full_SS.tsv > $(GATING_OUT)/bad/margin.log
	grep -E "FAIL func_full SS: u_link_clk_mux/u_gate0 hold of the enable's (rise|fall): slack -" $(GATING_OUT)/bad/margin.log
	@echo "clock-mux-gating: hold margin over the slack failed as it must"

check-slvt:
	python3 scripts/check_slvt.py $(FINAL).v

check-outline:
	python3 scripts/check_outline.py --def $(RESULTS)/2_floorplan.def --lef $(OWNCHECK_LEFS)

# The feed points that sign-off reads are generated from the final layout's
# M9 straps, and must still match them.
power-sources:
	python3 scripts/power_sources.py --def $(FINAL).def --out signoff/power.toml

check-power-sources:
	python3 scripts/power_sources.py --def $(FINAL).def --out signoff/power.toml --check

# Signals above M7 are the command's routing check (top_layer); this one
# holds the supply mesh to M8 and M9.
check-supply-layers:
	python3 scripts/check_supply_layers.py --def $(FINAL).def

# Each own check must fail on its kept bad input.
test-owncheck:
	@mkdir -p $(OWNCHECK)
	! python3 scripts/check_clock_tree.py func_full=tests/cases/clock_arrivals_bad.tsv > $(OWNCHECK)/clock_tree_bad.log
	grep -q 'FAIL func_full: fab_clk skew 109.5 ps, over 80' $(OWNCHECK)/clock_tree_bad.log
	grep -q 'FAIL func_full: fab_clk insertion delay 371.9 ps, over 350' $(OWNCHECK)/clock_tree_bad.log
	! python3 scripts/check_clock_tree.py func_full=tests/cases/clock_arrivals_bad.tsv \
	  scan_shift=tests/cases/clock_arrivals_scan_bad.tsv > $(OWNCHECK)/clock_tree_scan_bad.log
	grep -q 'FAIL scan_shift: scan_clk skew 103.4 ps on the link tree, over 80' $(OWNCHECK)/clock_tree_scan_bad.log
	grep -q 'FAIL scan_shift: u_front/data_q.1./CLK carries fab_clk, not scan_clk' $(OWNCHECK)/clock_tree_scan_bad.log
	grep -q 'FAIL scan_shift: no register on the register tree' $(OWNCHECK)/clock_tree_scan_bad.log
	! python3 scripts/check_clock_tree.py func_full=tests/cases/clock_arrivals_spare_bad.tsv > $(OWNCHECK)/clock_tree_spare_bad.log
	grep -q 'FAIL func_full: u_throttle/window_count_q.3./CLK carries 0 clocks (none)' $(OWNCHECK)/clock_tree_spare_bad.log
	grep -q 'func_full  2 clock pins of memories, clock-mux selects and spares left out' $(OWNCHECK)/clock_tree_spare_bad.log
	! grep -q 'FAIL.*spare_' $(OWNCHECK)/clock_tree_spare_bad.log
	! python3 scripts/check_clock_mux_gating.py tests/cases/clock_mux_gating_bad.tsv > $(OWNCHECK)/gating_bad.log
	grep -q "FAIL func_full SS: u_link_clk_mux/u_gate1 hold of the enable's fall: slack -12.40 ps" $(OWNCHECK)/gating_bad.log
	grep -q "FAIL func_full SS: u_link_clk_mux/u_gate2 setup of the enable's rise: 0 paths, planned 1" $(OWNCHECK)/gating_bad.log
	grep -q "FAIL func_full SS: u_reg_clk_mux/u_gate1 setup of the enable's rise on reg_clk, planned scan_clk" $(OWNCHECK)/gating_bad.log
	head -n -1 tests/cases/clock_mux_gating_bad.tsv > $(OWNCHECK)/gating_cut.tsv
	! python3 scripts/check_clock_mux_gating.py $(OWNCHECK)/gating_cut.tsv > $(OWNCHECK)/gating_cut.log
	grep -q "FAIL can't judge: .*gating_cut.tsv: no end line" $(OWNCHECK)/gating_cut.log
	! python3 scripts/check_slvt.py tests/cases/slvt_bad.v > $(OWNCHECK)/slvt_bad.log
	grep -q 'FAIL SLVT share 50.0%, over 25%' $(OWNCHECK)/slvt_bad.log
	! python3 scripts/check_outline.py --def tests/cases/outline_bad.def --lef $(OWNCHECK_LEFS) > $(OWNCHECK)/outline_bad.log
	grep -q 'FAIL starting utilization 36.96%, target 54%' $(OWNCHECK)/outline_bad.log
	grep -q 'FAIL height 1.0000 times the width, target 1.6' $(OWNCHECK)/outline_bad.log
	! python3 scripts/check_supply_layers.py --def tests/cases/supply_bad.def > $(OWNCHECK)/supply_bad.log
	grep -q 'FAIL VSS: no vertical strap on M9' $(OWNCHECK)/supply_bad.log
	grep -q 'FAIL VSS: pin VSS on M7, planned M9 only' $(OWNCHECK)/supply_bad.log
	! python3 scripts/power_sources.py --def tests/cases/supply_bad.def --out signoff/power.toml --check > $(OWNCHECK)/power_bad.log 2>&1
	grep -q 'no M9 strap of VSS' $(OWNCHECK)/power_bad.log
	@echo "owncheck: every bad input failed as it must"

# ==============================================================================
# Simulation, model and bench
# ==============================================================================

SIM_BUILD   ?= build/sim
BENCH_RUNS  := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(DESIGN)"))["bench"]["plusargs"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
BENCH_INC   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["inc"]))')
SIM_MODELS := $(wildcard rtl/macros/*.v) $(wildcard tb/cells/*.v)

.PHONY: bench bench-build bench-run bench-periods bench-four-state xprop test-xprop lclk-phase test-lclk-phase ref-model test-ref-model ci

# bench in the two-state simulator, every run of design.json. The bench's
# largest file takes over 20 minutes to compile optimized, and under one at
# -O0, where the runs take a few seconds each.
BENCH_PERIOD ?= 1.111

bench: bench-build
	@$(MAKE) --no-print-directory bench-run

bench-build:
	@mkdir -p $(SIM_BUILD)
	verilator --binary --timing -j $(THREADS) --output-split 3000 --output-split-cfuncs 3000 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $(addprefix -I,$(BENCH_INC)) \
	  --top-module mse_tb -Mdir $(SIM_BUILD)/obj -o mse_tb $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(SIM_BUILD)/build.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/build.log; exit 1; }

# every run at one fab_clk period, a log each; BENCH_ARGS is added to every
# run, and runs that BENCH_SKIP names are left out
BENCH_ARGS ?=
BENCH_SKIP ?=

bench-run:
	@test -n "$(BENCH_RUNS)" || { echo "bench: $(DESIGN) lists no runs"; exit 1; }
	@failed=0; for run in $(filter-out $(foreach skip,$(BENCH_SKIP),$(skip)%),$(BENCH_RUNS)); do \
	  args="$$(echo $$run | tr ',' ' ') $(BENCH_ARGS)"; \
	  log=$(SIM_BUILD)/run_$(BENCH_PERIOD)_$$(echo $$run $(BENCH_ARGS) | tr ',+= ' '____').log; \
	  timeout 300 $(SIM_BUILD)/obj/mse_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "bench $(BENCH_PERIOD) $$args: pass"; \
	  else echo "bench $(BENCH_PERIOD) $$args: FAIL ($$log)"; failed=1; fi; \
	done; exit $$failed

# Every run at six fab_clk periods, on the RTL and bench of 1.0, of 1.1, of
# the 1 GHz grade, of release 1.4 and of release 1.5.
# fab_clk is asynchronous to both link clocks. At 1.042 ns the ratio to the
# link clock (521:500) repeats only after 500 cycles, so the crossings pass
# through many phases.
BENCH_PERIODS    := 1.000 1.042 1.111 1.250 1.600 2.000
BENCH_PERIOD_DIR := build/bench_periods
BENCH_RELEASES   := 1.0:design.json 1.1:$(BENCH_PERIOD_DIR)/design_1.1.json 1g:$(BENCH_PERIOD_DIR)/design_1g.json \
                    1.4:$(BENCH_PERIOD_DIR)/design_1.4.json 1.5:$(BENCH_PERIOD_DIR)/design_1.5.json

# Every other run is also repeated with the link at half rate from power-up.
# half_miss already runs there, and the stride vectors give the decisions of
# a full-rate link, whose speculative FIFO has room sooner.
BENCH_FULL_RATE_ONLY := +test=stride +test=half_miss

# The 1.1 and grade sources are patched into folders of their own, so that
# the run can go beside the ECO's synthesis, which reads build/eco/src.
bench-periods:
	@mkdir -p $(BENCH_PERIOD_DIR)
	$(MAKE) --no-print-directory eco-src ECO_SRC=$(BENCH_PERIOD_DIR)/src
	sed 's|"$(ECO_SRC)/|"$(BENCH_PERIOD_DIR)/src/|' eco/design.json > $(BENCH_PERIOD_DIR)/design_1.1.json
	! grep -q '"$(ECO_SRC)/' $(BENCH_PERIOD_DIR)/design_1.1.json
	$(MAKE) --no-print-directory eco-src ECO_SRC=$(BENCH_PERIOD_DIR)/grade_src ECO_PATCHES="$(GRADE_PATCHES)"
	sed 's|"$(GRADE_SRC)/|"$(BENCH_PERIOD_DIR)/grade_src/|' design_1g.json > $(BENCH_PERIOD_DIR)/design_1g.json
	! grep -q '"$(GRADE_SRC)/' $(BENCH_PERIOD_DIR)/design_1g.json
	$(MAKE) --no-print-directory eco-src ECO_SRC=$(BENCH_PERIOD_DIR)/metal_src ECO_PATCHES="$(METAL_PATCHES)"
	sed 's|"$(METAL_SRC)/|"$(BENCH_PERIOD_DIR)/metal_src/|' $(METAL_DESIGN) > $(BENCH_PERIOD_DIR)/design_1.4.json
	! grep -q '"$(METAL_SRC)/' $(BENCH_PERIOD_DIR)/design_1.4.json
	@# the grade's sources with the 1.4 bench, for its misstated run below
	$(MAKE) --no-print-directory eco-src ECO_SRC=$(BENCH_PERIOD_DIR)/grade_bench_1.4_src ECO_PATCHES="$(GRADE_PATCHES) eco/metal/tb.patch"
	sed 's|"$(GRADE_SRC)/|"$(BENCH_PERIOD_DIR)/grade_bench_1.4_src/|' design_1g.json > $(BENCH_PERIOD_DIR)/design_1g_bench_1.4.json
	@# one line with the sub-make, so that make -n, which runs it, has its folder
	mkdir -p $(BENCH_PERIOD_DIR) && $(MAKE) --no-print-directory bench-build DESIGN=$(BENCH_PERIOD_DIR)/design_1g_bench_1.4.json \
	  SIM_BUILD=$(BENCH_PERIOD_DIR)/1g_bench_1.4 > $(BENCH_PERIOD_DIR)/build_1g_bench_1.4.log 2>&1 \
	  || { tail -5 $(BENCH_PERIOD_DIR)/build_1g_bench_1.4.log; exit 1; }
	$(MAKE) --no-print-directory eco-src ECO_SRC=$(BENCH_PERIOD_DIR)/repair_src ECO_PATCHES="$(REPAIR_PATCHES)"
	sed 's|"$(REPAIR_SRC)/|"$(BENCH_PERIOD_DIR)/repair_src/|' $(REPAIR_DESIGN) > $(BENCH_PERIOD_DIR)/design_1.5.json
	! grep -q '"$(REPAIR_SRC)/' $(BENCH_PERIOD_DIR)/design_1.5.json
	@# the 1.4 sources with the 1.5 bench, for its misstated runs below
	$(MAKE) --no-print-directory eco-src ECO_SRC=$(BENCH_PERIOD_DIR)/metal_bench_1.5_src \
	  ECO_PATCHES="$(filter-out repair/rtl.patch,$(REPAIR_PATCHES))"
	sed 's|"$(REPAIR_SRC)/|"$(BENCH_PERIOD_DIR)/metal_bench_1.5_src/|' $(REPAIR_DESIGN) > $(BENCH_PERIOD_DIR)/design_1.4_bench_1.5.json
	mkdir -p $(BENCH_PERIOD_DIR) && $(MAKE) --no-print-directory bench-build DESIGN=$(BENCH_PERIOD_DIR)/design_1.4_bench_1.5.json \
	  SIM_BUILD=$(BENCH_PERIOD_DIR)/1.4_bench_1.5 > $(BENCH_PERIOD_DIR)/build_1.4_bench_1.5.log 2>&1 \
	  || { tail -5 $(BENCH_PERIOD_DIR)/build_1.4_bench_1.5.log; exit 1; }
	@mkdir -p $(BENCH_PERIOD_DIR); pids=""; for release in $(BENCH_RELEASES); do \
	  $(MAKE) --no-print-directory bench-build DESIGN=$${release#*:} SIM_BUILD=$(BENCH_PERIOD_DIR)/$${release%%:*} \
	    > $(BENCH_PERIOD_DIR)/build_$${release%%:*}.log 2>&1 & pids="$$pids $$!"; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	test $$failed -eq 0 || { tail -5 $(BENCH_PERIOD_DIR)/build_*.log; exit 1; }
	@mkdir -p $(BENCH_PERIOD_DIR); rm -f $(BENCH_PERIOD_DIR)/verdicts*.txt; pids=""; \
	for release in $(BENCH_RELEASES); do for period in $(BENCH_PERIODS); do \
	  $(MAKE) --no-print-directory bench-run DESIGN=$${release#*:} SIM_BUILD=$(BENCH_PERIOD_DIR)/$${release%%:*} BENCH_PERIOD=$$period \
	    | sed "s/^/$${release%%:*} /" > $(BENCH_PERIOD_DIR)/verdicts_$${release%%:*}_$$period.txt & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid; done; pids=""; done
	@# the runs of the full-rate link again at half rate
	@for release in $(BENCH_RELEASES); do for period in $(BENCH_PERIODS); do \
	  $(MAKE) --no-print-directory bench-run DESIGN=$${release#*:} SIM_BUILD=$(BENCH_PERIOD_DIR)/$${release%%:*} BENCH_PERIOD=$$period \
	    BENCH_ARGS=+half_rate BENCH_SKIP="$(BENCH_FULL_RATE_ONLY)" \
	    | sed "s/^/$${release%%:*} /" > $(BENCH_PERIOD_DIR)/verdicts_half_$${release%%:*}_$$period.txt & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid; done; pids=""; done
	@cat $(BENCH_PERIOD_DIR)/verdicts_*.txt > $(BENCH_PERIOD_DIR)/verdicts.txt
	@cat $(BENCH_PERIOD_DIR)/verdicts.txt
	@expected=$$(python3 -c 'import json, sys; skip = sys.argv[1].split(); \
	  runs = [run for design in sys.argv[2:] for run in json.load(open(design))["bench"]["plusargs"]]; \
	  print(len(runs) + sum(not any(run.replace(" ", ",").startswith(s) for s in skip) for run in runs))' \
	  "$(BENCH_FULL_RATE_ONLY)" $(foreach release,$(BENCH_RELEASES),$(lastword $(subst :, ,$(release))))); \
	expected=$$(( $$expected * $(words $(BENCH_PERIODS)) )); \
	passed=$$(grep -c ': pass$$' $(BENCH_PERIOD_DIR)/verdicts.txt); \
	echo "bench-periods: $$passed of $$expected runs passed"; test $$passed -eq $$expected
	@# A run that misstates the size, the ID or the reset value of CONTROL must
	@# fail. The grade's sources run as 1.4 must fail on the check that no
	@# speculative flit leaves before software sets CONTROL[0], and the 1.4
	@# sources with the 1.5 bench on each rule that 1.5 repairs.
	@for case in "1.1 +test=stress,+seed=1,+pending_entries=76 live" "1.1 +test=stress,+seed=1,+id=4D534503 ID" \
	  "1g +test=stress,+seed=1,+pending_entries=72,+id=4D534503 live" "1g +test=stress,+seed=1,+pending_entries=76,+id=4D534502 ID" \
	  "1.4 +test=stress,+seed=1,+pending_entries=76,+id=4D534503,+control_reset=4 ID" \
	  "1.4 +test=reset_fab,+pending_entries=76,+id=4D534504 CONTROL.*the.reset.value.is.0x5" \
	  "1g_bench_1.4 +test=reset_fab,+pending_entries=76,+id=4D534503,+control_reset=4 speculative.flits.left.the.link.port" \
	  "1.4_bench_1.5 +test=credit_starve,+pending_entries=76,+id=4D534504,+control_reset=4 .3\.4.passed-over.count..passed_over_reserve" \
	  "1.4_bench_1.5 +test=read_across_reset,+pending_entries=76,+id=4D534504,+control_reset=4 .7.read.across.fab_rst_n..ID" \
	  "1.4_bench_1.5 +test=stream_every_cycle,+pending_entries=76,+id=4D534504,+control_reset=4 .5.outcome..all_hits" \
	  "1.4_bench_1.5 +test=stall_entries,+pending_entries=76,+id=4D534504,+control_reset=4 .3\.9.entries.after.a.stall..credits.withheld"; do \
	  set -- $$case; log=$(BENCH_PERIOD_DIR)/misstated_$$1_$$(echo $$2 | tr -d '+' | tr '=,' '__').log; \
	  $(BENCH_PERIOD_DIR)/$$1/obj/mse_tb $$(echo $$2 | tr ',' ' ') +period_ns=1.111 > "$$log" 2>&1; \
	  if grep -q '^BENCH FAIL' "$$log" && grep -q "BENCH ERROR.*$$3" "$$log"; then echo "bench-periods: $$1 $$2 failed as it must"; \
	  else echo "bench-periods: $$1 $$2 did not fail on its $$3 check ($$log)"; exit 1; fi; done

# the same runs in four states
bench-four-state:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' --timescale 1ns/1ps $(addprefix -I,$(BENCH_INC)) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(SIM_BUILD)/bench.f
	@failed=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); log=$(SIM_BUILD)/four_state_$$(echo $$run | tr ',+=' '___').log; \
	  $(call sim_four_state,$(SIM_BUILD)/bench.f,mse_tb,$$args +period_ns=1.111,$$log); \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "four-state $$args: pass"; \
	  else echo "four-state $$args: FAIL ($$log)"; failed=1; fi; \
	done; exit $$failed

# no control output unknown after reset, and the check fails when the reset is skipped
xprop:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(RTL_FILES) $(SIM_MODELS) tests/xprop_tb.sv > $(SIM_BUILD)/xprop.f
	$(call sim_four_state,$(SIM_BUILD)/xprop.f,xprop_tb,,$(SIM_BUILD)/xprop.log) || { tail -5 $(SIM_BUILD)/xprop.log; exit 1; }
	@grep '^XPROP PASS' $(SIM_BUILD)/xprop.log

test-xprop: xprop
	! $(call sim_four_state,$(SIM_BUILD)/xprop.f,xprop_tb,+skip_reset,$(SIM_BUILD)/xprop_bad.log)
	grep -q '^XPROP FAIL' $(SIM_BUILD)/xprop_bad.log
	@echo "xprop: skipped reset failed as it must"

# lclk phases through ten rate switches, and a forced short phase that must fail
PHASE_PERIOD_NS ?= 1.111
PHASE_ARGS      ?=

lclk-phase:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' --timescale 1ns/1ps $(addprefix -I,$(BENCH_INC)) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) tests/lclk_phase_tb.sv > $(SIM_BUILD)/phase.f
	$(call sim_four_state,$(SIM_BUILD)/phase.f,lclk_phase_tb,+test=rate_switch +period_ns=$(PHASE_PERIOD_NS) $(PHASE_ARGS),$(SIM_BUILD)/phase.log) \
	  || { tail -5 $(SIM_BUILD)/phase.log; exit 1; }
	@grep -E '^lclk phases' $(SIM_BUILD)/phase.log
	@grep -q '^LCLK PHASE PASS' $(SIM_BUILD)/phase.log

# The same run on a final netlist with the kit's cell models, without
# delays, probed at the link mux's output gate
PHASE_NETLIST   ?= $(GRADE_FINAL).v
LINK_CLK_PIN    := \u_link_clk_mux/u_out .Y

lclk-phase-netlist: scan-sim-models
	@test -s $(PHASE_NETLIST) || { echo "lclk-phase-netlist: no $(PHASE_NETLIST)"; exit 1; }
	@mkdir -p $(SIM_BUILD)
	@printf '`define LINK_CLK_PIN %s\n' '$(LINK_CLK_PIN)' > $(SIM_BUILD)/phase_netlist_pin.sv
	@printf '%s\n' --timescale 1ns/1ps $(addprefix -I,$(BENCH_INC)) $(CELL_MODELS) $(SCAN_SIM_DIR)/cells_lvt.v $(SIM_MODELS) \
	  $(PHASE_NETLIST) $(BENCH_FILES) $(SIM_BUILD)/phase_netlist_pin.sv tests/lclk_phase_tb.sv > $(SIM_BUILD)/phase_netlist.f
	$(call netlist_sim,$(SIM_BUILD)/phase_netlist.f,lclk_phase_tb,+test=rate_switch +period_ns=$(PHASE_PERIOD_NS) $(PHASE_ARGS),$(SIM_BUILD)/phase_netlist.log) \
	  || { tail -5 $(SIM_BUILD)/phase_netlist.log; exit 1; }
	@grep -E '^(lclk phases|BENCH)' $(SIM_BUILD)/phase_netlist.log
	@grep -q '^LCLK PHASE PASS' $(SIM_BUILD)/phase_netlist.log
	@grep -q '^BENCH PASS' $(SIM_BUILD)/phase_netlist.log

test-lclk-phase-netlist:
	-$(MAKE) --no-print-directory lclk-phase-netlist SIM_BUILD=$(SIM_BUILD)/bad PHASE_ARGS="$(PHASE_ARGS) +short_phase_at_ns=500.3"
	grep -q '^LCLK PHASE FAIL' $(SIM_BUILD)/bad/phase_netlist.log
	@echo "lclk-phase-netlist: forced short phase failed as it must"

test-lclk-phase: lclk-phase
	-$(call sim_four_state,$(SIM_BUILD)/phase.f,lclk_phase_tb,+test=rate_switch +period_ns=$(PHASE_PERIOD_NS) $(PHASE_ARGS) +short_phase_at_ns=500.3,$(SIM_BUILD)/phase_bad.log)
	grep -q '^LCLK PHASE FAIL' $(SIM_BUILD)/phase_bad.log
	@echo "lclk-phase: forced short phase failed as it must"

# reference model against its stored vectors, and a copy with one expectation flipped
ref-model:
	python3 model/mse_ref.py --self-test

test-ref-model: ref-model
	@mkdir -p $(SIM_BUILD)
	python3 -c 'import re, sys; lines = open("tests/cases/stride.hex").read().split("\n"); \
	  i = next(n for n, l in enumerate(lines) if l[:1] == "0" and re.match("[0-9a-f]{32}$$", l)); \
	  lines[i] = "%032x" % (int(lines[i], 16) ^ (1 << 96)); open(sys.argv[1], "w").write("\n".join(lines))' $(SIM_BUILD)/stride_bad.hex
	! python3 model/mse_ref.py --self-test --check $(SIM_BUILD)/stride_bad.hex > $(SIM_BUILD)/ref_bad.log 2>&1
	@echo "ref-model: flipped expectation failed as it must"

# Netlists of synthesis and global placement against the RTL. The placed one
# is compared in functional mode, with scan_en held low and scan_out left out
# of both sides, whether or not the chains are stitched yet.
EQUIV_DIR     := build/equiv
PLACED_ODB    := $(RESULTS)/3_3_place_gp.odb
SCAN_HELD     := scan_en=0
SCAN_OUTPUTS  := scan_out

.PHONY: equiv equiv-inputs test-equiv

equiv-inputs:
	@test -s $(NETLIST) -a -s $(PLACED_ODB) || { echo "equiv: no $(NETLIST) or $(PLACED_ODB)"; exit 1; }
	@mkdir -p $(EQUIV_DIR)/in
	$(call equiv_stages,$(EQUIV_DIR))
	cp $(NETLIST) $(EQUIV_DIR)/in/synth.v
	$(call equiv_netlist,$(PLACED_ODB),$(EQUIV_DIR)/in/placed.v,$(SCAN_OUTPUTS))
	$(call equiv_ref,$(EQUIV_DIR)/in/ref.v)
	$(call equiv_ref,$(EQUIV_DIR)/in/ref_functional.v,$(SCAN_OUTPUTS))

equiv: equiv-inputs
	@$(call equiv_job,$(EQUIV_DIR),synth,synth.v,ref.v)
	@$(call equiv_job,$(EQUIV_DIR),placed,placed.v,ref_functional.v,$(SCAN_HELD))
	$(call equiv_prove,$(EQUIV_DIR),synth)
	$(call equiv_prove,$(EQUIV_DIR),placed)

# The check must find the fault in a copy of the synthesized netlist where the
# OR2 that drives the write enable of the first tag memory is an AND2.
test-equiv: EQUIV_BUDGET = 480
test-equiv: equiv-inputs
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  macro = text.index(" \\u_tracker/g_tag[0].u_tag_sram/u_macro "); \
	  net = re.compile(r"\.we_in\((\w+)\)").search(text, macro).group(1); \
	  cell = re.search(r"\n  OR2x2_(ASAP7_75t_[LR]) \S+ \(\n    \.Y\(" + net + r"\)", text); \
	  open(sys.argv[2], "w").write(text[:cell.start()] + "\n  AND2x2_" + text[cell.start() + 9:])' \
	  $(NETLIST) $(EQUIV_DIR)/in/synth_bad.v
	@$(call equiv_job,$(EQUIV_DIR),synth_bad,synth_bad.v,ref.v)
	$(call equiv_differs,$(EQUIV_DIR),synth_bad)
	@echo "equiv: the changed gate was found as it must be"

include model/model.mk

# ==============================================================================
# ECO of release 1.1: patched copy of the frozen sources
# ==============================================================================

# The frozen RTL and bench stay as they are. Release 1.1 is built from a copy
# with the patches of eco/ applied, which eco/design.json names.
ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-src eco-bench eco-synth eco-synth-run

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  test -s $$patch || { echo "eco-src: no $$patch"; exit 1; }; \
	  patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s < $$patch || exit 1; done
	@echo "eco-src: $(ECO_SRC) holds rtl/ and tb/ with $(ECO_PATCHES)"

# The 1 GHz speed grade: the sources of 1.1 with the grade's own patch, in a
# copy of their own.
GRADE_DIR     := build/grade
GRADE_SRC     := $(GRADE_DIR)/src
GRADE_PATCHES := $(ECO_PATCHES) grade/rtl.patch

.PHONY: grade-src

grade-src:
	$(MAKE) --no-print-directory eco-src ECO_SRC=$(GRADE_SRC) ECO_PATCHES="$(GRADE_PATCHES)"

eco-bench: eco-src
	$(MAKE) --no-print-directory bench DESIGN=eco/design.json SIM_BUILD=$(ECO_DIR)/sim

# the patched RTL synthesized as the frozen one was, for the equivalence proof
# and for the names of the new flip-flops
eco-synth: eco-src
	$(MAKE) --no-print-directory eco-synth-run DESIGN=eco/design.json SYNTH_DIR=$(ECO_DIR)/synth

eco-synth-run:
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(SYNTH_RUN)

# The ECO edits the routed 1.0 database and writes it as the fill stage of the
# flow variant eco, whose final report, DEF and GDS the flow then writes.
ECO_RESULTS    := $(ORFS_DIR)/results/asap7/mse/eco
ECO_LOGS       := $(ORFS_DIR)/logs/asap7/mse/eco
ECO_FINAL      := $(ECO_RESULTS)/6_final
ECO_PAD_SITES  := 3
ECO_FILL_CELLS := $(foreach vt,L R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                    $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

.PHONY: eco-layout eco-final eco-gds eco-timing test-eco-timing

eco-layout: final
	$(STAGE) eco_layout --inputs $(RESULTS)/6_final.odb $(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc eco/layout.tcl \
	  --settings "$(ECO_PAD_SITES)" "$(ECO_FILL_CELLS)" --outputs $(ECO_RESULTS)/6_1_fill.odb -- \
	  'mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_DIR)/layout && cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc $(ECO_RESULTS)/ \
	   && START_ODB=$(RESULTS)/6_final.odb ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_DIR=$(ECO_DIR)/layout THREADS=$(THREADS) \
	      PAD_SITES=$(ECO_PAD_SITES) PLATFORM_DIR=$(PLATFORM_DIR) FILL_CELLS="$(ECO_FILL_CELLS)" \
	      $(call layout_tcl,eco/layout.tcl,$(ECO_LOGS)/eco_layout.log) \
	   || { grep -E "^eco:|ERROR|Error" $(ECO_LOGS)/eco_layout.log | tail -20; exit 1; }'
	@grep -E '^eco: [0-9]' $(ECO_LOGS)/eco_layout.log

eco-final: eco-layout
	$(STAGE) eco_final --inputs $(ECO_RESULTS)/6_1_fill.odb flow/config.mk flow/layer_rc.tcl $(SDC_FILES) \
	  --outputs $(ECO_FINAL).odb $(ECO_FINAL).def $(ECO_FINAL).v $(ECO_FINAL).spef -- \
	  '$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report \
	   && STAGE_ODB=$(ECO_FINAL).odb STAGE_DEF=$(ECO_FINAL).def $(call layout_tcl,flow/write_def.tcl,$(ECO_LOGS)/6_final.def.log)'

eco-gds: eco-final
	$(STAGE) eco_gds --inputs $(ECO_FINAL).odb --outputs $(ECO_FINAL).gds -- '$(ORFS) FLOW_VARIANT=eco do-gds'

# worst setup and hold of every mode at each corner, before and after the ECO,
# from the flow's extracted parasitics; one session a mode and corner. The
# layouts are read, never rebuilt here.
ECO_TIMING         := $(ECO_DIR)/timing
ECO_TIMING_CORNERS := SS TT FF

# the registers whose inputs the ECO changes or adds
ECO_ENDPOINTS := u_csr/csr_rdata?0??_DFFE_PP_/D u_csr/csr_rdata?1??_DFFE_PP_/D u_csr/rate_broken_q?_DFFE_PP_/D \
                 u_rate/retrain_seen_q?_DFF_P_/D

# $(call eco_timing_report,LAYOUT,NAME,MODE,CORNER)
eco_timing_report = MODE=$(3) MODE_SDC=constraints/$(3).sdc STAGE_ODB=$(1).odb STAGE_SPEF=$(1).spef PLATFORM_DIR=$(PLATFORM_DIR) \
                    PLACED=1 CLOCKED=1 LIBS="$(call owncheck_libs,$(4))" ENDPOINTS="$(ECO_ENDPOINTS)" \
                    $(call layout_tcl,flow/report_timing.tcl,$(ECO_TIMING)/$(2)_$(3)_$(4).rpt) \
                    || { tail -5 $(ECO_TIMING)/$(2)_$(3)_$(4).rpt; exit 1; }

eco-timing:
	@mkdir -p $(ECO_TIMING)
	@export THREADS=$(THREADS) && $(foreach corner,$(ECO_TIMING_CORNERS),$(foreach mode,$(MODES),\
	  $(call eco_timing_report,$(RESULTS)/6_final,before,$(mode),$(corner)) && $(call eco_timing_report,$(ECO_FINAL),after,$(mode),$(corner)) &&)) true
	python3 scripts/eco_timing_table.py --modes $(MODES) --corners $(ECO_TIMING_CORNERS) --dir $(ECO_TIMING)

# The table must fail on a copy whose hold slack after the ECO is negative
# and on one without its endpoint lines.
test-eco-timing:
	@mkdir -p $(ECO_TIMING)/bad
	cp $(ECO_TIMING)/before_func_full_FF.rpt $(ECO_TIMING)/bad/
	sed 's/^worst slack min .*/worst slack min -3.2/' $(ECO_TIMING)/after_func_full_FF.rpt > $(ECO_TIMING)/bad/after_func_full_FF.rpt
	! python3 scripts/eco_timing_table.py --modes func_full --corners FF --dir $(ECO_TIMING)/bad > $(ECO_TIMING)/bad/negative.log
	grep -q 'FAIL func_full FF: worst hold slack -3.2 ps after the ECO' $(ECO_TIMING)/bad/negative.log
	grep -v '^endpoint' $(ECO_TIMING)/after_func_full_FF.rpt > $(ECO_TIMING)/bad/after_func_full_FF.rpt
	! python3 scripts/eco_timing_table.py --modes func_full --corners FF --dir $(ECO_TIMING)/bad > $(ECO_TIMING)/bad/cut.log 2>&1
	grep -q "FAIL can't judge: .*after_func_full_FF.rpt has no endpoint line" $(ECO_TIMING)/bad/cut.log
	@echo "eco-timing: negative hold and missing endpoints failed as they must"

# ==============================================================================
# Continuous integration
# ==============================================================================

CI_BUILD := build/ci

# The function checks of the releases run beside the flow; every step must pass.
ci:
	@mkdir -p $(CI_BUILD)
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory repair-src repair-sdc
	signoff run signoff/mse.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_BUILD)/function \
	  > $(CI_BUILD)/function.log 2>&1 & function_run=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j 3 --out $(CI_BUILD)/eco_function \
	  > $(CI_BUILD)/eco_function.log 2>&1 & eco_run=$$!; \
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench -j 3 --out $(CI_BUILD)/grade_function \
	  > $(CI_BUILD)/grade_function.log 2>&1 & grade_run=$$!; \
	$(MAKE) --no-print-directory ci-flow signoff-views THREADS=4 && { \
	  { $(MAKE) --no-print-directory repair-check test-grade-plan-check GRADE_THREADS=4 THREADS=4 GRADE_REFERENCE=$(RESULTS)/3_3_place_gp.def && \
	    signoff run $(GRADE_SIGNOFF_CONFIG) --early $(REPAIR_TREE)/3_3_place_gp.def -j 4 --out $(CI_BUILD)/early_1g; } \
	    > $(CI_BUILD)/grade_flow.log 2>&1 & grade_flow=$$!; \
	  $(MAKE) --no-print-directory equiv THREADS=4 && \
	  signoff run signoff/mse.toml --early $(RESULTS)/3_3_place_gp.def -j 4 --out $(CI_BUILD)/early && \
	  $(MAKE) --no-print-directory test-check-floorplan test-owncheck test-xprop test-lclk-phase test-ref-model \
	    test-spare-check-case test-handoff-sdc-spares; \
	  release_steps=$$?; wait $$grade_flow; grade_steps=$$?; cat $(CI_BUILD)/grade_flow.log; \
	  test $$release_steps -eq 0 -a $$grade_steps -eq 0; }; \
	steps=$$?; wait $$function_run; function=$$?; cat $(CI_BUILD)/function.log; \
	wait $$eco_run; eco=$$?; cat $(CI_BUILD)/eco_function.log; \
	wait $$grade_run; grade=$$?; cat $(CI_BUILD)/grade_function.log; \
	test $$steps -eq 0 -a $$function -eq 0 -a $$eco -eq 0 -a $$grade -eq 0
	@echo "ci: 1 passed, 0 failed"


# ==============================================================================
# Help
# ==============================================================================

help:
	@echo "flow: synth floorplan place cts route final gds ci-flow check-floorplan test-check-floorplan test-check-placed timing picture"
	@echo "scan: scan-sim test-scan-sim"
	@echo "bench: bench bench-periods bench-four-state xprop lclk-phase ref-model"
	@echo "sign-off: signoff grade-function handoff handoff-compare; release 1.1: eco-bench eco-gds eco-timing"
	@echo "1 GHz grade (release 1.2): grade-synth grade-floorplan grade-place grade-cts grade-route grade-final grade-gds grade-layout grade-timing grade-check grade-owncheck grade-handoff"
	@echo "spare cells (release 1.3): spare-cells spare-route spare-final spare-gds spare-layout spare-check spare-owncheck spare-handoff"
	@echo "release 1.4 sources: metal-src metal-bench"
	@echo "release 1.5: repair-src repair-sdc repair-bench repair-synth repair-place repair-cts repair-spares repair-route repair-final repair-gds repair-layout repair-timing repair-check repair-spare-check repair-owncheck repair-handoff repair-signoff-run"

# layout of the 1 GHz speed grade
include flow/grade.mk

# spare cells in the grade's layout (release 1.3)
include flow/spare.mk

# sources of the metal-only change (release 1.4); its layout steps stand in
# flow/metal_layout.mk, outside the build
include flow/metal.mk

# release 1.5: the grade with four repairs, laid out again
include flow/repair.mk
