# ============================================================================
# repair_modes.tcl  Setup repair in function mode, for the repair hooks
# ============================================================================

# Setup is repaired with scan_en held low, as sign-off holds it in function
# mode. Shift runs at 10 ns, so buffering the scan_en fan-out for the full
# rate would only cost area. The paths from the scan inputs are left out as
# well: with scan_en low their data is never taken, and at the top, where
# they run from the north edge to chains across the die, the repair could
# not mend them and took back all its other work. Hold is repaired in both
# modes by the callers.
#
# A level may give the router's own options for every hold repair
# (HOLD_REPAIR_ARGS); no setup repair takes them.
proc hold_repair_args { } {
  if { [info exists ::env(HOLD_REPAIR_ARGS)] } {
    return $::env(HOLD_REPAIR_ARGS)
  }
  return {}
}

proc function_setup_repair { } {
  set_case_analysis 0 [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_in*]
  repair_timing_helper -setup
  unset_path_exceptions -setup -from [get_ports scan_in*]
  unset_case_analysis [get_ports scan_en]
}
