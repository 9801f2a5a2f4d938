# ==============================================================================
# synth.tcl: gatesyn synthesis of the mse block
# ==============================================================================

# Settings arrive from tools.mk through the environment.
set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT_DIR)
set file_list $::env(SYNTH_FILE_LIST)

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries: slow corner, cells first for the ps and fF units, macros last
# ------------------------------------------------------------------------------

foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set handle [open $file_list]
set sources [split [string trim [read $handle]] "\n"]
close $handle

set rtl_options {}
foreach folder $::env(SYNTH_INCLUDE_DIRS) {
  lappend rtl_options -include $folder
}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $assignment
}
read_rtl -top $top {*}$rtl_options {*}$sources

# Flattened names join levels with a slash, so the constraints' leaf pins
# (u_core_clk_mux/u_en0_s2/QN) are the netlist's own names.
set_flatten_separator /

# ------------------------------------------------------------------------------
# Registers as written, for the sign-off register checks
# ------------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates and clock-mux cells stay as written, so the clock
# trees start where the constraints say.
set kept_cells [get_cells -hierarchical $::env(SYNTH_KEEP_CELLS)]
puts "synth: [llength $kept_cells] clock cells held"
set_dont_touch $kept_cells

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

# The stage files guide the equivalence check; they leave the netlist as it is.
set stage_options {}
if {[info exists ::env(SYNTH_STAGES_DIR)] && $::env(SYNTH_STAGES_DIR) ne ""} {
  lappend stage_options -stages $::env(SYNTH_STAGES_DIR)
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$stage_options

report_results                 > $out_dir/results.rpt
report_estimate -path_count 4  > $out_dir/estimate.rpt
report_cell_usage -flat        > $out_dir/cells.rpt
report_checks -path_count 20   > $out_dir/checks.rpt

write_netlist -flat $out_dir/mse.v
write_register_record -flat $out_dir/registers.tsv
