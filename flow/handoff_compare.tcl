# ==============================================================================
# handoff_compare.tcl: port paths of a timing view or of the flat block
# ==============================================================================

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# The flat block is timed with the mode's constraints. The view is placed
# alone in a shell with the block's ports, which gets the clocks, port
# drivers, loads and port delays of the same constraints. Without derates and
# uncertainty its figures are those of its tables.
set mode_sdc [open $::env(MODE_SDC)]
set constraints [split [read $mode_sdc] \n]
close $mode_sdc
set source $::env(SOURCE)
if {$source eq "flat"} {
  read_verilog $::env(NETLIST)
  link_design mse
  read_spef $::env(SPEF)
  read_sdc $::env(MODE_SDC)
} else {
  read_liberty $::env(VIEW_LIB)

  # shell with the block's ports
  set netlist [open $::env(NETLIST)]
  set names {}
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range$name;"
    }
    if {[regexp {^\s*(wire|assign|endmodule)\y} $line]} break
  }
  close $netlist
  set shell_file [file join $::env(OUT_DIR) mse_view_shell.v]
  set shell [open $shell_file w]
  puts $shell "module mse_view_shell ([join $names {, }]);"
  puts $shell [join $declarations \n]
  puts $shell "  mse u_mse ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $shell "endmodule"
  close $shell
  read_verilog $shell_file
  link_design mse_view_shell

  # clocks, port drivers, loads and port delays
  foreach line $constraints {
    if {[regexp {^(set_cmd_units|create_clock|set_driving_cell|set_load|set_input_delay|set_output_delay)\s} $line]
        && ![regexp {get_pins|get_cells} $line]} {
      eval $line
    }
  }
  set_propagated_clock [all_clocks]
}

# At a top, the view is timed with the derates and the clock uncertainty of
# the top's own constraints, which are taken to be the block's.
if {$source eq "top"} {
  foreach line $constraints {
    if {[regexp {^(set_timing_derate|set_clock_uncertainty)\s} $line] && ![regexp {get_lib_cells} $line]} {
      eval $line
    }
  }
}

# ------------------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------------------

# Inputs: setup on the max side and hold on the min side; outputs: the latest
# and the earliest clock-to-output. The slow corner gives the max side, the
# fast one the min side, and the typical one both.
set sides [dict get {SS max FF min TT {max min}} $::env(CORNER)]
set out [open $::env(OUT_REPORT) w]
foreach name $::env(PORTS) {
  set port [get_ports $name]
  set direction [get_property $port direction]
  foreach side $sides {
    if {$direction eq "input"} {
      with_output_to_variable report [list report_checks -path_delay $side -from $port -format full_clock_expanded -digits 3]
    } else {
      with_output_to_variable report [list report_checks -path_delay $side -to $port -format full_clock_expanded -digits 3]
    }
    puts $out "== $source $::env(MODE) $::env(CORNER) $name $direction $side"
    puts $out $report
  }
}
close $out
puts "handoff_compare: $source $::env(MODE) $::env(CORNER): [llength $::env(PORTS)] port paths in $::env(OUT_REPORT)"
