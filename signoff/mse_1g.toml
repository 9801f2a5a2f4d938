# ==============================================================================
# mse_1g.toml: sign-off of the 1 GHz speed grade
# ==============================================================================

# The function of release 1.1 at a fab_clk period of 1.000 ns. The layout
# checks come with the grade's own layout.
include = ["signoff/mse_1g.limits.toml", "signoff/power.toml", "signoff/mse_common.toml"]
name    = "mse_1g"
design  = "design_1g.json"
