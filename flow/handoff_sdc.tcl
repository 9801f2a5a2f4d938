# ==============================================================================
# handoff_sdc.tcl: self-contained constraints of one mode
# ==============================================================================

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design mse

# Parasitics before the constraints, as sign-off reads them, so that each
# budget's reference register is the one that sign-off picks.
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Recording the sign-off constraints as they are read
# ------------------------------------------------------------------------------

# Every constraint command that a mode file runs is recorded with its file,
# line and words. The object queries are recorded too, so that each list of
# objects is written back as the query that found it. Commands run inside
# the sign-off helper are left out.
namespace eval handoff {
  variable helper   [file normalize /opt/signoff/sdc.tcl]
  variable commands {}
  variable queries  [dict create]
  variable arrivals {}
}

proc handoff::caller {} {
  variable helper
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {![dict exists $frame file]} continue
    set file [file normalize [dict get $frame file]]
    if {$file eq $helper} {
      return helper
    }
    if {[file extension $file] eq ".sdc"} {
      return [list $file [dict get $frame line]]
    }
  }
  return unknown
}

proc handoff::command {words operation} {
  variable commands
  set place [caller]
  if {$place eq "unknown"} {
    error "handoff_sdc: a constraint from no file: $words"
  }
  if {$place ne "helper"} {
    lappend commands [list {*}$place $words]
  }
}

proc handoff::query {words code result operation} {
  variable queries
  if {$code == 0 && $result ne "" && [llength [caller]] == 2} {
    dict set queries $result "\[[lsearch -all -inline -not -exact $words -quiet]\]"
  }
}

proc handoff::arrival {words code result operation} {
  variable arrivals
  set place [caller]
  if {$code == 0 && [llength $place] == 2} {
    lappend arrivals [list {*}$place [lindex $words 1] $result]
  }
}

# The helper defines at_mean_arrival anew each time it is sourced.
proc handoff::sourced {words code result operation} {
  if {[info commands ::at_mean_arrival] ne "" && ![llength [trace info execution ::at_mean_arrival]]} {
    trace add execution ::at_mean_arrival leave handoff::arrival
  }
}

set constraint_commands {
  set_cmd_units set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense set_timing_derate
  set_driving_cell set_drive set_input_transition set_load set_fanout_load set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_logic_zero
  set_logic_one set_logic_dc set_disable_timing set_max_transition set_max_capacitance set_max_fanout
  group_path set_data_check set_clock_gating_check set_max_time_borrow set_ideal_network
  set_operating_conditions set_wire_load_model set_wire_load_mode
}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks}
foreach name $constraint_commands {
  if {[info commands $name] ne ""} {
    trace add execution $name enter handoff::command
  }
}
foreach name $query_commands {
  if {[info commands $name] ne ""} {
    trace add execution $name leave handoff::query
  }
}
trace add execution source leave handoff::sourced

# Port budgets count from the built trees' mean arrival. The mode file is
# sourced rather than read with read_sdc, so that its own commands carry their
# file and line as well.
set ::clock_tree_built 1
source $::env(MODE_SDC)

foreach name $constraint_commands {
  if {[info commands $name] ne ""} {
    trace remove execution $name enter handoff::command
  }
}
foreach name $query_commands {
  if {[info commands $name] ne ""} {
    trace remove execution $name leave handoff::query
  }
}
set_propagated_clock [all_clocks]
puts "handoff_sdc: [llength $handoff::commands] constraint commands, [llength $handoff::arrivals] mean arrivals read"

# ------------------------------------------------------------------------------
# Reference registers
# ------------------------------------------------------------------------------

# Early and late arrival of the clock's rising edge at a reference register,
# with every constraint of the mode in place
proc handoff::edge_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff_sdc: no arrival of $clock at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

# ------------------------------------------------------------------------------
# Constraint text
# ------------------------------------------------------------------------------

# Object handles that no recorded query returned, written as a query by name
proc handoff::objects {word} {
  set names [dict create]
  foreach handle $word {
    if {![regexp {_p_(Port|Pin|Instance|Net|Clock|LibertyCell)$} $handle -> kind]} {
      error "handoff_sdc: can't name the object $handle"
    }
    dict lappend names $kind [expr {$kind in {Clock LibertyCell} ? [get_name $handle] : [get_full_name $handle]}]
  }
  if {[dict size $names] != 1} {
    error "handoff_sdc: a list of mixed objects: $word"
  }
  set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks LibertyCell get_lib_cells} $kind]
  return "\[$query [list [dict get $names $kind]]\]"
}

# A port delay counted from a reference register becomes a plain number: the
# timer takes the register's late arrival for an input's -max and its early
# one for -min, and the other way round for an output.
proc handoff::resolve {words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return $words
  }
  set pin   [lindex $words $at+1]
  set words [lreplace $words $at $at+1]
  set clock [lindex $words [lsearch -exact $words -clock]+1]
  if {"-clock_fall" in $words} {
    error "handoff_sdc: a reference register on a falling edge: $words"
  }
  if {"-max" in $words} {
    set side max
  } elseif {"-min" in $words} {
    set side min
  } else {
    error "handoff_sdc: a port delay from a reference register needs -max or -min: $words"
  }
  for {set index 1} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[string is double -strict $word]} break
    if {$word in {-clock -reference_pin}} {
      incr index
    }
  }
  lassign [edge_arrival $clock $pin] early late
  set delay [lindex $words $index]
  switch [lindex $words 0],$side {
    set_input_delay,max  { set delay [expr {$delay + $late}] }
    set_input_delay,min  { set delay [expr {$delay + $early}] }
    set_output_delay,max { set delay [expr {$delay - $early}] }
    set_output_delay,min { set delay [expr {$delay - $late}] }
  }
  return [lreplace $words $index $index [format %.1f $delay]]
}

proc handoff::text {words} {
  variable queries
  set parts {}
  foreach word [resolve $words] {
    if {[dict exists $queries $word]} {
      lappend parts [dict get $queries $word]
    } elseif {[regexp {^_[0-9a-f]+_p_[A-Za-z]+$} [lindex $word 0]]} {
      lappend parts [objects $word]
    } else {
      lappend parts [list $word]
    }
  }
  return [join $parts " "]
}

proc handoff::arrival_text {clock words} {
  set corner $::env(CORNER)
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return [list {} \
      "# $clock reaches no register in this mode, so its budgets count from its" \
      "# edge at the port."]
  }
  set pin [lindex $words $at+1]
  lassign [edge_arrival $clock $pin] early late
  return [list {} \
    "# $clock budgets count from its mean arrival at the registers, which is" \
    [format "# %.1f ps at %s on the layout named above. The register nearest that mean," [mean_clock_arrival $clock] $corner] \
    "# [get_full_name $pin], is reached [format %.1f $early] ps early and" \
    "# [format %.1f $late] ps late. Each input delay below adds the late figure to its -max" \
    "# budget and the early one to its -min budget, and each output delay" \
    "# takes the early figure off -max and the late one off -min."]
}

# Emitted lines of each file and line
set emitted [dict create]
foreach record $handoff::commands {
  lassign $record file line words
  dict lappend emitted $file,$line [handoff::text $words]
}
foreach record $handoff::arrivals {
  lassign $record file line clock words
  dict set emitted $file,$line [concat [handoff::arrival_text $clock $words] \
    [expr {[dict exists $emitted $file,$line] ? [dict get $emitted $file,$line] : {}}]]
}

# ------------------------------------------------------------------------------
# Mode file, with the files it sources in place
# ------------------------------------------------------------------------------

# Comments stay with the commands they explain. A paragraph whose code only
# sets variables keeps its comments, since these give the reasons for the
# figures; one that only sources a file is left out. Comments that name Tcl
# variables and the banners of the files are left out.
set walked {}
proc handoff::walk {path} {
  variable helper
  upvar #0 emitted emitted walked walked
  set path [file normalize $path]
  if {$path in $walked} {
    error "handoff_sdc: $path is sourced twice"
  }
  lappend walked $path
  set file [open $path]
  set lines [split [read $file] \n]
  close $file

  set paragraphs {}
  set current {}
  set commands 0
  set sources 0
  set code 0
  set number 0
  foreach line [concat $lines {{}}] {
    incr number
    set trimmed [string trim $line]
    set target ""
    if {[regexp {^source\s+(\S+)} $trimmed -> target]} {
      incr code
      incr sources
    }
    if {$trimmed eq "" || $target ne ""} {
      if {[llength $current] && ($commands || $code > $sources || !$code)} {
        lappend paragraphs $current
      }
      set current {}
      set commands 0
      set sources 0
      set code 0
      if {$target ne "" && [file normalize $target] ne $helper} {
        lappend paragraphs {*}[walk $target]
      }
      continue
    }
    if {[string index $trimmed 0] eq "#"} {
      if {![regexp {\$[A-Za-z_\{]} $trimmed]} {
        lappend current $trimmed
      }
      continue
    }
    incr code
    if {[dict exists $emitted $path,$number]} {
      set written [dict get $emitted $path,$number]
      if {![llength $current] && [lindex $written 0] eq ""} {
        set written [lrange $written 1 end]
      }
      lappend current {*}$written
      incr commands
      dict unset emitted $path,$number
    }
  }
  if {[regexp {^# ={20,}$} [lindex $paragraphs 0 0]]} {
    set paragraphs [lrange $paragraphs 1 end]
  }
  return $paragraphs
}

set paragraphs [handoff::walk $::env(MODE_SDC)]
if {[dict size $emitted]} {
  error "handoff_sdc: commands at lines that were not written: [dict keys $emitted]"
}

# A section title with nothing under it is dropped.
proc handoff::title {paragraph} {
  expr {[regexp {^# -{20,}$} [lindex $paragraph 0]] && [regexp {^# -{20,}$} [lindex $paragraph end]]}
}
set kept {}
foreach paragraph $paragraphs next [lrange $paragraphs 1 end] {
  if {[handoff::title $paragraph] && ($next eq "" || [handoff::title $next])} continue
  lappend kept $paragraph
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

set mode $::env(MODE)
set rule "# [string repeat = 78]"
set ruler "# [string repeat - 78]"
set file [open $::env(OUT_SDC) w]
puts $file $rule
puts $file "# mse_$mode.sdc: $mode constraints, port budgets resolved at $::env(CORNER)"
puts $file $rule
puts $file ""
puts $file "# Written from [file tail $::env(MODE_SDC)] and the files it sources, read on the final"
puts $file "# netlist and SPEF of this layout:"
puts $file "#"
puts $file "#   layout  $::env(LAYOUT)"
puts $file "#   SPEF    sha256 $::env(SPEF_SHA256)"
puts $file "#"
puts $file "# The port budgets count from mean clock arrivals measured at $::env(CORNER). At"
puts $file "# another corner they keep these figures, so the port slacks read there are"
puts $file "# not sign-off's. Where the trees are faster, hold at the outputs reads worse"
puts $file "# and hold at the inputs better, and the other way round where they are slower."
foreach paragraph $kept {
  puts $file ""
  puts $file [join $paragraph \n]
}
puts $file ""
puts $file $ruler
puts $file "# Clock trees"
puts $file $ruler
puts $file ""
puts $file "# The trees are built, so every clock is propagated. The port delays above"
puts $file "# already hold each clock's arrival."
puts $file "set_propagated_clock \[all_clocks\]"
close $file
puts "handoff_sdc: wrote $::env(OUT_SDC)"
