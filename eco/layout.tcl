# ==============================================================================
# layout.tcl: release 1.1 ECO on the routed 1.0 database
# ==============================================================================

read_db $::env(START_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net == "NULL"} {
    error "eco: $inst_name/$pin is unconnected"
  }
  return $net
}

# output of a register: every flip-flop of the block has QN only
proc register_qn {name} {
  return [pin_net $name QN]
}

set touched_nets {}
set new_insts    {}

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

# new_cell NAME MASTER {PIN NET ...}
proc new_cell {name master_name connections} {
  set master [$::db findMaster $master_name]
  if {$master == "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::new_insts $inst
  return $inst
}

# a register input moved to a new net; the old net keeps its driver
proc reconnect {inst_name pin net} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# ------------------------------------------------------------------------------
# Start objects
# ------------------------------------------------------------------------------

set retrain_sync  {u_rate/u_retrain_sync/stage_q[1]$_DFF_P_}
set rate_sync     {u_rate/u_rate_sync/stage_q[1]$_DFF_P_}
set rate_select   {u_rate/rate_half_sel$_DFFE_PP_}
set rate_applied  {u_rate/rate_applied$_DFFE_PP_}
set link_reset    {u_core_link_rst_sync/stage_q[1]$_DFF_P_}
set core_reset    {u_core_rst_sync/stage_q[1]$_DFF_P_}
set request_sync  {u_csr/u_req_sync/stage_q[1]$_DFF_P_}
set acknowledge   {u_csr/csr_ack$_DFFE_PP_}
set write_command {u_regport/csr_write$_DFFE_PP_}
set read_data_0   {u_csr/csr_rdata[0]$_DFFE_PP_}
set read_data_1   {u_csr/csr_rdata[1]$_DFFE_PP_}

set retrain_seen_n [register_qn $retrain_sync]
set rate_seen_n    [register_qn $rate_sync]
set select_n       [register_qn $rate_select]
set applied_n      [register_qn $rate_applied]
set link_reset_n   [register_qn $link_reset]
set core_reset_n   [register_qn $core_reset]
set request_n      [register_qn $request_sync]
set ack_n          [register_qn $acknowledge]
set write_n        [register_qn $write_command]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set address_n($bit) [register_qn "u_regport/csr_addr\[$bit\]\$_DFFE_PP_"]
}

# the new flip-flops hang on the leaf nets of their neighbours
set rate_clock [pin_net $retrain_sync CLK]
set csr_clock  [pin_net $read_data_1 CLK]

set read_0_old [pin_net $read_data_0 D]
set read_1_old [pin_net $read_data_1 D]

# The global router follows every edit from here, as the flow set it up.
source $::env(PLATFORM_DIR)/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

# ------------------------------------------------------------------------------
# Rate rule breaches
# ------------------------------------------------------------------------------

set retrain_seen   [new_net eco_retrain_seen]
set retrain_last_n [new_net eco_retrain_seen_q_n]
set select_moved   [new_net eco_select_ne_applied]
set seen_moved     [new_net eco_seen_ne_select]
set seen_other     [new_net eco_applied_ne_seen]
set retrain_fell   [new_net eco_retrain_fell]
set early_end      [new_net eco_early_end]
set breach         [new_net eco_breach]
set rate_broken    [new_net eco_rate_rule_broken]

new_cell eco_rate_seen_inv INVx1_ASAP7_75t_R [list A $retrain_seen_n Y $retrain_seen]
new_cell {u_rate/retrain_seen_q$_DFF_P_} DFFHQNx1_ASAP7_75t_R \
  [list CLK $rate_clock D $retrain_seen QN $retrain_last_n]
new_cell eco_rate_select_xor XOR2x1_ASAP7_75t_R [list A $select_n B $applied_n Y $select_moved]
new_cell eco_rate_seen_xor XOR2x1_ASAP7_75t_R [list A $rate_seen_n B $select_n Y $seen_moved]
new_cell eco_rate_other_xor XOR2x1_ASAP7_75t_R [list A $applied_n B $rate_seen_n Y $seen_other]
new_cell eco_rate_fell NOR2x1_ASAP7_75t_R [list A $retrain_last_n B $retrain_seen Y $retrain_fell]
new_cell eco_rate_early AND2x2_ASAP7_75t_R [list A $retrain_fell B $seen_other Y $early_end]
new_cell eco_rate_breach AO21x1_ASAP7_75t_R [list A1 $select_moved A2 $seen_moved B $early_end Y $breach]
new_cell eco_rate_broken AND2x2_ASAP7_75t_R [list A $breach B $link_reset_n Y $rate_broken]

# ------------------------------------------------------------------------------
# Register access and word decode
# ------------------------------------------------------------------------------

set request_seen [new_net eco_request_seen]
set access       [new_net eco_access]
set read_load    [new_net eco_read_load]
set write        [new_net eco_write]
set word_low     [new_net eco_word_low]
set word_high    [new_net eco_word_high]
set word_id      [new_net eco_word_id]
set address_4    [new_net eco_address_4]
set word_status  [new_net eco_word_status]
set write_status [new_net eco_write_status]

new_cell eco_csr_request_inv INVx1_ASAP7_75t_R [list A $request_n Y $request_seen]
new_cell eco_csr_access AND3x1_ASAP7_75t_R [list A $request_seen B $ack_n C $core_reset_n Y $access]
new_cell eco_csr_read_load AND2x2_ASAP7_75t_R [list A $access B $write_n Y $read_load]
new_cell eco_csr_write_inv INVx1_ASAP7_75t_R [list A $write_n Y $write]
new_cell eco_csr_word_low AND5x1_ASAP7_75t_R \
  [list A $address_n(2) B $address_n(3) C $address_n(5) D $address_n(6) E $address_n(7) Y $word_low]
new_cell eco_csr_word_high AND4x1_ASAP7_75t_R \
  [list A $address_n(8) B $address_n(9) C $address_n(10) D $address_n(11) Y $word_high]
new_cell eco_csr_word_id AND3x1_ASAP7_75t_R [list A $word_low B $word_high C $address_n(4) Y $word_id]
new_cell eco_csr_address_inv INVx1_ASAP7_75t_R [list A $address_n(4) Y $address_4]
new_cell eco_csr_word_status AND3x1_ASAP7_75t_R [list A $word_low B $word_high C $address_4 Y $word_status]
new_cell eco_csr_write_status AND3x1_ASAP7_75t_R [list A $access B $write C $word_status Y $write_status]

# ------------------------------------------------------------------------------
# STATUS[1] flag and read data bits 0 and 1
# ------------------------------------------------------------------------------

set flag_n      [new_net eco_rate_broken_q_n]
set flag_kept   [new_net eco_flag_kept]
set flag_next   [new_net eco_flag_next]
set flag        [new_net eco_flag]
set read_1_set  [new_net eco_read_1_set]
set read_1_load [new_net eco_read_1_load]
set read_1_next [new_net eco_read_1_next]
set read_0_keep [new_net eco_read_0_keep]
set read_0_next [new_net eco_read_0_next]

new_cell {u_csr/rate_broken_q$_DFFE_PP_} DFFHQNx1_ASAP7_75t_R [list CLK $csr_clock D $flag_next QN $flag_n]
new_cell eco_csr_flag_kept NOR2x1_ASAP7_75t_R [list A $flag_n B $write_status Y $flag_kept]
new_cell eco_csr_flag_next OA21x2_ASAP7_75t_R [list A1 $rate_broken A2 $flag_kept B $core_reset_n Y $flag_next]
new_cell eco_csr_flag_inv INVx1_ASAP7_75t_R [list A $flag_n Y $flag]

# ID reads revision 0x02: bit 1 set and bit 0 cleared on a read of word 0
new_cell eco_csr_read_1_set AO21x1_ASAP7_75t_R [list A1 $word_status A2 $flag B $word_id Y $read_1_set]
new_cell eco_csr_read_1_load AND2x2_ASAP7_75t_R [list A $read_load B $read_1_set Y $read_1_load]
new_cell eco_csr_read_1 OR2x2_ASAP7_75t_R [list A $read_1_old B $read_1_load Y $read_1_next]
new_cell eco_csr_read_0_keep NAND2x1_ASAP7_75t_R [list A $read_load B $word_id Y $read_0_keep]
new_cell eco_csr_read_0 AND2x2_ASAP7_75t_R [list A $read_0_old B $read_0_keep Y $read_0_next]

reconnect $read_data_1 D $read_1_next
reconnect $read_data_0 D $read_0_next

global_connect
foreach inst $new_insts {
  foreach supply {VDD VSS} {
    if {[[$inst findITerm $supply] getNet] == "NULL"} {
      error "eco: [$inst getName]/$supply is unconnected"
    }
  }
}
puts "eco: [llength $new_insts] cells added, [llength $touched_nets] nets touched"

# ------------------------------------------------------------------------------
# Placement into the fill, nearest to each cell's pins
# ------------------------------------------------------------------------------

# Fill is the only thing that gives way. A new cell takes the nearest run of
# fill and empty sites that holds it, and the rest of the run is filled again.
proc is_fill {inst} {
  return [string match FILLER_* [$inst getName]]
}

set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]

set first_row_y [lindex [[lindex $rows 0] getOrigin] 1]
foreach row $rows {
  set first_row_y [expr {min($first_row_y, [lindex [$row getOrigin] 1])}]
}

# occupied spans of each row, by the row's y; macros cover every row they touch
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  set low_row  [expr {int(floor(double([$box yMin] - $first_row_y) / $row_height))}]
  set high_row [expr {int(ceil(double([$box yMax] - $first_row_y) / $row_height))}]
  for {set index $low_row} {$index < $high_row} {incr index} {
    lappend spans([expr {$first_row_y + $index * $row_height}]) [list [$box xMin] [$box xMax] $inst]
  }
}

proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner == $inst || ![$owner isPlaced]} {
        continue
      }
      set box [$owner getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Every new cell keeps PAD_SITES of fill on each side, because abutting new
# cells in the dense register logic left the router more pins than tracks.
proc place_in_fill {inst target} {
  lassign $target target_x target_y
  set pad   [expr {$::env(PAD_SITES) * $::site_width}]
  set width [expr {[[$inst getMaster] getWidth] + 2 * $pad}]
  set best {}
  foreach row $::rows {
    set origin_y [lindex [$row getOrigin] 1]
    if {abs($origin_y - $target_y) > 40 * $::row_height} {
      continue
    }
    set row_box [$row getBBox]
    set start [$row_box xMin]
    set end   [$row_box xMax]
    set spans [lsort -integer -index 0 [expr {[info exists ::spans($origin_y)] ? $::spans($origin_y) : {}}]]
    lappend spans [list $end $end {}]
    set free_from $start
    foreach span $spans {
      lassign $span low high owner
      if {$owner != {} && [is_fill $owner]} {
        continue
      }
      if {$high <= $start || $low > $end} {
        continue
      }
      set run_low  [expr {max($free_from, $start)}]
      set run_high [expr {min($low, $end)}]
      if {$run_high - $run_low >= $width} {
        set x [expr {min(max($target_x - $width / 2, $run_low), $run_high - $width)}]
        set x [expr {$start + (($x - $start) / $::site_width) * $::site_width}]
        if {$x < $run_low} {
          set x [expr {$x + $::site_width}]
        }
        if {$x + $width <= $run_high} {
          set cost [expr {abs($x + $width / 2 - $target_x) + abs($origin_y + $::row_height / 2 - $target_y)}]
          if {$best == {} || $cost < [lindex $best 0]} {
            set best [list $cost $x $origin_y [$row getOrient]]
          }
        }
      }
      set free_from [expr {max($free_from, $high)}]
    }
  }
  if {$best == {}} {
    error "eco: no room for [$inst getName]"
  }
  lassign $best cost x y orient

  # clear the fill under the new cell
  set kept {}
  foreach span $::spans($y) {
    lassign $span low high owner
    if {$owner != {} && [is_fill $owner] && $low < $x + $width && $high > $x} {
      odb::dbInst_destroy $owner
      incr ::fill_removed
      continue
    }
    lappend kept $span
  }
  lappend kept [list $x [expr {$x + $width}] $inst]
  set ::spans($y) $kept

  $inst setOrient $orient
  $inst setLocation [expr {$x + $pad}] $y
  $inst setPlacementStatus PLACED
  set unit [expr {double([$::block getDbUnitsPerMicron])}]
  puts [format "eco: placed %-36s at (%8.3f, %8.3f) %-3s %6.2f um from its pins" [$inst getName] \
    [expr {$x / $unit}] [expr {$y / $unit}] $orient [expr {$cost / $unit}]]
}

# A cell is placed once a neighbour on a signal net has its place, so the
# new flip-flops follow their gates.
set fill_removed 0
set unplaced $new_insts
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set target [pin_centre $inst]
    if {$target == {}} {
      lappend waiting $inst
    } else {
      place_in_fill $inst $target
    }
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco: [llength $waiting] cells have no placed neighbour"
  }
  set unplaced $waiting
}
puts "eco: $fill_removed fill cells removed under the new cells"
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched_nets] nets to route"
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion.rpt

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_antennas -report_file $::env(ECO_DIR)/antenna.rpt

# The router and the antenna check leave their reports empty when clean.
foreach report {route_drc.rpt antenna.rpt} {
  if {![file exists $::env(ECO_DIR)/$report] || [file size $::env(ECO_DIR)/$report] > 0} {
    error "eco: violations in $::env(ECO_DIR)/$report"
  }
}
set rerouted 0
foreach net $touched_nets {
  if {[$net getWire] == "NULL"} {
    error "eco: net [$net getName] is not routed"
  }
  incr rerouted
}
puts "eco: $rerouted nets routed, no route or antenna violation"

write_db $::env(ECO_ODB)
