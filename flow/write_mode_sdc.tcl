# ============================================================================
# write_mode_sdc.tcl  Stand-alone SDC of one mode from the timed level
# ============================================================================

# One corner alone, as sign-off times it, so that the port budgets refer to
# the register nearest the mean clock arrival at that corner.
source [file join [file dirname [info script]] load_mode.tcl]

write_sdc -digits 4 $::env(SDC_OUT)

set sdc_file [open $::env(SDC_OUT)]
set text     [read $sdc_file]
close $sdc_file

# The writer names the first corner's library on every driving cell, which
# a session of another corner can't find. The option is dropped, so that
# each corner takes the cell from its own library.
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text

# ----------------------------------------------------------------------------
# Port budgets as plain delays
# ----------------------------------------------------------------------------
# The constraints give each budget against the clock arrival at one register
# (-reference_pin). The timer then adds that pin's late arrival to a -max
# delay and its early arrival to a -min delay, for inputs and outputs alike
# (an output's delay counts against the clock). Here that arrival is added
# to each budget, so that the SDC holds plain delays against the clock's
# edge and needs no timer that follows reference pins. The numbers hold for
# this corner and this layout only, as the file's name says.
proc pin_arrival { clock pin } {
  set found [get_pins $pin]
  if { [llength $found] != 1 } {
    error "$pin names [llength $found] pins"
  }
  with_output_to_variable text [list report_arrival -digits 6 $found]
  set head [string map {( \\( ) \\) ^ \\^} "($clock ^) r "]
  if { ![regexp "$head\(\[-0-9.\]+\):(\[-0-9.\]+)" $text -> early late] } {
    error "no rising arrival of $clock at $pin:\n$text"
  }
  return [list $early $late]
}

# An output whose paths all come from registers of other clocks ends a
# crossing. The constraints give crossings a maximum delay that ignores
# clock latency, and at an output the timer counts the pin's arrival as the
# capturing clock's latency, so it leaves it out there: such a budget is
# written as it stands. At an input the arrival is part of the data's and
# stays, so inputs are always folded. An output with paths of both kinds
# can't be written as one number, and stops the script.
set register_clocks [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend register_clocks [get_full_name $cell] [get_name $clock]
  }
}

proc output_clocks { port } {
  if { [dict exists $::output_clocks_found $port] } {
    return [dict get $::output_clocks_found $port]
  }
  set cells [get_fanin -to [get_ports $port] -flat -startpoints_only -only_cells]
  set clocks {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if { [dict exists $::register_clocks $name] } {
      lappend clocks {*}[dict get $::register_clocks $name]
    }
  }
  set clocks [lsort -unique $clocks]
  dict set ::output_clocks_found $port $clocks
  return $clocks
}
set output_clocks_found [dict create]

set written {}
set arrivals [dict create]
set kept 0
foreach line [split $text "\n"] {
  set pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
  if { ![regexp $pattern $line -> command delay middle pin rest] } {
    lappend written $line
    continue
  }
  if { ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $middle -> clock] } {
    error "budget without a clock: $line"
  }
  if { [regexp {\-clock_fall} $middle] } {
    error "budget against a falling edge, which is not folded: $line"
  }
  set is_max [regexp {(^| )-max( |$)} $middle]
  set is_min [regexp {(^| )-min( |$)} $middle]
  if { $is_max == $is_min } {
    error "budget for both or neither of -min and -max: $line"
  }
  if { ![dict exists $arrivals $clock,$pin] } {
    dict set arrivals $clock,$pin [pin_arrival $clock $pin]
    lappend written \
      "# Budgets against $clock plus its arrival at $pin at this corner:" \
      "# [join [dict get $arrivals $clock,$pin] { ps early, }] ps late"
  }
  if { ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $rest -> port] } {
    error "budget on no single port: $line"
  }
  set clocks [expr { $command eq "set_output_delay" ? [output_clocks $port] : {} }]
  if { [llength $clocks] > 0 && $clock ni $clocks } {
    lappend written [string trimright "$command $delay $middle$rest"]
    incr kept
    continue
  }
  if { [llength $clocks] > 1 } {
    error "$port has paths of $clock and of crossings ([join $clocks {, }])"
  }
  lassign [dict get $arrivals $clock,$pin] early late
  set arrival [expr { $is_max ? $late : $early }]
  set sign    [expr { $command eq "set_input_delay" ? 1 : -1 }]
  set folded  [format %.4f [expr { $delay + $sign * $arrival }]]
  lappend written [string trimright "$command $folded $middle$rest"]
}
if { $kept > 0 } {
  lappend written "# $kept budgets of crossing outputs are written as they stand"
}
set text [join $written "\n"]
if { [string first "-reference_pin" $text] >= 0 } {
  error "a budget still refers to a pin"
}

set sdc_file [open $::env(SDC_OUT) w]
puts -nonewline $sdc_file $text
close $sdc_file
