# ============================================================================
# clock_tree_flat.tcl  Flat clock skew, insertion and port spread
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set corner          $::env(CORNER)
set skew_limit      100.0
set insertion_limit 595.0

set clock  [get_clocks core_clk]
set ps     [expr { 1e12 * [sta::time_ui_sta 1] }]
set period [expr { $ps * [get_property $clock period] }]

# The port registers of both levels, read flat, stand within 5% of the
# period of their mean arrival, the one insertion delay that integration
# balances the chip's registers to.
set spread_limit [expr { 0.05 * $period }]
if { ![get_property $clock is_propagated] } {
  error "core_clk is not propagated"
}

# ----------------------------------------------------------------------------
# Arrival of the rising edge at each register clock pin
# ----------------------------------------------------------------------------
# Each arrival is taken midway between early and late, as the derates
# split them. A rising transition at the pin comes from the falling edge at
# the port where the path inverts, which shows as a later rise than fall.
proc latency { pin } {
  set rise [expr { $::ps * ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }]
  set fall [expr { $::ps * ([get_property $pin arrival_max_fall] + [get_property $pin arrival_min_fall]) / 2.0 }]
  if { $rise < $fall } {
    return $rise
  }
  return [expr { $rise - $::period / 2.0 }]
}

# The SRAMs' clock pins count as registers too, and are left out.
set latencies {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { ![string match *_ASAP7_75t_* [get_property $cell ref_name]] } {
    continue
  }
  dict set latencies [get_full_name $pin] [latency $pin]
}
if { [dict size $latencies] == 0 } {
  error "no register clock pins on core_clk"
}

set values    [dict values $latencies]
set earliest  [tcl::mathfunc::min {*}$values]
set insertion [tcl::mathfunc::max {*}$values]
set skew      [expr { $insertion - $earliest }]

foreach {label pick} {earliest min latest max} {
  set time [tcl::mathfunc::$pick {*}$values]
  foreach {name value} $latencies {
    if { $value == $time } {
      puts [format "%-8s %8.1f ps  %s" $label $value $name]
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Port registers of both levels
# ----------------------------------------------------------------------------
# Registers on paths through the top's ports and through the slices' pins,
# clocks, resets and scan left out.
proc quiet { name } {
  return [regexp {^(core_clk|apb_pclk|core_rst_n|apb_presetn|scan_en|scan_in|scan_out)} $name]
}
set boundary {}
foreach port [get_ports *] {
  if { ![quiet [get_full_name $port]] } {
    lappend boundary $port
  }
}
foreach slice [get_cells -filter "ref_name == jdu_slice" *] {
  foreach pin [get_pins [get_full_name $slice]/*] {
    if { ![quiet [file tail [get_full_name $pin]]] } {
      lappend boundary $pin
    }
  }
}

set port_cells {}
foreach cell [concat [get_fanout -from $boundary -flat -endpoints_only -only_cells] \
                     [get_fanin -to $boundary -flat -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}
set port_latencies {}
dict for {name value} $latencies {
  set cell [file dirname $name]
  if { [dict exists $port_cells $cell] } {
    lappend port_latencies $value
  }
}
if { [llength $port_latencies] == 0 } {
  error "no port registers found"
}
set mean   [expr { [tcl::mathop::+ {*}$port_latencies] / [llength $port_latencies] }]
set spread [tcl::mathfunc::max {*}[lmap value $port_latencies { expr { abs($value - $mean) } }]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "%d register clock pins, %d of them on port paths" [dict size $latencies] [llength $port_latencies]]
puts [format "FIGURE flat_clock_skew_%s_ns %.4f" $corner [expr { $skew / 1000.0 }]]
puts [format "FIGURE flat_insertion_delay_%s_ns %.4f" $corner [expr { $insertion / 1000.0 }]]
puts [format "FIGURE flat_port_spread_%s_ns %.4f" $corner [expr { $spread / 1000.0 }]]

set failed 0
foreach {label value limit} [list skew $skew $skew_limit insertion $insertion $insertion_limit \
                              "port spread" $spread $spread_limit] {
  set verdict [expr { $value <= $limit ? "PASS" : "FAIL" }]
  puts [format "%s flat clock %s at %s: %.1f ps (at most %.1f)" $verdict $label $corner $value $limit]
  if { $verdict == "FAIL" } {
    set failed 1
  }
}
exit $failed
