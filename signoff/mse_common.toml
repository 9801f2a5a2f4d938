# ==============================================================================
# mse_common.toml: sign-off settings shared by every release
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes, main one first
# ------------------------------------------------------------------------------

# Each release names the folder of its constraints as the variable constraints.

[[mode]]
name = "func_full"
sdc  = ["$constraints/func_full.sdc"]

[[mode]]
name = "func_half"
sdc  = ["$constraints/func_half.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["$constraints/scan_shift.sdc"]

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

# The kit's memory views carry placeholder power tables (51 mW for the 15
# macros at the workload), which the power check would add to the specified
# 2.5 and 1.5 mW per macro. Each macro is timed and powered from a run-time
# copy without them (make signoff-views), so its power is the specified one.

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]
lib   = { typical = "build/owncheck/views/fakeram_256x64.lib" }

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]
lib   = { typical = "build/owncheck/views/fakeram7_256x32.lib" }

[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.v"]
lib   = { typical = "build/owncheck/views/fakeram7_256x34.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
lib   = { typical = "build/owncheck/views/fakeregfile_64x64.lib" }

# ------------------------------------------------------------------------------
# Power: feed points on the M9 straps in signoff/power.toml
# ------------------------------------------------------------------------------

[power]
mode = "func_full"
macro_mw.fakeram_256x64    = 2.5
macro_mw.fakeram7_256x32   = 1.5
macro_mw.fakeram7_256x34   = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
          "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word-addressed, so address bits [1:0] are ignored; no register field lies above bit 19, so write data bits [31:20] are ignored"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# resets in the functional modes
[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_core_rst_sync.stage_q", "u_link_fab_rst_sync.stage_q"]
modes  = ["func_full", "func_half"]
reason = "asserted and released at any time; synchronized on both edges into the core clock (core_rst) and into lclk (link_fab_rst)"

[[crossing]]
scheme = "reset"
from   = ["lnk_rst_n"]
to     = ["u_core_link_rst_sync.stage_q", "u_link_lnk_rst_sync.stage_q"]
modes  = ["func_full", "func_half"]
reason = "asserted and released at any time; synchronized on both edges into lclk (link_rst) and into the core clock for the rate controller (core_link_rst)"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_regs_rst_sync.stage_q"]
modes  = ["func_full", "func_half"]
reason = "asserted and released at any time; synchronized on both edges into the register clock (regs_rst)"

# In shift all three trees run on scan_clk. The reset synchronizers are left
# off the chains, so the raw resets still reach only their first stages.
[[crossing]]
scheme = "reset"
from   = ["fab_rst_n", "lnk_rst_n", "reg_rst_n"]
to     = ["u_core_rst_sync.stage_q", "u_link_fab_rst_sync.stage_q", "u_core_link_rst_sync.stage_q",
          "u_link_lnk_rst_sync.stage_q", "u_regs_rst_sync.stage_q"]
modes  = ["scan_shift"]
reason = "held released by the tester during shift; each reaches only its synchronizers, which are not on a chain and run on scan_clk"

# asynchronous link inputs
[[crossing]]
scheme = "synchroniser"
from   = ["lnk_rate_half"]
to     = ["u_rate.u_rate_sync.stage_q"]
reason = "the link controller changes the rate at any time during a retrain; the rate controller samples it with two core flip-flops"

[[crossing]]
scheme = "synchroniser"
from   = ["lnk_retrain"]
to     = ["u_rate.u_retrain_sync.stage_q", "u_link.u_retrain_sync.stage_q"]
reason = "a level from the link controller, asynchronous to both sides; two flip-flops in the core clock and two in lclk"

# test mode select
[[crossing]]
scheme = "static"
from   = ["scan_mode"]
reason = "changes only while every clock runs, 8 scan_clk cycles or more before shifting starts; it reaches only the clock-mux select flip-flops, which settle within two cycles of each source"

# rate switch and link hold
[[crossing]]
scheme = "synchroniser"
from   = ["u_link.link_stopped"]
to     = ["u_rate.u_stopped_sync.stage_q"]
reason = "a level on lclk that holds while the link side is stopped for a retrain; two core flip-flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rate.rate_applied"]
to     = ["u_link.u_applied_sync.stage_q"]
reason = "a level on the core clock that changes once per rate switch, 20 core cycles after the select; two lclk flip-flops drive lnk_rate_ack"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rate.link_hold"]
to     = ["u_link_hold_sync.stage_q"]
reason = "a reset level on the core clock that keeps the link side in reset until the clock has settled; two lclk flip-flops"

# Clock-mux select: the first falling-edge flip-flop of each link source takes
# the core's rate select, gated by the enables of the other sources, which are
# the interlock of the glitch-free mux.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_rate.rate_half_sel"]
to       = ["u_link_clk_mux.u_en0_s1", "u_link_clk_mux.u_en1_s1"]
gated_by = ["scan_mode", "u_link_clk_mux.u_en0_s2", "u_link_clk_mux.u_en1_s2", "u_link_clk_mux.u_en2_s2"]
reason   = "a core level that changes only with the link stopped or in reset; two falling-edge flip-flops of each source enable it"

# handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_throttle.thr_req", "u_link.thr_ack"]
to     = ["u_link.u_thr_req_sync.stage_q", "u_throttle.u_thr_ack_sync.stage_q"]
reason = "toggle handshake of the credit reserve, one transition per transfer, each side waiting for the other"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.csr_req", "u_csr.csr_ack"]
to     = ["u_csr.u_req_sync.stage_q", "u_regport.u_ack_sync.stage_q"]
reason = "four-phase handshake of the register port, each level held until the other side has answered"

# Gray-coded counts and pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_link.hdr_drop_gray"]
to     = ["u_csr.gen_drop_sync*.u_drop_sync.stage_q"]
reason = "8-bit Gray count of dropped headers, one bit changes per lclk cycle at most; two core flip-flops per bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_out_fifo.write_gray_q", "u_out_fifo.commit_gray_q",
          "u_back_fifo.write_gray_q", "u_back_fifo.commit_gray_q",
          "u_spec_fifo.write_gray_q", "u_spec_fifo.commit_gray_q"]
to     = ["u_out_fifo.gen_*_sync*.u_*_sync.stage_q", "u_back_fifo.gen_*_sync*.u_*_sync.stage_q",
          "u_spec_fifo.gen_*_sync*.u_*_sync.stage_q"]
reason = "Gray write and commit pointers of the two-clock FIFOs; two flip-flops per bit on the other side"

# held words
[[crossing]]
scheme = "qualified"
from   = ["u_regport.csr_write", "u_regport.csr_addr", "u_regport.csr_wdata"]
reason = "register-port command, held on the register clock from csr_req until csr_ack; the core uses it only while its synchronized request is set"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.csr_rdata"]
to     = ["u_regport.reg_rdata"]
reason = "read data, held in the core from csr_ack until the request falls; the port loads it when the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_throttle.thr_reserve"]
to     = ["u_link.reserve_q"]
reason = "credit reserve, held from the toggle of thr_req until thr_ack returns; lclk loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_spec_fifo.rows_q"]
to     = ["u_spec_fifo.rd_data"]
reason = "speculative FIFO rows, written before the Gray write pointer passes them; lclk reads a row only once the synchronized pointer shows it"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, the eight chains, their lockup latches and the scan_en buffer tree are added by the layout flow after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; each is open while the clock of the tree that the chain leaves is low"
