# ==============================================================================
# eqcheck_netlist.tcl: laypnr netlist of a stage for eqcheck
# ==============================================================================

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]

# Ports left out of the check, every bit of a bus
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} port
  if {[lsearch -exact $::env(REMOVED_PORTS) $port] >= 0} {
    puts "eqcheck_netlist: port $name left out"
    odb::dbBTerm_destroy $bterm
  }
}

# Taps, fill and decaps have no function and no Liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[lsearch -exact {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} [$master getType]] >= 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
