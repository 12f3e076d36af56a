# ============================================================================
# write_netlists.tcl  Netlists of a routed level, with and without supplies
# ============================================================================

read_db $::env(VIEW_ODB)

# Physical-only cells: taps, fillers, end caps, and decaps with supply pins
# alone
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp \
      [lmap term [$master getMTerms] { $term getSigType }] {^(POWER|GROUND)$}]
    if { [regexp {^(CORE_(WELLTAP|SPACER|ANTENNACELL|FEEDTHROUGH)|ENDCAP)} [$master getType]]
         || [llength $signals] == 0 } {
      lappend physical [$master getName]
    }
  }
}

# The supply netlist keeps every cell, for LVS.
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd $::env(SUPPLY_NETLIST_FILE)
