# ============================================================================
# route_eco.tcl  Slew repair of the routed top on extracted wires
# ============================================================================

# Long nets near the channel between slices 1 and 2 met the slew limit on
# the global routes, but the detailed router took them round the crowded
# spine (a 57 um net got 240 um of wire), and once extracted they missed the
# limit by up to 230 ps. Two rounds of repair on the extracted wires mend
# most of them before fill: one round left 28 of 137 and two left 5, each
# within 4 ps of the limit. A margin of 10% on the limit left more (8), with
# 65 ps of setup lost to the new wires. The first round also buffers the scan
# inputs that were stitched after the ports were buffered, and takes out the
# hold buffers that the extracted wires no longer need (flow/hold_trim.tcl):
# on run T19 the five ends that missed setup by up to 23.7 ps carried seven
# or eight hold buffers each on paths that held by 290 to 310 ps. Where the
# router has a repair of its own for routed designs (ROUTE_REPAIR_TCL), it
# takes over after the first round.

# ----------------------------------------------------------------------------
# Rounds of repair on extracted wires
# ----------------------------------------------------------------------------
# Each round reads its own extraction, mends slew and then setup in function
# mode (flow/repair_modes.tcl), and routes the changes. The edits stand
# inside an incremental session of the global router, which reroutes the
# nets they touch and trims their old wires for the detailed router.
source [file join [file dirname [info script]] repair_modes.tcl]
source [file join [file dirname [info script]] slice_clock.tcl]
source [file join [file dirname [info script]] hold_trim.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set spef   $::env(RESULTS_DIR)/5_2_route_eco.spef
set rounds [expr { [info exists ::env(ROUTE_REPAIR_TCL)] ? 1 : 2 }]

for { set round 1 } { $round <= $rounds } { incr round } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  if { $round == 1 } {
    set ::clock_tree_built 1
    source $::env(LEVEL_SDC)
  }

  global_route -start_incremental
  if { $round == 1 } {
    buffer_ports -inputs
    # The slice clock pins are balanced again on extracted wires, on which
    # the leaf nets behind the top's gates come out slower than estimated.
    if { [info exists ::env(SLICE_MASTER)] } {
      balance_slice_clocks ""
    }
    set_case_analysis 0 [get_ports scan_en]
    trim_hold_buffers 80 20
    unset_case_analysis [get_ports scan_en]
  }
  repair_design_helper
  function_setup_repair
  if { $round == 1 } {
    repair_timing_helper -hold {*}[hold_repair_args]
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
file delete $spef
source_env_var_if_exists ROUTE_REPAIR_TCL
