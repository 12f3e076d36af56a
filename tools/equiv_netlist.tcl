# ============================================================================
# equiv_netlist.tcl  Placed netlist for eqcheck, written by laypnr
# ============================================================================

read_db $::env(EQUIV_ODB)
write_verilog $::env(EQUIV_WHOLE)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Copy for the check
# ----------------------------------------------------------------------------
# Taps carry no logic and have no Liberty view. They are left out here so
# that the check can run with no_guess, which stops on any other cell it
# cannot read.
set taps 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_WELLTAP" } {
    odb::dbInst_destroy $inst
    incr taps
  }
}

# The RTL ties scan_out low while the stitched chains drive it, so the port
# is removed on both sides. Its nets stay as internal wires. The database
# is never saved.
set ports {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_out\[\d+\]$} [$bterm getName]] } {
    lappend ports [$bterm getName]
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(EQUIV_CHECKED)
utl::report "Equivalence netlist: $taps taps and ports [join $ports {, }] left out"
