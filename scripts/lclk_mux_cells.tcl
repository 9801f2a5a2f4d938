# ==============================================================================
# lclk_mux_cells.tcl: lclk phases with other link mux cells
# ==============================================================================

# Each candidate takes the place of the link mux's gates and output cell in
# this session alone, on the routed wires of the layout read, and the phases
# of lnk_clk_f at the mux output are printed, late and early.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc constraints/func_full.sdc
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

set block  [ord::get_db_block]
set period 1000.0

proc show_phases {label} {
  set pin [get_pins u_link_clk_mux/u_out/Y]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set rise_early [get_property $pin arrival_min_rise]
  set fall_early [get_property $pin arrival_min_fall]
  set high [expr {$fall - $rise}]
  set high_early [expr {$fall_early - $rise_early}]
  puts [format "lclk_mux_cells: %-34s late high %6.1f low %6.1f  early high %6.1f low %6.1f ps" $label \
    $high [expr {$::period - $high}] $high_early [expr {$::period - $high_early}]]
}

proc use_master {inst master} {
  [[ord::get_db_block] findInst u_link_clk_mux/$inst] swapMaster [[ord::get_db] findMaster $master]
}

show_phases "as built [[[$block findInst u_link_clk_mux/u_out] getMaster] getName]"

# OR3 output sizes behind the AND2 gates as built
foreach master {OR3x1_ASAP7_75t_R OR3x2_ASAP7_75t_R OR3x4_ASAP7_75t_R OR3x1_ASAP7_75t_L OR3x4_ASAP7_75t_L} {
  if {[string match OR3* [[[$block findInst u_link_clk_mux/u_out] getMaster] getName]]} {
    use_master u_out $master
    show_phases "AND2 into $master"
  }
}

# NAND2 gates into a NAND3 output
foreach gate {NAND2x2_ASAP7_75t_R NAND2x1_ASAP7_75t_R} {
  foreach name {u_gate0 u_gate1 u_gate2} {
    use_master $name $gate
  }
  foreach master {NAND3x1_ASAP7_75t_R NAND3x2_ASAP7_75t_R NAND3x1_ASAP7_75t_L NAND3x2_ASAP7_75t_L} {
    use_master u_out $master
    show_phases "$gate into $master"
  }
}
