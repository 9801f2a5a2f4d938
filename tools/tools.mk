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
