# ============================================================================
# load_mode.tcl  Routed level timed in one mode, corners from the environment
# ============================================================================

set corners $::env(TIMING_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# The layout comes as a database, or as DEF on its LEFs where the database
# was written by another tool
if { [info exists ::env(VIEW_DEF)] && $::env(VIEW_DEF) != "" } {
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  read_def $::env(VIEW_DEF)
} else {
  read_db $::env(VIEW_ODB)
}

# Parasitics go in ahead of the constraints, because the port budgets are
# measured on the routed clock tree.
foreach corner $corners {
  read_spef -corner $corner $::env([string toupper $corner]_SPEF_FILE)
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
