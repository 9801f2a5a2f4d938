# ==============================================================================
# mse_1g.limits.toml: targets of the 1 GHz speed grade of Bawku-MSE
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 placed instances

[limits]
ir_drop_pct = 3.0                  # per rail

[routing]
top_layer        = "M7"            # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64     = 2.5
macro_mw.fakeram7_256x32    = 1.5
macro_mw.fakeram7_256x34    = 1.5
macro_mw.fakeregfile_64x64  = 1.5

# ------------------------------------------------------------------------------
# Clocks: fab_clk at 1 GHz, setup uncertainty 3% of each period, hold 8 ps
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["fab_clk"]
modes          = ["func_full", "func_half", "scan_shift"]
period_ns      = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["lnk_clk_f"]
modes          = ["func_full", "func_half", "scan_shift"]
period_ns      = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["lnk_clk_h"]
modes          = ["func_full", "func_half", "scan_shift"]
period_ns      = 2.000
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func_full", "func_half", "scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["func_full", "func_half", "scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ------------------------------------------------------------------------------

# request (west)
[[timing.port]]
name      = ["req_*"]
modes     = ["func_full", "func_half"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# probe result (west): the home agent drives it late from its snoop filter
[[timing.port]]
name      = ["prb_*"]
modes     = ["func_full", "func_half"]
input_pct = [0.0, 65.0]

# release (west): consumed within the cycle
[[timing.port]]
name       = ["rel_*"]
modes      = ["func_full", "func_half"]
output_pct = [0.0, 65.0]

# link flits, credits and headers (east), against the clock of each rate
[[timing.port]]
name       = ["lnk_*"]
modes      = ["func_full", "func_half"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# register port (south)
[[timing.port]]
name      = ["reg_*"]
modes     = ["func_full", "func_half"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan (south)
[[timing.port]]
name      = ["scan_*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every other port during shift, at the tester's budget
[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Throughput: one request accepted per fab_clk cycle, sustained
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_accept_per_kcycle"
min    = 1000

# ------------------------------------------------------------------------------
# Outline of release 1.0, kept by the speed grade: 54% starting utilization,
# core 1.6 times taller than wide (core 133.488 x 213.570 um, die 137.808 x
# 217.890 um)
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 30030
