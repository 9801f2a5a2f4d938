# ==============================================================================
# clock_arrivals.tcl: clock arrival at every register clock pin
# ==============================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

# one line a pin: name, master, clocks, latest rising arrival in ps
set out [open $::env(ARRIVALS) w]
puts $out "pin\tmaster\tclocks\tarrival_ps"
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_property $clock full_name]
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [get_property $pin arrival_max_rise]
  puts $out "[get_full_name $pin]\t$master\t[join $clocks ,]\t$arrival"
}
close $out
puts "clock_arrivals: $::env(MODE) written"
