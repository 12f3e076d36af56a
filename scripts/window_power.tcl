# ============================================================================
# window_power.tcl  Standard-cell power of one bench window, flat
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set clock     [get_clocks core_clk]
set period_ps [expr { [sta::time_ui_sta [get_property $clock period]] * 1e12 }]
set window    $::env(WINDOW)
lassign $::env(WINDOW_NS) start_ns end_ns

# ----------------------------------------------------------------------------
# Activity of one window
# ----------------------------------------------------------------------------
# The simulator records each net of a netlist once, under the net's name,
# which the timer's own SAIF reader matches only at ports. Each net's
# toggles are therefore set on its pins here, as a count per core_clk
# period. Nets inside the SRAM models have no place in the netlist.
proc annotate { saif window_ps } {
  set file [open $saif]
  set header [read $file 2000]
  seek $file 0
  if { ![regexp {\(TIMESCALE 1 ps\)} $header] || \
       ![regexp {\(DURATION (\d+)\)} $header -> duration] } {
    error "$saif: no duration in ps"
  }
  if { $duration != $window_ps } {
    error "$saif: $duration ps recorded for a window of $window_ps ps"
  }

  # Each open scope is kept with whether its nets belong to the netlist:
  # those inside the design's scope and outside any leaf cell.
  set scope  [split $::env(SAIF_SCOPE) /]
  set depth  [llength $scope]
  set stack  {}
  set nets   0
  set unread 0
  while { [gets $file line] >= 0 } {
    if { [regexp {^\(INSTANCE (\S+)$} $line -> name] } {
      set path [concat [lmap item $stack { lindex $item 0 }] [list [string map {\\ {}} $name]]]
      set inside [expr { [lrange $path 0 [expr { $depth - 1 }]] == $scope }]
      if { $inside && [llength $path] > $depth } {
        set inst [sta::find_instance [join [lrange $path $depth end] /]]
        set inside [expr { $inst != "NULL" && $inst != "" && ![$inst is_leaf] \
                           && [lindex $stack end 1] }]
      }
      lappend stack [list [lindex $path end] $inside]
    } elseif { $line == "(NET" } {
      lappend stack [list NET [lindex $stack end 1]]
    } elseif { $line == ")" } {
      set stack [lrange $stack 0 end-1]
    } elseif { [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} \
                 $line -> name low high unknown toggles] } {
      if { ![lindex $stack end 1] } {
        continue
      }
      set path [lmap item [lrange $stack $depth end-1] { lindex $item 0 }]
      set net [sta::find_net [join [concat $path [list [string map {\\ {}} $name]]] /]]
      if { $net == "NULL" || $net == "" } {
        incr unread
        continue
      }
      set pins [get_pins -quiet -of_objects $net]
      if { [llength $pins] > 0 } {
        set known [expr { $low + $high }]
        set duty  [expr { $known > 0 ? double($high) / $known : 0.5 }]
        set_power_activity -pins $pins -clock $::clock -duty $duty \
          -activity [expr { $toggles * $::period_ps / double($duration) }]
      }
      incr nets
    } elseif { ![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION)} $line] } {
      error "$saif: unread line: $line"
    }
  }
  close $file
  if { $nets == 0 || $unread > 0 } {
    error "$saif: $nets nets annotated, $unread not in the netlist"
  }
  puts "$saif: $nets nets annotated"
}


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The SRAMs fall in the Macro group and are left out with it.
annotate $::env(SAIF_FILE) [expr { round(($end_ns - $start_ns) * 1000) }]
sta::redirect_string_begin
set failed [catch { report_power -digits 6 } message]
set text [sta::redirect_string_end]
if { $failed } {
  error $message
}
puts $text

set total 0.0
foreach group {Sequential Combinational Clock} {
  if { ![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts] } {
    error "no $group row in the power report"
  }
  set total [expr { $total + $watts }]
}
puts [format "FIGURE %s_power_mw %.4f" $window [expr { $total * 1000.0 }]]
