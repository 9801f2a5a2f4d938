# ==============================================================================
# spare_cells.tcl: spare cell clusters placed on the tree database
# ==============================================================================

read_db $::env(START_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

set clusters {}
set handle [open $::env(SPARE_PLAN)]
foreach line [split [read $handle] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set words [split $line " "]
  switch [lindex $words 0] {
    cluster {
      lassign $words - name kind x y domain region
      lappend clusters $name
      set cluster_kind($name)   $kind
      set cluster_target($name) [list [expr {round($x * $unit)}] [expr {round($y * $unit)}]]
      set cluster_region($name) $region
      set cluster_cells($name)  {}
    }
    cell {
      lassign $words - name type master cluster
      lappend cluster_cells($cluster) $name
      set cell_master($name) $master
      set cell_type($name)   $type
      set cell_ties($name)   [lrange $words 5 end]
    }
    default {
      utl::error FLW 931 "spare_cells: plan line not understood: $line"
    }
  }
}
close $handle
if {[llength $clusters] == 0} {
  utl::error FLW 932 "spare_cells: no cluster in $::env(SPARE_PLAN)"
}

# ------------------------------------------------------------------------------
# Cells and tie nets
# ------------------------------------------------------------------------------

# A tie net is named for its level, since a net and a cell of one name
# stop the netlist readers of sign-off (spare_c07_tielo_0 drives spare_c07_low_0).
proc tie_net_name {tie_cell} {
  string map {_tiehi_ _high_ _tielo_ _low_} $tie_cell
}

# tie cells first, so that each spare input finds its net
set new_insts {}
foreach cluster $clusters {
  foreach name [lsort -command {apply {{a b} {
      expr {[string match *_tie* $b] - [string match *_tie* $a]}}}} $cluster_cells($cluster)] {
    set master [$db findMaster $cell_master($name)]
    if {$master eq "NULL"} {
      utl::error FLW 933 "spare_cells: no master $cell_master($name)"
    }
    if {[$block findInst $name] ne "NULL"} {
      utl::error FLW 934 "spare_cells: $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
    if {[string match tie* $cell_type($name)]} {
      set net [odb::dbNet_create $block [tie_net_name $name]]
      $net setSigType SIGNAL
      [$inst findITerm [expr {$cell_type($name) eq "tiehi" ? "H" : "L"}]] connect $net
    }
    foreach tie $cell_ties($name) {
      lassign [split $tie =] pin tie_cell
      set net [$block findNet [tie_net_name $tie_cell]]
      if {$net eq "NULL"} {
        utl::error FLW 935 "spare_cells: no tie net $tie_cell for $name/$pin"
      }
      [$inst findITerm $pin] connect $net
    }
  }
}

global_connect
foreach inst $new_insts {
  foreach supply {VDD VSS} {
    if {[[$inst findITerm $supply] getNet] eq "NULL"} {
      utl::error FLW 936 "spare_cells: [$inst getName]/$supply is unconnected"
    }
  }
}

# The spares and their tie nets are dont_touch, so that no repair sizes or
# removes them.
foreach inst $new_insts {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

set rows       [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set first_row_y [lindex [[lindex $rows 0] getOrigin] 1]
foreach row $rows {
  set first_row_y [expr {min($first_row_y, [lindex [$row getOrigin] 1])}]
}

# occupied spans of each row, by the row's y
proc occupy {box owner} {
  set low_row  [expr {int(floor(double([lindex $box 1] - $::first_row_y) / $::row_height))}]
  set high_row [expr {int(ceil(double([lindex $box 3] - $::first_row_y) / $::row_height))}]
  for {set index $low_row} {$index < $high_row} {incr index} {
    lappend ::spans([expr {$::first_row_y + $index * $::row_height}]) [list [lindex $box 0] [lindex $box 2] $owner]
  }
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    occupy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$inst getName]
  }
}

# Placement blockages hold the macros' hold buffers and stay clear.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] blockage
}

# A region takes only the spares of a cluster whose point lies in it.
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc region_at {target} {
  lassign $target x y
  foreach item $::region_boxes {
    lassign $item region x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $item
    }
  }
  return {}
}

# One free site is left on each side of a spare, so that its pins keep the
# access of the cells beside it.
set pad [expr {1 * $site_width}]

proc place_near {inst target region_item} {
  lassign $target target_x target_y
  set width [expr {[[$inst getMaster] getWidth] + 2 * $::pad}]
  set best {}
  foreach row $::rows {
    set origin_y [lindex [$row getOrigin] 1]
    if {abs($origin_y - $target_y) > 40 * $::row_height} {
      continue
    }
    set row_box [$row getBBox]
    set start [$row_box xMin]
    set end   [$row_box xMax]
    set spans [expr {[info exists ::spans($origin_y)] ? $::spans($origin_y) : {}}]
    set centre_y [expr {$origin_y + $::row_height / 2}]

    # inside the cluster's region only, or outside every region
    foreach item $::region_boxes {
      lassign $item region x0 y0 x1 y1
      if {$centre_y < $y0 || $centre_y > $y1} {
        continue
      }
      if {$region_item ne {} && $item eq $region_item} {
        set start [expr {max($start, $x0)}]
        set end   [expr {min($end, $x1)}]
      } else {
        lappend spans [list $x0 $x1 region]
      }
    }
    if {$region_item ne {}} {
      lassign $region_item region x0 y0 x1 y1
      if {$centre_y < $y0 || $centre_y > $y1} {
        continue
      }
    }

    set spans [lsort -integer -index 0 $spans]
    lappend spans [list $end $end {}]
    set free_from $start
    foreach span $spans {
      lassign $span low high owner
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
          set cost [expr {abs($x + $width / 2 - $target_x) + abs($centre_y - $target_y)}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $x $origin_y [$row getOrient]]
          }
        }
      }
      set free_from [expr {max($free_from, $high)}]
    }
  }
  if {$best eq {}} {
    utl::error FLW 937 "spare_cells: no free sites for [$inst getName]"
  }
  lassign $best cost x y orient
  lappend ::spans($y) [list $x [expr {$x + $width}] [$inst getName]]
  $inst setOrient $orient
  $inst setLocation [expr {$x + $::pad}] $y
  $inst setPlacementStatus PLACED
  if {$region_item ne {}} {
    [[lindex $region_item 0] getGroups] addInst $inst
  }
  return $cost
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# Wide cells first, each at the free run nearest the cluster's point.
set report [open $::env(SPARE_REPORT) w]
puts $report "# spare cells as placed, written by flow/spare_cells.tcl"
puts $report "# cell\ttype\tmaster\tcluster\tx_um\ty_um\tfrom_point_um"
foreach cluster $clusters {
  set region_item [region_at $cluster_target($cluster)]
  set cells [lsort -command {apply {{a b} {
      expr {[[[$::block findInst $b] getMaster] getWidth] - [[[$::block findInst $a] getMaster] getWidth]}}}} \
      $cluster_cells($cluster)]
  set farthest 0
  foreach name $cells {
    set inst [$block findInst $name]
    set cost [place_near $inst $cluster_target($cluster) $region_item]
    set farthest [expr {max($farthest, $cost)}]
    set box [$inst getBBox]
    puts $report [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $name $cell_type($name) $cell_master($name) $cluster \
      [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2 / $unit}] [expr {$cost / $unit}]]
  }
  puts [format "spare_cells: %s %-4s %2d cells, farthest %.2f um from its point%s" $cluster $cluster_kind($cluster) \
    [llength $cells] [expr {$farthest / $unit}] [expr {$region_item ne {} ? " in region [[lindex $region_item 0] getName]" : ""}]]
}
close $report

puts "spare_cells: [llength $new_insts] cells in [llength $clusters] clusters"
check_placement -verbose
write_db $::env(SPARE_ODB)
