# ============================================================================
# grt_repair.tcl  Repair on global routes, setup in function mode
# ============================================================================

# This takes the place of the flow's own repair after global routing
# (SKIP_INCREMENTAL_REPAIR). Setup is repaired in function mode, and hold
# in both modes.

# A level may give the router's own settings for this repair first
# (GRT_SETTINGS_TCL). The port budgets are read again on the routes' wires,
# so that their reference stays at the mean register arrival as the tree's
# wires change.
source_env_var_if_exists GRT_SETTINGS_TCL
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

repair_design_helper

source [file join [file dirname [info script]] repair_modes.tcl]
function_setup_repair
if { ![info exists ::env(HOLD_REPAIR_ROUTED)] } {
  repair_timing_helper -hold {*}[hold_repair_args]
}

# Moved and new cells are routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
