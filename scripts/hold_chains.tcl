# ============================================================================
# hold_chains.tcl  Hold buffer chains of the top by launch and capture
# ============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design jdu_top
set ::clock_tree_built 1
source $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Path slacks are in seconds
set ps 1e12

# Leaf of a register clock pin: behind a clock gate or on the free tree
proc leaf_kind { clock_pin } {
  set pin $clock_pin
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] == 0 } {
      return "free"
    }
    set cell [get_cells -of_objects $driver]
    if { [string match ICG* [get_property $cell ref_name]] } {
      return "gated"
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if { [llength $inputs] != 1 } {
      return "free"
    }
    set pin $inputs
  }
  return "free"
}

proc pin_kind { pin } {
  set name [get_full_name $pin]
  if { [string first / $name] < 0 } {
    return "port [regsub {\[\d+\]$} $name {}]"
  }
  set cells [get_cells -of_objects $pin]
  set master [get_property $cells ref_name]
  if { $master eq "jdu_slice" } {
    return "slice"
  }
  if { [string match fakeregfile* $master] } {
    return "SRAM"
  }
  set clock_pin [get_pins -quiet [get_full_name $cells]/CLK]
  if { [llength $clock_pin] == 0 } {
    return "logic"
  }
  return "[leaf_kind $clock_pin] register"
}

# ----------------------------------------------------------------------------
# Chains, from their last buffer
# ----------------------------------------------------------------------------
set ends [dict create]
set buffers 0
foreach buffer [get_cells -filter "ref_name =~ BUF*" hold*] {
  incr buffers
  set name  [get_full_name $buffer]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
  set others [lsearch -all -inline -not -regexp [lmap load $loads { get_full_name $load }] {^hold\d+/A$}]
  if { [llength $others] == 0 } {
    continue
  }
  set members [list $name]
  set current $name
  while { 1 } {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $current/A]] -filter "direction == output"]
    if { [llength $driver] != 1 || ![regexp {^(hold\d+)/Y$} [get_full_name $driver] -> previous] } {
      break
    }
    lappend members $previous
    set current $previous
  }
  foreach load $others {
    dict set ends $load $members
  }
}

# ----------------------------------------------------------------------------
# Launch and capture of the worst hold path through each chain
# ----------------------------------------------------------------------------
set groups [dict create]
foreach load [dict keys $ends] {
  set path_ends [find_timing_paths -path_delay min -through [get_pins $load] -group_path_count 1]
  if { [llength $path_ends] == 0 } {
    continue
  }
  set path_end [lindex $path_ends 0]
  set path     [$path_end path]
  set end      [$path pin]

  # A register's or a slice's launch shows as the last clock pin on the
  # path, which holds the clock tree in front of it.
  set start [lindex [$path pins] end]
  foreach pin [$path pins] {
    if { [regexp {/(CLK|core_clk)$} [get_full_name $pin]] } {
      set start $pin
      break
    }
  }
  set start_kind [pin_kind $start]
  set capture [pin_kind $end]
  if { [string match */SI [get_full_name $end]] } {
    append capture " SI"
  }
  set key [list $start_kind $capture]
  # A buffer that serves several ends counts once, in the first group
  set own 0
  foreach member [dict get $ends $load] {
    if { ![info exists counted($member)] } {
      set counted($member) 1
      incr own
    }
  }
  dict lappend groups $key [list $own [expr { $ps * [$path_end slack] }]]
}

puts "hold buffers: $buffers, chain ends: [dict size $ends]"
puts [format "%-30s %-24s %6s %8s %16s" launch capture ends buffers "median slack, ps"]
foreach key [lsort [dict keys $groups]] {
  lassign $key launch capture
  set items  [dict get $groups $key]
  set count  0
  set slacks {}
  foreach item $items {
    incr count [lindex $item 0]
    lappend slacks [lindex $item 1]
  }
  set slacks [lsort -real $slacks]
  puts [format "%-30s %-24s %6d %8d %16.1f" $launch $capture [llength $items] $count \
    [lindex $slacks [expr { [llength $slacks] / 2 }]]]
}
