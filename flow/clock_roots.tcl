# ==============================================================================
# clock_roots.tcl: clock-mux cells moved to the designed tree roots
# ==============================================================================

# The insertion budget leaves no room for a root that the placer pulls
# away from its pin, so each mux is moved to its root and legalized there.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc pin_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The mux's own cells are found by name. Its select logic has made-up
# names, so the small gates that share a net of few pins with them follow.
proc move_mux {mux x y} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$mux/*" [string map {\\ {}} [$inst getName]]]} {
      lappend cells $inst
    }
  }
  set named [llength $cells]
  foreach inst [lrange $cells 0 [expr {$named - 1}]] {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        set master [[$cell getMaster] getName]
        if {$cell ni $cells && ![[$cell getMaster] isBlock] && ![string match "DFF*" $master]} {
          lappend cells $cell
        }
      }
    }
  }
  foreach inst $cells {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  puts "clock_roots: $mux, $named cells and [expr {[llength $cells] - $named}] select gates at\
    ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
}

# core mux: halfway from the fab_clk pin to the centre of the core
lassign [pin_location fab_clk] pin_x pin_y
move_mux u_core_clk_mux [expr {($pin_x + $centre_x) / 2}] $pin_y

# link mux: in the east strip, level with the link clock pins
lassign [pin_location lnk_clk_f] full_x full_y
lassign [pin_location lnk_clk_h] half_x half_y
move_mux u_link_clk_mux [expr {[$core xMax] - [ord::microns_to_dbu 10]}] [expr {($full_y + $half_y) / 2}]

# register mux: above the reg_clk pin, in the south region
lassign [pin_location reg_clk] reg_x reg_y
move_mux u_reg_clk_mux $reg_x [expr {[$core yMin] + [ord::microns_to_dbu 10]}]

# The link mux's gates and output cell are sized so that lclk rises and falls
# equally late. Repair must not resize them, or the low phase at full rate
# shrinks again.
foreach name {u_gate0 u_gate1 u_gate2 u_out} {
  [$block findInst u_link_clk_mux/$name] setDoNotTouch 1
}
