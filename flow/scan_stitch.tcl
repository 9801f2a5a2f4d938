# ==============================================================================
# scan_stitch.tcl: eight scan chains stitched by placement
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 8

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 911 "scan_stitch: no master $name"
  }
  return $master
}

proc scan_place {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The tree of a clock pin, traced back through clock gates and buffers to
# the clock mux that drives it. Synthesis inserts no other cell there.
proc scan_clock_tree {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[info exists ::scan_tree_of([$net getName])]} {
      return $::scan_tree_of([$net getName])
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set name   [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    foreach {mux tree} {u_core_clk_mux core u_link_clk_mux link u_reg_clk_mux reg} {
      if {$name eq "$mux/u_out"} {
        set ::scan_tree_of([$net getName]) $tree
        return $tree
      }
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_pin_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Flip-flops of one tree in a U: up the west half of the group and down the
# east half, in bands that alternate direction, so a chain leaves and returns
# at the south edge where its ports are.
proc scan_u_order {flops band} {
  set by_x [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set keyed {}
    foreach flop $side {
      set row [expr {[lindex $flop 3] / $band}]
      set x [lindex $flop 2]
      if {$row % 2} {
        set x [expr {-$x}]
      }
      lappend keyed [list $row $x $flop]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 [expr {$direction eq "up" ? "-increasing" : "-decreasing"}] $keyed]
    foreach item $keyed {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# ------------------------------------------------------------------------------
# Scan flip-flops and their trees
# ------------------------------------------------------------------------------

set flops {}
set untraced {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set tree [scan_clock_tree [[$inst findITerm CLK] getNet]]
  if {$tree eq ""} {
    lappend untraced [$inst getName]
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst $tree [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $untraced] > 0} {
  utl::error FLW 912 "scan_stitch: [llength $untraced] scan flip-flops on no clock mux, first [lindex $untraced 0]"
}
set total [llength $flops]
foreach tree {core link reg} {
  set count($tree) [llength [lsearch -all -index 1 $flops $tree]]
}
puts "scan_stitch: $total scan flip-flops, core $count(core), link $count(link), reg $count(reg)"

# ------------------------------------------------------------------------------
# Chains: equal slices of the core from west to east
# ------------------------------------------------------------------------------

# Chains take the slices in the order of their ports along the south edge.
set port_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend port_order [list $chain [expr {([scan_pin_x "scan_in\[$chain\]"] + [scan_pin_x "scan_out\[$chain\]"]) / 2}]]
}
set port_order [lsort -integer -index 1 $port_order]

set by_x  [lsort -integer -index 2 $flops]
set start 0
set band  [ord::microns_to_dbu 2.16]
for {set slice 0} {$slice < $chain_count} {incr slice} {
  set chain [lindex $port_order $slice 0]
  set end [expr {($slice + 1) * $total / $chain_count}]
  set members [lrange $by_x $start [expr {$end - 1}]]
  set start $end
  set order($chain) {}
  foreach tree {reg core link} {
    set group {}
    foreach flop $members {
      if {[lindex $flop 1] eq $tree} {
        lappend group $flop
      }
    }
    if {[llength $group] > 0} {
      lappend order($chain) {*}[scan_u_order $group $band]
    }
  }
}

# ------------------------------------------------------------------------------
# Stitching, with a lockup latch between trees
# ------------------------------------------------------------------------------

# scan_en as the port's input buffer drives it
set enable_net [[$block findBTerm scan_en] getNet]
set loads [$enable_net getITerms]
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set enable_net [[$port_buffer findITerm Y] getNet]
  }
}

# The lockup latch is open while the clock of the tree that the chain leaves
# is low, so the next tree's first flip-flop takes the bit half a cycle late
# whatever the trees' insertion delays.
set lockup_master [scan_master DLLx1_ASAP7_75t_R]
set gate_master   [scan_master AND2x2_ASAP7_75t_R]
set buffer_master [scan_master BUFx2_ASAP7_75t_R]
set report_file   $::env(MSE_BUILD)/scan/chains.rpt
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "# chain length lockups inverting trees"
set lockups_total 0
set chain_lists {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous_net
  }
  set previous_tree ""
  set previous_inst ""
  set lockups 0
  set trees {}
  set elements {}
  foreach flop $order($chain) {
    lassign $flop inst tree x y
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      lassign [$previous_inst getLocation] latch_x latch_y
      scan_place $latch $latch_x $latch_y
      set previous_net [scan_output_net $latch Q]
      lappend elements "lockup [$latch getName] $previous_tree"
      incr lockups
    }
    if {$tree ne $previous_tree} {
      lappend trees $tree
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net  [scan_output_net $inst QN]
    set previous_tree $tree
    set previous_inst $inst
    lappend elements "flop [$inst getName] $tree"
  }

  # The tie that held scan_out low makes way for a gate with scan_en and a
  # buffer, so the port stays low outside shift as in the RTL, and no
  # functional register reaches a port that is timed on scan_clk.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![regexp {^(TIELO|BUF)} [[$driver getMaster] getName]]} {
        utl::error FLW 913 "scan_stitch: scan_out\[$chain\] driven by [$driver getName]"
      }
      odb::dbInst_destroy $driver
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $enable_net
  lassign [$previous_inst getLocation] gate_x gate_y
  scan_place $gate $gate_x $gate_y

  # port buffer beside the pin
  set gate_net [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  [$gate findITerm Y] connect $gate_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $port_net
  scan_place $buffer [scan_pin_x "scan_out\[$chain\]"] [[$block getCoreArea] yMin]

  set length [llength $order($chain)]
  set inverting [expr {$length % 2 ? "yes" : "no"}]
  puts $report "chain $chain $length $lockups $inverting [join $trees ,]"
  puts "scan_stitch: chain $chain, $length flip-flops, $lockups lockup latches, trees [join $trees ,]"
  set list_file [open $::env(MSE_BUILD)/scan/chain_$chain.txt w]
  puts $list_file [join $elements \n]
  close $list_file
  incr lockups_total $lockups
  set names {}
  foreach flop $order($chain) {
    lappend names "\"[string map {\\ {}} [[lindex $flop 0] getName]]\""
  }
  lappend chain_lists "\[[join $names ,]\]"
}
close $report
set json [open $::env(MSE_BUILD)/scan/chains.json w]
puts $json "\[[join $chain_lists ,\n]\]"
close $json

# ------------------------------------------------------------------------------
# scan_en buffer tree
# ------------------------------------------------------------------------------

# Leaves serve runs of flip-flops along each chain, trunks serve runs of
# leaves, and one root a chain hangs on the port's own input buffer, which
# also drives the clock gates' SE pins.

# A buffer placed among its sinks, its input left for the level above
proc scan_buffer {name master sinks} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [scan_master $master] $name]
  set net [odb::dbNet_create $block "${name}_y"]
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign $sink iterm x y
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  scan_place $buffer $x $y
  list [$buffer findITerm A] $x $y
}

set leaf_size  24
set trunk_size 12
set buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set leaves {}
  set sinks {}
  foreach flop $order($chain) {
    lassign $flop inst tree x y
    lappend sinks [list [$inst findITerm SE] $x $y]
    if {[llength $sinks] == $leaf_size} {
      lappend leaves [scan_buffer scan_enable_leaf_${chain}_[llength $leaves] BUFx2_ASAP7_75t_R $sinks]
      set sinks {}
    }
  }
  if {[llength $sinks] > 0} {
    lappend leaves [scan_buffer scan_enable_leaf_${chain}_[llength $leaves] BUFx2_ASAP7_75t_R $sinks]
  }
  set trunks {}
  for {set first 0} {$first < [llength $leaves]} {incr first $trunk_size} {
    set group [lrange $leaves $first [expr {$first + $trunk_size - 1}]]
    lappend trunks [scan_buffer scan_enable_trunk_${chain}_[llength $trunks] BUFx4_ASAP7_75t_R $group]
  }
  set root [scan_buffer scan_enable_root_$chain BUFx6f_ASAP7_75t_R $trunks]
  [lindex $root 0] connect $enable_net
  incr buffers [expr {[llength $leaves] + [llength $trunks] + 1}]
}
puts "scan_stitch: $lockups_total lockup latches, $buffers scan_en buffers"

# supply pins of the new cells
global_connect
