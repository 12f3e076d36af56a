# ============================================================================
# flat_timing.tcl  Worst setup and hold slack across the hierarchy
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(CORNER)

# Register paths only. The port budgets count from the mean clock arrival
# of all registers, which a flat read moves into the slices, so port paths
# are judged by each level's own sign-off and only shown here.
set registers [all_registers]

proc worst_slack_ps { side args } {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if { [llength $ends] == 0 } {
    error "no $side paths at the $::corner corner"
  }
  set worst [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
  return [expr { 1e12 * $worst }]
}

set failed 0
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -from $registers -to $registers \
    -format full_clock_expanded -digits 1
  set slack [worst_slack_ps $side -from $registers -to $registers]
  set ports [expr { 1e12 * [sta::worst_slack_cmd $side] }]
  puts [format "ports and registers: worst %s slack %.1f ps" $check $ports]
  puts [format "FIGURE flat_%s_slack_%s_ns %.4f" $check $corner [expr { $slack / 1000.0 }]]
  set verdict [expr { $slack >= 0.0 ? "PASS" : "FAIL" }]
  puts [format "%s flat %s slack at %s: %.1f ps" $verdict $check $corner $slack]
  if { $verdict == "FAIL" } {
    set failed 1
  }
}
# Clock gate enables, timed at each gate's own early edge, from registers
# only for the reason above
set enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend enables [get_pins [get_full_name $gate]/ENA]
}
if { [llength $enables] == 0 } {
  puts "FAIL flat gating: no clock gates found"
  exit 1
}
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -from $registers -to $enables \
    -format full_clock_expanded -digits 1
  set slack [worst_slack_ps $side -from $registers -to $enables]
  puts [format "FIGURE flat_gating_%s_slack_%s_ns %.4f" $check $corner [expr { $slack / 1000.0 }]]
  set verdict [expr { $slack >= 0.0 ? "PASS" : "FAIL" }]
  puts [format "%s flat gating %s slack at %s: %.1f ps on %d gates" $verdict $check $corner \
    $slack [llength $enables]]
  if { $verdict == "FAIL" } {
    set failed 1
  }
}
exit $failed
