# ============================================================================
# idle_power.tcl  Idle power against full load
# ============================================================================

# Run by tclsh on the logs of the two window sessions.
set limit_pct 15.0

proc figure { log name } {
  set file [open $log]
  set text [read $file]
  close $file
  set values [regexp -all -inline -line "^FIGURE $name (\\S+)$" $text]
  if { [llength $values] != 2 || ![string is double -strict [lindex $values 1]] } {
    puts "FAIL idle power: no single figure $name in $log"
    exit 1
  }
  return [lindex $values 1]
}

lassign $argv load_log idle_log
set load_mw [figure $load_log load_power_mw]
set idle_mw [figure $idle_log idle_power_mw]
if { $load_mw <= 0.0 } {
  puts "FAIL idle power: no power in the load window"
  exit 1
}

set idle_pct [expr { 100.0 * $idle_mw / $load_mw }]
puts [format "FIGURE load_power_mw %.4f" $load_mw]
puts [format "FIGURE idle_power_mw %.4f" $idle_mw]
puts [format "FIGURE idle_power_pct %.2f" $idle_pct]
set verdict [expr { $idle_pct <= $limit_pct ? "PASS" : "FAIL" }]
puts [format "%s idle power: %.2f%% of full load (at most %.0f%%)" $verdict $idle_pct $limit_pct]
exit [expr { $verdict == "FAIL" }]
