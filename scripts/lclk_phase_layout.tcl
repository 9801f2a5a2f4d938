# ==============================================================================
# lclk_phase_layout.tcl: lclk edges at the mux output and registers
# ==============================================================================

set_thread_count $::env(THREADS)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

# one arrival set a pin: latest and earliest, rising and falling, in ps
proc edge_arrivals {pin} {
  set times {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    lappend times [format %.2f [get_property $pin $property]]
  }
  return $times
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock full_name]
  }
  return [lsort $names]
}

set report [open $::env(PHASE_REPORT) w]
puts $report "mode\t$::env(MODE)"
puts $report "corner\t$::env(CORNER)"

# Source waveforms
# The waveform comes back in seconds, so it is scaled by the ratio of the
# period in the constraint's unit (ps) to the same period in seconds.
set mux_output [get_pins u_link_clk_mux/u_out/Y]
set link_clocks [clock_names $mux_output]
puts $report "== clocks"
puts $report "clock\tperiod_ps\trise_ps\tfall_ps"
foreach name $link_clocks {
  set clock [get_clocks $name]
  set period [get_property $clock period]
  set scale [expr {$period / [$clock period]}]
  lassign [$clock waveform] rise fall
  puts $report [format "%s\t%.2f\t%.2f\t%.2f" $name $period [expr {$rise * $scale}] [expr {$fall * $scale}]]
}

# Mux output
puts $report "== mux"
puts $report "pin\tclocks\trise_max\tfall_max\trise_min\tfall_min"
puts $report "[get_full_name $mux_output]\t[join $link_clocks ,]\t[join [edge_arrivals $mux_output] \t]"

# Register clock pins behind the mux
puts $report "== registers"
puts $report "pin\tmaster\tclocks\trise_max\tfall_max\trise_min\tfall_min"
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [clock_names $pin]
  set shared 0
  foreach name $clocks {
    if {$name in $link_clocks} {
      set shared 1
    }
  }
  if {!$shared} {
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  puts $report "[get_full_name $pin]\t$master\t[join $clocks ,]\t[join [edge_arrivals $pin] \t]"
}

# Pulse width checks of every clock pin
puts $report "== pulse_width"
close $report
report_check_types -min_pulse_width -format end -max_count 1000000 -no_line_splits >> $::env(PHASE_REPORT)

set report [open $::env(PHASE_REPORT) a]
puts $report "== end"
close $report
puts "lclk_phase_layout: $::env(MODE) at $::env(CORNER) written"
