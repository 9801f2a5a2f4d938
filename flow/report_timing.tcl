# ==============================================================================
# report_timing.tcl: slow-corner timing of one stage in one mode
# ==============================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

# Behind a built tree the port budgets count from its mean arrival.
if {$::env(CLOCKED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(CLOCKED)} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}

# Cells have no place before global placement, so wires are left out
# there. A routed stage with extracted parasitics reads them.
if {[file exists $::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} elseif {$::env(PLACED)} {
  estimate_parasitics -placement
}

puts "mode $::env(MODE)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
if {$::env(CLOCKED)} {
  report_clock_skew -digits 1
  report_clock_min_period
}

# slack at chosen register inputs, each pattern one pin
if {[info exists ::env(ENDPOINTS)]} {
  foreach pattern $::env(ENDPOINTS) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      puts "endpoint $pattern none"
      continue
    }
    if {[llength $pins] > 1} {
      error "endpoint $pattern matches [llength $pins] pins"
    }
    foreach delay {max min} {
      set slacks {}
      foreach path [find_timing_paths -to $pins -path_delay $delay] {
        lappend slacks [get_property $path slack]
      }
      if {[llength $slacks] == 0} {
        puts "endpoint [get_full_name $pins] $delay unconstrained"
      } else {
        puts [format "endpoint %s %s %.1f" [get_full_name $pins] $delay [tcl::mathfunc::min {*}$slacks]]
      }
    }
  }
}
