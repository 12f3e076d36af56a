# ============================================================================
# slice_clock.tcl  Slice clock pins balanced against the top's registers
# ============================================================================

# Buffers go in front of each slice's clock pin until its registers' mean
# arrival meets the mean arrival of the top's own registers. A slice's
# registers are taken at the pin's arrival plus the view's latest clock
# tree path: the view gives no mean, and its latest register stood within
# 15 ps of the slice's mean register arrival (252.5 ps at the slow corner,
# sign-off run S11), where the earliest stood 55 ps before it. Arrivals are
# the late ones, because with both corners loaded the early arrival comes
# from the fast corner. Parasitics are estimated from the placement or the
# global routes, or, given as "", taken as they stand (extracted).
proc slice_clock_arrival { pin } {
  set ps [expr { 1e12 * [sta::time_ui_sta 1] }]
  expr { $ps * [get_property $pin arrival_max_rise] }
}

proc balance_slice_clocks { parasitics } {
  set block [ord::get_db_block]

  set view [lsearch -inline $::env(SLOW_LIB_FILES) *$::env(SLICE_MASTER)_slow.lib]
  set channel [open $view]
  set text [read $channel]
  close $channel
  set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}
  if { ![regexp $pattern $text -> internal] } {
    utl::error FLW 913 "Slice clocks: no clock tree path in $view"
  }

  if { $parasitics ne "" } {
    estimate_parasitics $parasitics
  }
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if { [string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend arrivals [slice_clock_arrival $pin]
    }
  }
  set target [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]

  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $::env(SLICE_MASTER) } {
      continue
    }
    set pin_name "[$inst getName]/core_clk"
    set added 0
    while { $added < 10 } {
      set late [expr { [slice_clock_arrival [get_pins $pin_name]] + $internal }]
      if { $target - $late < 10.0 } {
        break
      }
      lassign [[$inst findITerm core_clk] getAvgXY] found x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pin_name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr { $y + 1000 }]]] \
        -buffer_name clkbuf_slice -net_name clknet_slice
      if { $parasitics ne "" } {
        estimate_parasitics $parasitics
      }
      incr added
    }
    utl::report [format "Slice clocks: %s with %d buffers, registers at %.1f ps against %.1f ps" \
      [$inst getName] $added [expr { [slice_clock_arrival [get_pins $pin_name]] + $internal }] $target]
  }
}
