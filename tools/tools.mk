# ==============================================================================
# tools.mk: tool commands and the rules that call them
# ==============================================================================

SYNTH_TOOL ?= gatesyn
PNR_TOOL   ?= /usr/local/bin/laypnr
SIM_TOOL   ?= poppy
EQUIV_TOOL ?= eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl

SYNTH_ENV = SYNTH_TOP=mse \
            SYNTH_OUT_DIR=$(SYNTH_DIR) \
            SYNTH_FILE_LIST=$(SYNTH_DIR)/files.f \
            SYNTH_THREADS=$(THREADS) \
            SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" \
            SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
            SYNTH_DONT_USE="$(DONT_USE)" \
            SYNTH_INCLUDE_DIRS="$(RTL_INCLUDES)" \
            SYNTH_PARAMETERS="$(RTL_PARAMETERS)" \
            SYNTH_SDC=constraints/flow.sdc \
            SYNTH_SDC_DIR=/opt/signoff \
            SYNTH_KEEP_CELLS="$(KEEP_CELLS)" \
            SYNTH_EFFORT=$(SYNTH_EFFORT)

SYNTH_RUN = $(SYNTH_ENV) $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
            || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# ------------------------------------------------------------------------------
# Layout: the flow's stages run on the layout tool, which also writes DEF
# ------------------------------------------------------------------------------

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(ORFS_DIR) \
       OPENROAD_EXE=$(PNR_TOOL) \
       NUM_CORES=$(THREADS) \
       DONT_USE_CELLS="$(FLOW_DONT_USE)"

# $(call write_def,STAGE): DEF beside the stage's database
write_def = STAGE_ODB=$(RESULTS)/$(1).odb STAGE_DEF=$(RESULTS)/$(1).def \
            $(PNR_TOOL) -no_splash -exit flow/write_def.tcl > $(LOGS)/$(1).def.log 2>&1

# $(call layout_tcl,SCRIPT,LOG): a script of OpenROAD commands on the layout tool
layout_tcl = $(PNR_TOOL) -no_splash -exit $(1) > $(2) 2>&1

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# $(call netlist_sim,FILE_LIST,TOP,PLUSARGS,LOG): a netlist with the kit's
# cell models, without delays; fails on $error or $fatal
netlist_sim = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify $(3) > $(4) 2>&1

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------

# $(call sim_four_state,FILE_LIST,TOP,PLUSARGS,LOG)
sim_four_state = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads 2 $(3) > $(4) 2>&1

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_JOB     := tools/eqcheck_job.yaml
EQUIV_NETLIST := tools/eqcheck_netlist.tcl
EQUIV_BUDGET  ?= 240
EQUIV_CLOCKS  := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN)"))["clocks"]))')

# every flavour, for cells that the layout may swap in; LVT first for the units
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(MACRO_LIBS)

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list   = $(subst $(equiv_space),$(equiv_comma) ,$(foreach item,$(1),'$(item)'))

# $(call equiv_stages,DIR): synthesis again, with the stage files that guide
# the proof; its netlist must be the flow's, byte for byte
equiv_stages = mkdir -p $(1)/synth && printf '%s\n' $(RTL_FILES) > $(1)/synth/files.f && rm -rf $(1)/in/stages && \
               { $(SYNTH_ENV) SYNTH_OUT_DIR=$(1)/synth SYNTH_FILE_LIST=$(1)/synth/files.f SYNTH_STAGES_DIR=$(1)/in/stages \
                 $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1)/synth/synth.log 2>&1 || { tail -20 $(1)/synth/synth.log; exit 1; }; } && \
               { cmp -s $(1)/synth/mse.v $(NETLIST) || { echo "eqcheck: $(NETLIST) is not what synthesis makes of this RTL now"; exit 1; }; }

# $(call equiv_ref,FILE,REMOVED PORTS): the RTL as reference, with its findings
equiv_ref = $(SYNTH_TOOL) ref --top mse $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(THREADS) $(addprefix --remove-port ,$(2)) \
            --findings $(1).findings -o $(1) $(RTL_FILES) > $(1).log 2>&1 || { tail -5 $(1).log; exit 1; }

# $(call equiv_netlist,ODB,FILE,PORTS): a stage's netlist without fill, taps
# and the ports given
equiv_netlist = STAGE_ODB=$(1) NETLIST=$(2) REMOVED_PORTS="$(3)" $(PNR_TOOL) -no_splash -exit $(EQUIV_NETLIST) \
                > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

# $(call equiv_job,DIR,NAME,NETLIST,REFERENCE,HELD INPUTS)
equiv_job = sed -e "s|@NAME@|$(2)|g" -e "s|@NETLIST@|$(3)|" -e "s|@REF@|$(4)|g" -e "s|@TOP@|mse|g" \
                -e "s|@LIBS@|$(call equiv_list,$(EQUIV_LIBS))|" -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" \
                -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
                -e "$(if $(5),s|^@HELD@$$|constants: {$(subst =,: ,$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(5)))}|,/^@HELD@$$/d)" $(EQUIV_JOB) > $(1)/$(2).yaml

# $(call equiv_prove,DIR,NAME): runs a job in the real folder, since eqcheck
# refuses a path through a link; only exit 0 is a proof
equiv_prove = cd $$(readlink -f $(1)) && { $(EQUIV_TOOL) --config $(2).yaml > $(2).out 2>&1; status=$$?; \
              grep -E '(Verdict|diagnosis):' $(2).out | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] /$(2): /'; \
              echo "$(2): exit $$status"; exit $$status; }

# $(call equiv_differs,DIR,NAME): the job must find a difference (exit 1)
equiv_differs = cd $$(readlink -f $(1)) && { $(EQUIV_TOOL) --config $(2).yaml > $(2).out 2>&1; status=$$?; \
                grep -E 'Verdict:' $(2).out | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] /$(2): /'; \
                echo "$(2): exit $$status"; test $$status -eq 1; }
