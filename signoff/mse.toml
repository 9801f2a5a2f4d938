# ==============================================================================
# mse.toml: sign-off of the mse block as implemented
# ==============================================================================

include = "signoff/mse.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Modes, main one first
# ------------------------------------------------------------------------------

[[mode]]
name = "func_full"
sdc  = ["constraints/func_full.sdc"]

[[mode]]
name = "func_half"
sdc  = ["constraints/func_half.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Port drivers and loads, as the constraints set them
# ------------------------------------------------------------------------------

# clock sources of the SoC and link PLLs
[[timing.port]]
name    = ["fab_clk", "lnk_clk_f", "lnk_clk_h"]
driver  = "BUFx8_ASAP7_75t_R"
load_ff = 0

# clocks of the register and test controllers
[[timing.port]]
name    = ["reg_clk", "scan_clk"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 0

# west: the home agent, beside the block
[[timing.port]]
name    = ["fab_rst_n", "req_*", "prb_*", "rel_*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# east: the link controller, across a longer channel
[[timing.port]]
name    = ["lnk_*"]
driver  = "BUFx6f_ASAP7_75t_R"
load_ff = 6

# south: register and test controllers at 100 MHz
[[timing.port]]
name    = ["reg_*", "scan_*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 3

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Build outputs
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/synth/mse.v"
def   = "build/flow/orfs/results/asap7/mse/base/6_final.def"
gds   = "build/flow/orfs/results/asap7/mse/base/6_final.gds"

# ------------------------------------------------------------------------------
# Power: the parent feeds each M9 strap at three heights
# ------------------------------------------------------------------------------

[power]
mode = "func_full"
sources.VDD = [
  ["M9",   6.96,  36.0], ["M9",   6.96, 107.2], ["M9",   6.96, 178.4],
  ["M9",  17.76,  36.0], ["M9",  17.76, 107.2], ["M9",  17.76, 178.4],
  ["M9",  28.56,  36.0], ["M9",  28.56, 107.2], ["M9",  28.56, 178.4],
  ["M9",  39.36,  36.0], ["M9",  39.36, 107.2], ["M9",  39.36, 178.4],
  ["M9",  50.16,  36.0], ["M9",  50.16, 107.2], ["M9",  50.16, 178.4],
  ["M9",  60.96,  36.0], ["M9",  60.96, 107.2], ["M9",  60.96, 178.4],
  ["M9",  71.76,  36.0], ["M9",  71.76, 107.2], ["M9",  71.76, 178.4],
  ["M9",  82.56,  36.0], ["M9",  82.56, 107.2], ["M9",  82.56, 178.4],
  ["M9",  93.36,  36.0], ["M9",  93.36, 107.2], ["M9",  93.36, 178.4],
  ["M9", 104.16,  36.0], ["M9", 104.16, 107.2], ["M9", 104.16, 178.4],
  ["M9", 114.96,  36.0], ["M9", 114.96, 107.2], ["M9", 114.96, 178.4],
  ["M9", 125.76,  36.0], ["M9", 125.76, 107.2], ["M9", 125.76, 178.4],
]
sources.VSS = [
  ["M9",   4.16,  36.0], ["M9",   4.16, 107.2], ["M9",   4.16, 178.4],
  ["M9",  14.96,  36.0], ["M9",  14.96, 107.2], ["M9",  14.96, 178.4],
  ["M9",  25.76,  36.0], ["M9",  25.76, 107.2], ["M9",  25.76, 178.4],
  ["M9",  36.56,  36.0], ["M9",  36.56, 107.2], ["M9",  36.56, 178.4],
  ["M9",  47.36,  36.0], ["M9",  47.36, 107.2], ["M9",  47.36, 178.4],
  ["M9",  58.16,  36.0], ["M9",  58.16, 107.2], ["M9",  58.16, 178.4],
  ["M9",  68.96,  36.0], ["M9",  68.96, 107.2], ["M9",  68.96, 178.4],
  ["M9",  79.76,  36.0], ["M9",  79.76, 107.2], ["M9",  79.76, 178.4],
  ["M9",  90.56,  36.0], ["M9",  90.56, 107.2], ["M9",  90.56, 178.4],
  ["M9", 101.36,  36.0], ["M9", 101.36, 107.2], ["M9", 101.36, 178.4],
  ["M9", 112.16,  36.0], ["M9", 112.16, 107.2], ["M9", 112.16, 178.4],
  ["M9", 122.96,  36.0], ["M9", 122.96, 107.2], ["M9", 122.96, 178.4],
]
macro_mw.fakeram_256x64    = 2.5
macro_mw.fakeram7_256x32   = 1.5
macro_mw.fakeram7_256x34   = 1.5
macro_mw.fakeregfile_64x64 = 1.5
