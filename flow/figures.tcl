# ============================================================================
# figures.tcl  Cells, slack and clock figures of a saved stage
# ============================================================================

# FIGURES_STAGE names the saved stage (4_cts, 5_1_grt or 6_final). Wires
# are estimated from the placement or the global routes, and the final
# stage reads its extracted parasitics at every corner.

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(FIGURES_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

switch -glob $stage {
  4_* { estimate_parasitics -placement }
  5_* { estimate_parasitics -global_routing }
  6_* {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
}

# The constraints are read again, as sign-off reads them, so that the port
# budgets count from the mean register arrival on these wires.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  incr cells
  set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] \
    * [ord::dbu_to_microns [$master getHeight]] }]
}
set lines [list "cells $cells" [format "cell_area_um2 %.1f" $area]]

# ----------------------------------------------------------------------------
# Slack at each corner
# ----------------------------------------------------------------------------
# Setup is read in function mode, with scan_en held low as sign-off holds
# it, and hold with scan_en free, which covers both modes.
proc in_ps { value } {
  return [format %.1f [expr { 1e12 * $value }]]
}

foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  lappend lines "hold_wns_${corner}_ps [in_ps [sta::worst_slack_scene $scene min]]"
  lappend lines "hold_tns_${corner}_ps [in_ps [sta::total_negative_slack_scene_cmd $scene min]]"
}

set_case_analysis 0 [get_ports scan_en]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  lappend lines "setup_wns_${corner}_ps [in_ps [sta::worst_slack_scene $scene max]]"
  lappend lines "setup_tns_${corner}_ps [in_ps [sta::total_negative_slack_scene_cmd $scene max]]"
}
unset_case_analysis [get_ports scan_en]

set out [open $::env(REPORTS_DIR)/${stage}_figures.rpt w]
puts $out [join $lines "\n"]

# ----------------------------------------------------------------------------
# Clock latency and skew at each corner
# ----------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
  with_output_to_variable latency { report_clock_latency -scenes $corner -include_internal_latency }
  with_output_to_variable skew { report_clock_skew -scenes $corner -include_internal_latency }
  puts $out "\nclock latency, $corner\n[string trim $latency]"
  puts $out "\nclock skew, $corner\n[string trim $skew]"
}
close $out
puts [join $lines "\n"]
