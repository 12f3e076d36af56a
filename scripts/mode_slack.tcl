# ============================================================================
# mode_slack.tcl  Worst setup and hold slack of one mode
# ============================================================================

set corners $::env(TIMING_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_ODB)

foreach corner $corners {
  read_spef -corner $corner $::env([string toupper $corner]_SPEF_FILE)
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Slack per corner, in ps
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if { [llength $ends] == 0 } {
      error "no $check paths at the $corner corner"
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
    puts [format "SLACK %s %s %.3f" $corner $check [expr { 1e12 * $worst }]]
  }
}
