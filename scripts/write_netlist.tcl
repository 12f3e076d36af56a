# ============================================================================
# write_netlist.tcl  Netlist and parasitics of a laid-out level
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Taps, fillers and decaps carry no logic and have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)

# Placed levels have no extracted parasitics, so the placement estimate
# stands in for them.
if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) != "" } {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  source $::env(RC_FILE)
  estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
}
