# ==============================================================================
# handoff_sdc_check.tcl: read a hand-off SDC back on the netlist
# ==============================================================================

set failures 0
proc fail {message} {
  global failures
  puts "handoff_sdc_check: FAIL $message"
  incr failures
}

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design mse
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Constraints, with the objects that each command names
# ------------------------------------------------------------------------------

set sdc  $::env(MODE_SDC)
set name [file tail $sdc]

proc sourced {words operation} {
  fail "$::name sources [lindex $words end]"
}

proc query {words code result operation} {
  if {$code == 0 && [llength $result] == 0} {
    fail "$::name: $words matches nothing"
  }
}

# Every list of objects in a command is counted. An exception reports its
# counts, and an empty list fails.
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_case_analysis set_disable_timing}
set commands 0
proc named {words operation} {
  global exceptions commands
  incr commands
  set counts {}
  set previous ""
  foreach word [lrange $words 1 end] {
    if {$previous in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -group} && $word eq ""} {
      fail "$::name: [lindex $words 0] has an empty $previous list"
    }
    if {[regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} [lindex $word 0] -> kind]} {
      lappend counts "[llength $word] [string tolower $kind][expr {[llength $word] == 1 ? {} : {s}}]"
    }
    set previous $word
  }
  if {[lindex $words 0] in $exceptions} {
    if {![llength $counts]} {
      fail "$::name: [lindex $words 0] names no object"
    }
    puts "handoff_sdc_check: $::name [lindex $words 0] names [join $counts {, }]"
  }
}

set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_timing_derate set_driving_cell set_load set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout
}
foreach command $constraint_commands {
  trace add execution $command enter named
}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}
foreach command $query_commands {
  trace add execution $command leave query
}
trace add execution source enter sourced

read_sdc $sdc

trace remove execution source enter sourced
foreach command $constraint_commands {
  trace remove execution $command enter named
}
foreach command $query_commands {
  trace remove execution $command leave query
}
puts "handoff_sdc_check: $name read, $commands constraint commands"
if {$commands == 0} {
  fail "$name holds no constraint"
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints and ports
# ------------------------------------------------------------------------------

# The spare flip-flops have their clock pins tied off, so a warning whose
# every listed pin is on a spare cell is reported and left out.
proc judge_warning {warning items} {
  if {$warning eq ""} {
    return
  }
  set others [lsearch -all -inline -not -glob $items spare_*]
  if {[llength $items] == 0} {
    fail "$::name check_setup: $warning"
  } elseif {[llength $others] > 0} {
    fail "$::name check_setup: $warning [llength $others] not on spare cells, first [lindex $others 0]"
  } else {
    puts "handoff_sdc_check:   $warning all [llength $items] on spare cells, left out"
  }
}

with_output_to_variable report {check_setup -verbose}
set warning ""
set items {}
foreach line [split [string trim $report] \n] {
  if {[string match Warning* $line]} {
    judge_warning $warning $items
    set warning $line
    set items {}
  } elseif {$warning ne "" && [string match "  *" $line]} {
    lappend items [string trim $line]
  } elseif {[string trim $line] ne ""} {
    judge_warning $warning $items
    set warning ""
    puts "handoff_sdc_check:   [string trim $line]"
  }
}
judge_warning $warning $items

# A path from or to a port that no constraint times shows in the group
# unconstrained.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports 0
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  incr ports
  with_output_to_variable report [list report_checks -unconstrained -from $port -format short]
  if {[string match "*Path Group: unconstrained*" $report]} {
    fail "$name: a path from [get_full_name $port] is unconstrained"
  }
}
foreach port [all_outputs] {
  incr ports
  with_output_to_variable report [list report_checks -unconstrained -to $port -format short]
  if {[string match "*Path Group: unconstrained*" $report]} {
    fail "$name: the path to [get_full_name $port] is unconstrained"
  }
}
puts "handoff_sdc_check: $name paths from or to $ports data ports searched for unconstrained ones"

if {$failures} {
  puts "handoff_sdc_check: $name $failures failures"
  exit 1
}
puts "handoff_sdc_check: $name PASS"
