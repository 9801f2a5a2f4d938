# ==============================================================================
# scan_swap.tcl: plain flip-flops replaced by scan flip-flops
# ==============================================================================

# A scan flip-flop has two more pins than its plain twin, so the master
# cannot be swapped in place. Each flip-flop is rebuilt under its own name
# with the same connections. SE and SI stay open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db    [ord::get_db]

# Synchronizer stages keep their plain flip-flops, so they stay off the
# chains. The clock-mux select flip-flops (DFFLQN) are not matched at all.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size flavor]} {
    continue
  }
  set name [$inst getName]
  if {[string match {*_sync/stage_q*} [string map {\\ {}} $name]]} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "scan_swap: no master SDFHx${size}_ASAP7_75t_$flavor"
  }

  set connections {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL"} {
      lappend connections [[$pin getMTerm] getName] $net
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  $scan_inst setOrient $orient
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus $status
  incr swapped
}

if {$swapped == 0} {
  utl::error FLW 902 "scan_swap: no flip-flop was swapped"
}
puts "scan_swap: $swapped flip-flops swapped, $kept synchronizer stages kept"
