# ==============================================================================
# layout.tcl: release 1.4 change in metal on the 1.3 layout
# ==============================================================================

read_db $::env(START_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    error "metal_eco: no instance $name in the 1.3 database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    error "metal_eco: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "metal_eco: net [$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "metal_eco: [$inst getName] is $master, expected $pattern"
  }
}

# QN net of a register, NULL for any other cell
proc register_output {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm == "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Register behind a net through buffers and inverters: its name and the
# number of inversions after its QN.
proc register_behind {net} {
  set inversions 0
  while 1 {
    set inst [driver $net]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      break
    }
    set net [pin_net $inst A]
  }
  if {[register_output $inst] != $net} {
    error "metal_eco: [$net getName] is driven by [$inst getName], not by a register"
  }
  return [list [$inst getName] $inversions]
}

proc expect_register {net name inversions} {
  lassign [register_behind $net] found count
  if {$found ne [[find_inst $name] getName] || $count % 2 != $inversions % 2} {
    error "metal_eco: [$net getName] carries $found after $count inversions, expected $name"
  }
}

# Registers whose QN nets an AND tree combines, or an error for any other
# cell in the tree. Only the address decode is looked for this way.
proc and_inputs {net} {
  set inst [driver $net]
  set master [[$inst getMaster] getName]
  if {[register_output $inst] == $net} {
    return [list [$inst getName]]
  }
  if {![string match AND* $master]} {
    error "metal_eco: [$inst getName] ($master) in an address decode"
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend registers {*}[and_inputs [$iterm getNet]]
    }
  }
  return [lsort -unique $registers]
}

# ------------------------------------------------------------------------------
# Start objects
# ------------------------------------------------------------------------------

proc address_register {bit} {
  return "u_regport/csr_addr\[$bit\]\$_DFFE_PP_"
}

set control     [find_inst {u_csr/cfg_spec_enable$_DFFE_PP_}]
set read_data_0 [find_inst {u_csr/csr_rdata[0]$_DFFE_PP_}]
set read_data_1 [find_inst {u_csr/csr_rdata[1]$_DFFE_PP_}]
set read_data_2 [find_inst {u_csr/csr_rdata[2]$_DFFE_PP_}]
set core_reset  {u_core_rst_sync/stage_q[1]$_DFF_P_}

# CONTROL[0] loads (select ? data : kept), where select is a write of
# CONTROL or the core reset and data is (csr_wdata[0] | reset).
set control_gate [driver [pin_net $control D]]
expect_master $control_gate AO32x1_*
set control_data [pin_net $control_gate A2]
if {[pin_net $control_gate A3] != $control_data} {
  error "metal_eco: [$control_gate getName] A2 and A3 differ"
}
set data_gate [driver $control_data]
expect_master $data_gate NAND2x1_*
set write_data_n [pin_net $data_gate A]
expect_register $write_data_n {u_regport/csr_wdata[0]$_DFFE_PP_} 0

# the reset input of the select gate, a leaf of the core reset
set select_gate [driver [pin_net $control_gate A1]]
expect_master $select_gate AO21x1_*
set reset_leaf [pin_net $select_gate B]
expect_register $reset_leaf $core_reset 1

# Read data bits 0 and 1 load (value & load) | (kept & hold); load is an
# inverter pair after the read access gate.
set read_gate_0 [driver [pin_net $read_data_0 D]]
set read_gate_1 [driver [pin_net $read_data_1 D]]
expect_master $read_gate_0 AO32x1_*
expect_master $read_gate_1 AO32x1_*
set read_load [pin_net $read_gate_0 A3]
if {[pin_net $read_gate_1 A3] != $read_load} {
  error "metal_eco: the read data gates of bits 0 and 1 take different loads"
}
set load_inverter [driver $read_load]
expect_master $load_inverter INVx*
set read_load_n [pin_net $load_inverter A]
expect_master [driver $read_load_n] INVx*

# word address bits 4 to 11 all zero, an AND tree on the address registers
set upper_registers {}
foreach bit {4 5 6 7 8 9 10 11} {
  lappend upper_registers [[find_inst [address_register $bit]] getName]
}
set upper_registers [lsort $upper_registers]
set address_4_n [pin_net [find_inst [address_register 4]] QN]
set upper_zero {}
foreach iterm [$address_4_n getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match AND* [[$inst getMaster] getName]]} {
    set output [pin_net $inst Y]
    if {![catch {and_inputs $output} registers] && $registers eq $upper_registers} {
      set upper_zero $output
    }
  }
}
if {$upper_zero eq ""} {
  error "metal_eco: no gate decodes address bits 4 to 11 as zero"
}
set address_2_n [pin_net [find_inst [address_register 2]] QN]
set address_3_n [pin_net [find_inst [address_register 3]] QN]

set read_data_2_old [pin_net $read_data_2 D]

puts "metal_eco: CONTROL data [$control_data getName], write data [$write_data_n getName], reset leaf [$reset_leaf getName]"
puts "metal_eco: read load [$read_load getName], its complement [$read_load_n getName], upper word bits zero [$upper_zero getName]"

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

set touched_nets {}
set used_spares  {}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# A spare leaves its tie net on each pin that the change uses; its other
# inputs stay tied. The spare and the tie net stay dont_touch.
proc use_spare {name term connections} {
  set inst [find_inst $name]
  set tie_nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tie_nets [$iterm getNet]
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      error "metal_eco: spare $name already drives [[$iterm getNet] getName]"
    }
  }
  foreach net [lsort -unique $tie_nets] {
    if {![string match spare_*_low_* [$net getName]] && ![string match spare_*_high_* [$net getName]]} {
      error "metal_eco: spare $name is not tied ([$net getName])"
    }
  }
  $inst setDoNotTouch 0
  set pins {}
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old != "NULL"} {
      $old setDoNotTouch 0
      touch $old
      $iterm disconnect
      $old setDoNotTouch 1
    }
    $iterm connect $net
    touch $net
    lappend pins "$pin=[$net getName]"
  }
  $inst setDoNotTouch 1
  set box [$inst getBBox]
  lappend ::used_spares [list $name [[$inst getMaster] getName] [lindex [split $name _] 1] $term [join $pins " "] \
    [format %.3f [expr {[$box xMin] / $::unit}]] [format %.3f [expr {[$box yMin] / $::unit}]]]
}

# a base cell's input moved to a new net; the old net keeps its driver
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# The global router follows every edit from here, as the flow set it up.
source $::env(PLATFORM_DIR)/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

# ------------------------------------------------------------------------------
# CONTROL[0] resets to 0: data is csr_wdata[0] & ~reset
# ------------------------------------------------------------------------------

set control_next [new_net metal_eco_control_data]
use_spare spare_c21_nor2_0 "CONTROL[0] data: ~(~csr_wdata[0] | reset)" \
  [list A $write_data_n B $reset_leaf Y $control_next]
reconnect $control_gate A2 $control_next
reconnect $control_gate A3 $control_next

# ------------------------------------------------------------------------------
# ID revision 0x04: bits 0 and 1 cleared and bit 2 set on a read of word 0
# ------------------------------------------------------------------------------

set lower_zero   [new_net metal_eco_address_3_2_zero]
set load_not_id  [new_net metal_eco_read_load_not_id]
set load_id      [new_net metal_eco_read_load_id]
set read_2_next  [new_net metal_eco_read_data_2]

use_spare spare_c21_and2_0 "address bits 3 and 2 zero" \
  [list A $address_2_n B $address_3_n Y $lower_zero]
use_spare spare_c21_aoi21_0 "read load of a word other than ID: ~((upper zero & lower zero) | ~load)" \
  [list A1 $upper_zero A2 $lower_zero B $read_load_n Y $load_not_id]
use_spare spare_c21_nor2_1 "read load of ID: ~(~load | load not ID)" \
  [list A $read_load_n B $load_not_id Y $load_id]
use_spare spare_c21_or2_0 "read data bit 2: old next value | read load of ID" \
  [list A $read_data_2_old B $load_id Y $read_2_next]

reconnect $read_gate_0 A3 $load_not_id
reconnect $read_gate_1 A3 $load_not_id
reconnect $read_data_2 D $read_2_next

puts "metal_eco: [llength $used_spares] spares used, [llength $touched_nets] nets touched"

# ------------------------------------------------------------------------------
# Used spares
# ------------------------------------------------------------------------------

set handle [open $::env(USED_SPARES) w]
puts $handle "# spare cells used by the release 1.4 change, written by eco/metal/layout.tcl"
puts $handle "# cell\tmaster\tcluster\tterm\tpins\tx_um\ty_um"
foreach spare $used_spares {
  puts $handle [join $spare \t]
  puts "metal_eco: [lindex $spare 0] [lindex $spare 4]  ([lindex $spare 3])"
}
close $handle

# ------------------------------------------------------------------------------
# Routing of the touched nets, every other net held
# ------------------------------------------------------------------------------

foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion.rpt

# The router reads a special net's wires as fixed shapes, so every other
# signal net is made special for the route and regular again after it. Its
# repair passes would otherwise rip up neighbours, as in the 1.1 ECO.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $touched_nets $net] >= 0} {
    continue
  }
  $net setSpecial
  lappend held_nets $net
}
puts "metal_eco: [llength $touched_nets] nets to route, [llength $held_nets] held"

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1

foreach net $held_nets {
  $net clearSpecial
}

check_antennas -report_file $::env(ECO_DIR)/antenna.rpt

# The router and the antenna check leave their reports empty when clean.
foreach report {route_drc.rpt antenna.rpt} {
  if {![file exists $::env(ECO_DIR)/$report] || [file size $::env(ECO_DIR)/$report] > 0} {
    error "metal_eco: violations in $::env(ECO_DIR)/$report"
  }
}
foreach net $touched_nets {
  if {[$net getWire] == "NULL" && [llength [$net getITerms]] > 1} {
    error "metal_eco: net [$net getName] is not routed"
  }
}
puts "metal_eco: [llength $touched_nets] nets routed, no route or antenna violation"

write_db $::env(ECO_ODB)
