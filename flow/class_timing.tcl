# ==============================================================================
# class_timing.tcl: slacks and failing endpoints of one mode
# ==============================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

# Behind a built tree the port budgets count from its mean arrival.
set clocked [expr {[info exists ::env(CLOCKED)] && $::env(CLOCKED)}]
if {$clocked} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$clocked} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(STAGE_SPEF)] && [file exists $::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Summary and the worst paths in full
# ------------------------------------------------------------------------------

puts "mode $::env(MODE)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

# ------------------------------------------------------------------------------
# Worst path to every endpoint, and the cells of the failing ones
# ------------------------------------------------------------------------------

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  get_name $clock
}

# Cells are listed only on paths under the margin, to keep the session short.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set endpoints [open $::env(ENDPOINT_TABLE) w]
puts $endpoints "slack\tstart\tend\tstart_clock\tend_clock\tcells"
set worst_through [dict create]
set failing 0
foreach path $paths {
  set slack [get_property $path slack]
  set cells {}
  if {$slack < $::env(SLACK_MARGIN)} {
    foreach point [get_property $path points] {
      set instance [[get_property $point pin] instance]
      if {$instance eq "" || $instance eq "NULL"} {
        continue
      }
      set name [get_full_name $instance]
      if {$name ni $cells} {
        lappend cells $name
      }
      if {$slack < 0 && (![dict exists $worst_through $name] || $slack < [dict get $worst_through $name])} {
        dict set worst_through $name $slack
      }
    }
  }
  if {$slack < 0} {
    incr failing
  }
  puts $endpoints [format "%.2f\t%s\t%s\t%s\t%s\t%d" $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [clock_name [get_property $path startpoint_clock]] \
    [clock_name [get_property $path endpoint_clock]] [llength $cells]]
}
close $endpoints

# cells on the failing paths, with the worst slack through each
set block [ord::get_db_block]
set cell_table [open $::env(CELL_TABLE) w]
puts $cell_table "instance\tmaster\tslack"
dict for {name slack} $worst_through {
  set inst [$block findInst $name]
  set master [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
  puts $cell_table [format "%s\t%s\t%.2f" $name $master $slack]
}
close $cell_table
puts "endpoints [llength $paths], failing $failing, cells on the failing paths [dict size $worst_through]"
