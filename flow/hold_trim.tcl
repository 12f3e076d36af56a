# ============================================================================
# hold_trim.tcl  Hold buffers that extracted wires no longer need
# ============================================================================

# The repair on global routes puts hold buffers in on estimated clock and
# data wires. Once extracted, some stand on paths that hold by far more than
# their own delay, and that miss setup. On the paths of the ends that miss
# setup, or come within the margin of missing it, a hold buffer goes when
# every path through it holds, at both corners, by more than the limit,
# which is more than one buffer's delay; each check runs on the timing that
# the last removal left. Only those paths are touched, so that few nets are
# routed again.
proc trim_hold_buffers { limit_ps margin_ps } {
  set candidates {}
  set ends [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
    -slack_max [expr { $margin_ps * 1e-12 / [sta::time_ui_sta 1] }]]
  foreach end $ends {
    foreach point [$end points] {
      set name [get_full_name [$point pin]]
      if { [regexp {^(hold\d+)/Y$} $name -> inst] && $inst ni $candidates } {
        lappend candidates $inst
      }
    }
  }
  set removed 0
  foreach name $candidates {
    set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
    if { [llength $paths] == 0 || 1e12 * [[lindex $paths 0] slack] < $limit_ps } {
      continue
    }
    remove_buffers $name
    incr removed
  }
  utl::report "Hold trim: $removed of [llength $candidates] hold buffers on [llength $ends] paths removed"
}
