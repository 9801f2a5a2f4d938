# ==============================================================================
# tracker_region.tcl: region of the tracker loops, after the macros are placed
# ==============================================================================

# Both read-modify-write loops compare the request with all four ways. The
# ways' read registers sit in the two channels that their macros face, so
# the write-back registers and the way choice of both loops go to the pocket
# of the lower row between the counter macros of ways 1 and 2, halfway
# between the channels and under the tag macros.
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 903 "tracker_region: no macro $pattern"
}

set block        [ord::get_db_block]
set west_counter [macro_box {u_tracker/g_ctr\[1\].*}]
set east_counter [macro_box {u_tracker/g_ctr\[2\].*}]
set loop_box     [list [$west_counter xMax] [$west_counter yMin] [$east_counter xMin] [$west_counter yMax]]

set region [odb::dbRegion_create $block tracker_loops]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$loop_box
set group [odb::dbGroup_create $region tracker_loops]

set loop_registers {u_tracker/tag_wb_* u_tracker/ctr_wb_* u_tracker/s3_way* u_tracker/s4_way*}
set members 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $loop_registers {
    if {[string match $pattern $name]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
if {$members == 0} {
  utl::error FLW 904 "tracker_region: no register of the tracker loops"
}
puts "tracker_region: $members loop registers in region tracker_loops [lmap value $loop_box {expr {$value / 1000.0}}] um"
