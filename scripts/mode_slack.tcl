# ============================================================================
# mode_slack.tcl  Worst setup and hold slack of one mode
# ============================================================================

source [file join [file dirname [info script]] .. flow load_mode.tcl]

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

# Worst slack through each port, in ps, or "none" where no path runs: the
# timer's slack at the port's pin, over every path group
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  foreach {check side} {setup max hold min} {
    set slack [get_property $port slack_$side]
    if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
      puts [format "PORT %s %s none" [get_full_name $port] $check]
    } else {
      puts [format "PORT %s %s %.3f" [get_full_name $port] $check $slack]
    }
  }
}
