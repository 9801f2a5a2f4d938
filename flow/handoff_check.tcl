# ==============================================================================
# handoff_check.tcl: read the hand-off LEF and Liberty views back
# ==============================================================================

set failures 0
proc fail {message} {
  global failures
  puts "handoff_check: FAIL $message"
  incr failures
}

# Ports of the hand-off netlist
set ports [dict create]
set buses {}
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      lappend buses $name
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  if {[regexp {^\s*(wire|assign|endmodule)\y} $line]} break
}
close $netlist
puts "handoff_check: netlist mse has [dict size $ports] port bits"
if {[dict size $ports] == 0} {
  fail "no ports read from $::env(NETLIST)"
}

# LEF abstract
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)
set master [[ord::get_db] findMaster mse]
if {$master eq "NULL"} {
  fail "no macro mse in $::env(ABSTRACT_LEF)"
} else {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set lef_pins [dict create]
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  puts [format "handoff_check: LEF mse %.3f x %.3f um, %d signal pins, supplies %s" \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [dict size $lef_pins] [lsort $supplies]]
  dict for {name direction} $ports {
    if {![dict exists $lef_pins $name]} {
      fail "LEF has no pin $name"
    } elseif {[dict get $lef_pins $name] ne $direction} {
      fail "LEF pin $name is [dict get $lef_pins $name], netlist port is $direction"
    }
  }
  dict for {name direction} $lef_pins {
    if {![dict exists $ports $name]} {
      fail "LEF pin $name is no port of the netlist"
    }
  }
  if {[lsort $supplies] ne {VDD VSS}} {
    fail "LEF supply pins are {$supplies}, not VDD and VSS"
  }
}

# Liberty views
if {[llength $::env(MODEL_LIBS)] == 0} {
  fail "no Liberty views given"
}
foreach lib $::env(MODEL_LIBS) {
  set name [file rootname [file tail $lib]]
  read_liberty $lib
  set cell [get_lib_cells -quiet $name/mse]
  if {[llength $cell] != 1} {
    fail "$name: no cell mse in library $name"
    continue
  }
  set found [dict create]
  foreach pin [get_lib_pins -quiet $name/mse/*] {
    if {[get_name $pin] ni $buses} {
      dict set found [get_name $pin] [get_property $pin direction]
    }
  }
  set missing 0
  dict for {port direction} $ports {
    if {![dict exists $found $port]} {
      fail "$name: no pin $port"
      incr missing
    } elseif {[dict get $found $port] ne $direction} {
      fail "$name: pin $port is [dict get $found $port], netlist port is $direction"
    }
  }
  dict for {pin direction} $found {
    if {![dict exists $ports $pin]} {
      fail "$name: pin $pin is no port of the netlist"
    }
  }
  puts "handoff_check: $name read, [dict size $found] pins, [expr {[dict size $ports] - $missing}] of [dict size $ports] ports"
}

# Clock-to-output of req_ready at each corner of a mode. A fast view that
# kept the slow corner's delay is the fault that one corner a session avoids.
foreach lib $::env(MODEL_LIBS) {
  set text [read [set file [open $lib]]]
  close $file
  regexp {_(ss|tt|ff)$} [file rootname [file tail $lib]] -> corner
  set mode [regsub {^mse_(.*)_(ss|tt|ff)$} [file rootname [file tail $lib]] {\1}]
  set start [string first {pin("req_ready")} $text]
  if {$start < 0 || ![regexp -start $start {cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> delay]} {
    fail "[file tail $lib]: no clock-to-output table on req_ready"
    continue
  }
  dict set clock_to_output $mode $corner $delay
}
if {[info exists clock_to_output]} {
  dict for {mode corners} $clock_to_output {
    puts "handoff_check: $mode req_ready clock-to-output (ps) [dict get $corners]"
    set order [lmap corner {ss tt ff} { expr {[dict exists $corners $corner] ? [dict get $corners $corner] : {}} }]
    set order [lsearch -all -inline -not $order {}]
    if {[lsort -real -decreasing $order] ne $order || [llength [lsort -unique $order]] != [llength $order]} {
      fail "$mode: clock-to-output of req_ready does not fall from slow to fast corner ([dict get $corners])"
    }
  }
}

if {$failures} {
  puts "handoff_check: $failures failures"
  exit 1
}
puts "handoff_check: PASS"
