# ==============================================================================
# mse_1g.toml: sign-off of the 1 GHz speed grade
# ==============================================================================

# The function of release 1.4 with four repairs, laid out at a fab_clk period
# of 1.000 ns on the outline and pins of release 1.0, with spare cells
# (release 1.5).
include = ["signoff/mse_1g.limits.toml", "signoff/power.toml", "signoff/mse_common.toml"]
name    = "mse_1g"
design  = "repair/design.json"

# constraints of the releases with the reasons of release 1.5 and fab_clk at
# 1000 ps (make repair-sdc)
[vars]
constraints = "build/repair_flow/constraints"

# ------------------------------------------------------------------------------
# Build outputs
# ------------------------------------------------------------------------------

[files]
synth = "build/repair_flow/synth/mse.v"
def   = "build/repair_flow/spare/orfs/results/asap7/mse/repair/6_final.def"
gds   = "build/repair_flow/spare/orfs/results/asap7/mse/repair/6_final.gds"

# ------------------------------------------------------------------------------
# Crossings of release 1.5 beyond those of the releases
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_regs_fab_rst_sync.stage_q"]
modes  = ["func_full", "func_half"]
reason = "asserted and released at any time; synchronized on both edges into the register clock, where it holds off the end of an access while the core is in reset"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_regs_fab_rst_sync.stage_q"]
modes  = ["scan_shift"]
reason = "held released by the tester during shift; it reaches only its synchronizer, which is not on a chain and runs on scan_clk"
