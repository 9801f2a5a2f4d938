# ==============================================================================
# scan_order.tcl: chains reordered by clock leaf after the tree
# ==============================================================================

# A shift link between two leaves of one tree sees their skew and most such
# links took a hold buffer, while links within one leaf took almost none. The
# chains keep their flip-flops, trees and lockup latches, and each run of one
# tree is reordered so that the flip-flops of a leaf follow one another.

set block [ord::get_db_block]
set chain_count 8
set scan_dir $::env(MSE_BUILD)/scan

proc order_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 921 "scan_order: no instance $name"
  }
  return $inst
}

proc order_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest neighbour from a start point, within one leaf
proc order_leaf {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      lassign [order_centre $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign [order_centre $flop] x y
  }
  return $order
}

proc order_is_first_stage {inst} {
  string match {*_sync/stage_q?0?*} [string map {\\ {}} [$inst getName]]
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

set moved_links 0
set leaf_links_before 0
set leaf_links_after 0
set chain_lists {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set list_file $scan_dir/chain_$chain.txt
  set handle [open $list_file]
  set elements [split [string trim [read $handle]] \n]
  close $handle

  # runs of one tree between lockup latches, with what follows each run
  set runs {}
  set run {}
  # Names keep their escapes, so the lines are split rather than read as lists.
  foreach element $elements {
    lassign [split $element " "] kind name tree
    if {$kind eq "flop"} {
      lappend run [order_inst $name]
      set run_tree $tree
    } else {
      lappend runs [list $run [order_inst $name] D $run_tree]
      set run {}
    }
  }
  lappend runs [list $run [order_inst "scan_out_gate_$chain"] A $run_tree]

  # --------------------------------------------------------------------------
  # Reorder each run by leaf
  # --------------------------------------------------------------------------

  set new_elements {}
  set names {}
  foreach item $runs {
    lassign $item flops next next_pin tree
    set input_net [[[lindex $flops 0] findITerm SI] getNet]

    for {set i 1} {$i < [llength $flops]} {incr i} {
      if {[[[lindex $flops $i] findITerm CLK] getNet] eq [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]} {
        incr leaf_links_before
      }
    }

    # leaves in the order of their mean position in the stitched chain
    set leaves [dict create]
    set index 0
    foreach flop $flops {
      set leaf [[$flop findITerm CLK] getNet]
      dict lappend leaves $leaf [list $index $flop]
      incr index
    }
    set keyed {}
    dict for {leaf members} $leaves {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      lappend keyed [list [expr {double($sum) / [llength $members]}] [lmap member $members {lindex $member 1}]]
    }
    set keyed [lsort -real -index 0 $keyed]

    lassign [order_centre [lindex $flops 0]] x y
    set order {}
    foreach group $keyed {
      set leaf_order [order_leaf [lindex $group 1] $x $y]
      lappend order {*}$leaf_order
      lassign [order_centre [lindex $leaf_order end]] x y
    }

    # A chain must not end on a synchronizer's first stage.
    if {$next_pin eq "A" && [order_is_first_stage [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    # ------------------------------------------------------------------------
    # Stitch the run again
    # ------------------------------------------------------------------------

    set previous_net $input_net
    foreach flop $order {
      set pin [$flop findITerm SI]
      if {[$pin getNet] ne $previous_net} {
        $pin disconnect
        $pin connect $previous_net
        incr moved_links
      }
      set previous_net [[$flop findITerm QN] getNet]
      lappend new_elements "flop [$flop getName] $tree"
      lappend names "\"[string map {\\ {}} [$flop getName]]\""
    }
    set last [lindex $order end]
    set pin [$next findITerm $next_pin]
    if {[$pin getNet] ne $previous_net} {
      $pin disconnect
      $pin connect $previous_net
    }

    # The latch or the port gate follows the run's new last flip-flop, and a
    # latch takes that flip-flop's leaf.
    lassign [$last getLocation] last_x last_y
    $next setLocation $last_x $last_y
    $next setPlacementStatus PLACED
    if {$next_pin eq "D"} {
      set clock_pin [$next findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [[$last findITerm CLK] getNet]
      lappend new_elements "lockup [$next getName] $tree"
    }

    for {set i 1} {$i < [llength $order]} {incr i} {
      if {[[[lindex $order $i] findITerm CLK] getNet] eq [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]} {
        incr leaf_links_after
      }
    }
  }
  lappend chain_lists "\[[join $names ,]\]"

  set handle [open $list_file w]
  puts $handle [join $new_elements \n]
  close $handle
}

set handle [open $scan_dir/chains.json w]
puts $handle "\[[join $chain_lists ,\n]\]"
close $handle

# ------------------------------------------------------------------------------
# Buffers left without a load
# ------------------------------------------------------------------------------

# Placement repair may have buffered a link, and such a buffer can be left
# driving nothing once its flip-flop takes another source.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}

puts "scan_order: $moved_links scan inputs moved, links within one leaf $leaf_links_before before and $leaf_links_after after, $removed unloaded buffers removed"
