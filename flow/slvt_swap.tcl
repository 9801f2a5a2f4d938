# ==============================================================================
# slvt_swap.tcl: cells of the failing paths swapped to SLVT
# ==============================================================================

read_db $::env(STAGE_ODB)
read_lef -library $::env(SLVT_LEF)

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Cells of every mode's failing paths
# ------------------------------------------------------------------------------

set names [dict create]
foreach table $::env(CELL_TABLES) {
  set handle [open $table]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name master slack
    dict set names $name $master
  }
  close $handle
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Flip-flops, latches and clock gates stay as they are unless SWAP_FLOPS is 1,
# and cells held by the flow (the clock-mux cells) are never touched.
set sequential {^(DFF|SDF|DHL|DLL|ICG)}
set swapped [dict create L 0 R 0]
set kept_sequential 0
set kept_other 0
dict for {name master} $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 931 "slvt_swap: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]
      || ![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base flavor]} {
    incr kept_other
    continue
  }
  if {[regexp $sequential $base] && $::env(SWAP_FLOPS) != 1} {
    incr kept_sequential
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    utl::error FLW 932 "slvt_swap: no SLVT twin of $master"
  }
  if {[$twin getWidth] != [[$inst getMaster] getWidth]} {
    utl::error FLW 933 "slvt_swap: ${base}_ASAP7_75t_SL is not as wide as $master"
  }
  if {![$inst swapMaster $twin]} {
    utl::error FLW 934 "slvt_swap: $name could not take $base in SLVT"
  }
  dict incr swapped $flavor
}

set from_lvt [dict get $swapped L]
set from_rvt [dict get $swapped R]
puts "slvt_swap: [dict size $names] cells on failing paths, [expr {$from_lvt + $from_rvt}] swapped\
  ($from_lvt from LVT, $from_rvt from RVT), $kept_sequential sequential and $kept_other held cells kept"

write_db $::env(OUT_ODB)
write_verilog $::env(OUT_NETLIST)
