# ============================================================================
# hold_trim.tcl  Hold buffers that extracted wires no longer need
# ============================================================================

# The repair on global routes puts hold buffers in on estimated clock and
# data wires. Once extracted, many stand on paths that hold by far more than
# their own delay, and some of those paths need setup. A hold buffer goes
# when every path through it holds, at both corners, by more than the limit
# below, which is more than one buffer's delay; the worst first, each check
# on the timing that the last removal left.
proc trim_hold_buffers { limit_ps } {
  set candidates {}
  foreach cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
    if { [llength $paths] == 0 } {
      continue
    }
    lappend candidates [list [expr { 1e12 * [[lindex $paths 0] slack] }] $name]
  }
  set removed 0
  foreach item [lsort -real -decreasing -index 0 $candidates] {
    lassign $item first name
    if { $first < $limit_ps } {
      break
    }
    set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
    if { [llength $paths] == 0 || 1e12 * [[lindex $paths 0] slack] < $limit_ps } {
      continue
    }
    remove_buffers $name
    incr removed
  }
  utl::report "Hold trim: $removed of [llength $candidates] hold buffers removed"
}
