# ==============================================================================
# route_usage.tcl: global-route capacity and usage of every gcell
# ==============================================================================

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 941 "route_usage: $::env(STAGE_ODB) holds no gcell grid"
}
set unit [expr {double([$block getDbUnitsPerMicron])}]
set xs [$grid getGridX]
set ys [$grid getGridY]

# signal layers M2 to M7, summed for each gcell
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend layers [$tech findLayer $name]
}
set out [open $::env(USAGE_TABLE) w]
puts $out "x_um\ty_um\tcapacity\tusage"
for {set i 0} {$i < [llength $xs]} {incr i} {
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set capacity 0.0
    set usage 0.0
    foreach layer $layers {
      set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
      set usage    [expr {$usage + [$grid getUsage $layer $i $j]}]
    }
    puts $out [format "%.3f\t%.3f\t%.1f\t%.1f" [expr {[lindex $xs $i] / $unit}] [expr {[lindex $ys $j] / $unit}] $capacity $usage]
  }
}
close $out
puts "route_usage: [llength $xs] x [llength $ys] gcells written"
