# ==============================================================================
# mse_1g.toml: sign-off of the 1 GHz speed grade
# ==============================================================================

# The function of release 1.1 with 76 pending entries, laid out at a fab_clk
# period of 1.000 ns on the outline and pins of release 1.0, with spare cells
# (release 1.3).
include = ["signoff/mse_1g.limits.toml", "signoff/power.toml", "signoff/mse_common.toml"]
name    = "mse_1g"
design  = "design_1g.json"

# constraints of the releases with fab_clk at 1000 ps (make grade-sdc)
[vars]
constraints = "build/grade_flow/constraints"

# ------------------------------------------------------------------------------
# Build outputs
# ------------------------------------------------------------------------------

[files]
synth = "build/grade_flow/synth/mse.v"
def   = "build/spare_flow/orfs/results/asap7/mse/spare/6_final.def"
gds   = "build/spare_flow/orfs/results/asap7/mse/spare/6_final.gds"
