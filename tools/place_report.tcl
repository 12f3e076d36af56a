# ============================================================================
# place_report.tcl  Placement figures after detailed placement, in laypnr
# ============================================================================

set report $::env(REPORTS_DIR)/3_place_figures.rpt
set block  [ord::get_db_block]

set cells 0
set taps  0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if { $type == "CORE_WELLTAP" } {
    incr taps
  } elseif { ![string match BLOCK* $type] } {
    incr cells
  }
}

# ----------------------------------------------------------------------------
# Timing at each corner
# ----------------------------------------------------------------------------
set lines [list "cells $cells" "taps $taps"]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  lappend lines [format "setup_slack_%s_ps %.1f" $corner \
    [expr { 1e12 * [sta::worst_slack_scene $scene max] }]]
  lappend lines [format "hold_slack_%s_ps %.1f" $corner \
    [expr { 1e12 * [sta::worst_slack_scene $scene min] }]]
}

# Function mode holds scan_en low, as sign-off's function mode does; the
# flow's constraints leave it free so that shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
foreach corner $::env(CORNERS) {
  lappend lines [format "func_setup_slack_%s_ps %.1f" $corner \
    [expr { 1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max] }]]
}
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Congestion of a trial route of a copy
# ----------------------------------------------------------------------------
set clean [check_routability -allow_congestion -report_file $::env(REPORTS_DIR)/3_place_congestion.rpt]
lappend lines "routable $clean"

set out [open $report w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
