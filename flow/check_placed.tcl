# ==============================================================================
# check_placed.tcl: constraints, macros and supplies of a placed layout
# ==============================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(MSE_SDC)

set block [ord::get_db_block]
set faults 0

# ------------------------------------------------------------------------------
# Constraints: the flow greps this report for unconstrained endpoints
# ------------------------------------------------------------------------------

check_setup -verbose

# ------------------------------------------------------------------------------
# Macros: placed, fixed, inside the core, on the grid, apart
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "check_placed: macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check_placed: macro $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "check_placed: macro $name is off the manufacturing grid"
    incr faults
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "check_placed: macros [$first getName] and [$second getName] overlap"
      incr faults
    }
  }
}
puts "check_placed: [llength $macros] macros"

# ------------------------------------------------------------------------------
# Supplies: every supply pin on its net, every net on the grid
# ------------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  puts "check_placed: $open_pins supply pins on no net"
  incr faults
}

# Cells sit on rows only after legalization, so the grid is checked with
# its macros as at the floorplan.
source $::env(LAYER_RC)
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "check_placed: grid of $net: $message"
    incr faults
  }
}

puts "check_placed: $faults faults"
if {$faults} {
  exit 1
}
