# ==============================================================================
# clock_mux_gating.tcl: gating checks of the clock mux enables
# ==============================================================================

set_thread_count $::env(THREADS)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

# Switch analysis
# The mode holds each mux select at its functional source by case analysis on
# the enable flip-flops. Here the enables are released, so every source runs
# through its gate and the gate's enable is timed as a clock gating check:
# setup before the source rises and hold after it falls at the gate.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set enables [get_pins -hierarchical u_*_clk_mux/u_en*_s2/QN]
foreach pin $enables {
  unset_case_analysis $pin
}
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

set report [open $::env(GATING_REPORT) w]
puts $report "mode\t$::env(MODE)"
puts $report "corner\t$::env(CORNER)"
puts $report "enables\t[llength $enables]"
puts $report "gate\tside\tedge\tstartpoint\tendpoint\tclock\tslack_ps"
foreach gate [get_cells -hierarchical u_*_clk_mux/u_gate*] {
  set name [get_full_name $gate]
  foreach side {max min} {
    foreach edge {rise fall} {
      set paths [find_timing_paths -${edge}_through [get_pins $name/B] -path_delay $side -group_path_count 10 -endpoint_path_count 10]
      foreach path $paths {
        set clock [get_property [get_property $path endpoint_clock] full_name]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $report [format "%s\t%s\t%s\t%s\t%s\t%s\t%.2f" $name $side $edge $start $end $clock [get_property $path slack]]
      }
    }
  }
}
puts $report "end"
close $report
puts "clock_mux_gating: $::env(MODE) at $::env(CORNER) written"
