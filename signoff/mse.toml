# ==============================================================================
# mse.toml: sign-off of the mse block, release 1.0
# ==============================================================================

include = ["signoff/mse.limits.toml", "signoff/power.toml", "signoff/mse_common.toml"]
design  = "design.json"

[vars]
constraints = "constraints"

# ------------------------------------------------------------------------------
# Build outputs
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/synth/mse.v"
def   = "build/flow/orfs/results/asap7/mse/base/6_final.def"
gds   = "build/flow/orfs/results/asap7/mse/base/6_final.gds"
