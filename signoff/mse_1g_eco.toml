# ==============================================================================
# mse_1g_eco.toml: sign-off of the release 1.4 change in metal
# ==============================================================================

# Release 1.3 with CONTROL resetting to 0x4 and ID 0x4D534504, made with
# spare cells in metal and via layers on the routed 1.3 layout.
include = ["signoff/mse_1g.limits.toml", "signoff/power.toml", "signoff/mse_common.toml"]
name    = "mse_1g-eco"
design  = "eco/metal/design.json"

# constraints of the releases with fab_clk at 1000 ps (make grade-sdc)
[vars]
constraints = "build/grade_flow/constraints"

# ------------------------------------------------------------------------------
# Build outputs: the 1.4 sources synthesized, and the changed layout
# ------------------------------------------------------------------------------

[files]
synth = "build/metal/synth/mse.v"
def   = "build/metal_flow/orfs/results/asap7/mse/metal/6_final.def"
gds   = "build/metal_flow/orfs/results/asap7/mse/metal/6_final.gds"

# ------------------------------------------------------------------------------
# Start database: the routed layout of release 1.3
# ------------------------------------------------------------------------------

# The layers are those that the DEF comparison of the change with 1.3 found
# untouched (make metal-wire-diff): the change reroutes nets on M2 to M5, and
# its new vias to the pins draw on M1 too.
[frozen]
start  = "build/spare_flow/orfs/results/asap7/mse/spare/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "Five spare gates of the configuration registers' cluster are connected in metal and via layers; no cell is added, removed, moved or resized, no fill is touched and no spare flip-flop is used, so the base layers and the clock tree stay as in 1.3, and the wiring of V5 and above stays as it is."

# ------------------------------------------------------------------------------
# Goals of the change: no cell changed, only the nets whose pins changed rerouted
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The 17 nets whose pins change: 5 new nets on the spares' outputs, 9 signal
# nets that gain or lose a pin, and the 3 tie nets that the used inputs leave.
# Every other net is held during the route, so no neighbour is freed.
[[goal]]
figure = "nets_rerouted"
max    = 17
