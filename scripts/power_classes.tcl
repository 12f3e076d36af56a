# ============================================================================
# power_classes.tcl  Flat power of one window by level and cell class
# ============================================================================

# The window's activity and its power by group come first.
source [file join [file dirname [info script]] window_power.tcl]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Cells are told apart by master and by the name that the step which put
# them in gives (as in scripts/cell_growth.py).
proc cell_class { inst master } {
  set leaf [lindex [split $inst /] end]
  switch -regexp -- $master {
    {^ICG}            { return "clock gate" }
    {^(DFF|SDF|DHL|DLL)} { return "register" }
    {^TAPCELL}        { return "tap" }
    {^TIE}            { return "tie" }
  }
  switch -regexp -- $leaf {
    {^clkbuf_sram}                          { return "clock buffer, SRAM" }
    {^clkbuf_slice}                         { return "clock buffer, slice pin" }
    {^(clkbuf|clkload|cts|delaybuf|root_buf)} { return "clock buffer, tree" }
    {^hold\d+$}                             { return "hold buffer" }
    {^(rebuffer|split|gate_sized|sizeup)}   { return "setup repair" }
    {^(load_slew|max_cap|max_length|wire|fanout)} { return "slew and load repair" }
    {^(input|output)\d+$}                   { return "port buffer" }
  }
  return "logic"
}

proc flavour { master } {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] } {
    return [dict get {R RVT L LVT SL SLVT} $vt]
  }
  return "other"
}

# ----------------------------------------------------------------------------
# Power of every leaf cell
# ----------------------------------------------------------------------------
set scene  [sta::cmd_scene]
set totals [dict create]
set counts [dict create]
set sum    0.0
set master_counts [dict create]
set master_totals [dict create]
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if { ![string match *_ASAP7_75t_* $master] } {
    continue
  }
  set name  [get_full_name $inst]
  set level [expr { [regexp {^u_slice\d+/} $name] ? "slice" : "top" }]
  set key   [list $level [cell_class $name $master] [flavour $master]]
  set watts [lindex [sta::instance_power $inst $scene] 3]
  dict incr counts $key
  if { ![dict exists $totals $key] } {
    dict set totals $key 0.0
  }
  dict set totals $key [expr { [dict get $totals $key] + $watts }]
  set sum [expr { $sum + $watts }]
  if { [lindex $key 1] in {register "clock gate" "clock buffer, tree"} } {
    set key [list $level $master]
    dict incr master_counts $key
    if { ![dict exists $master_totals $key] } {
      dict set master_totals $key 0.0
    }
    dict set master_totals $key [expr { [dict get $master_totals $key] + $watts }]
  }
}

puts [format "%-6s %-26s %-5s %8s %10s" level class vt cells mW]
foreach key [lsort [dict keys $totals]] {
  lassign $key level class vt
  puts [format "%-6s %-26s %-5s %8d %10.4f" $level $class $vt [dict get $counts $key] \
    [expr { 1000.0 * [dict get $totals $key] }]]
}

# Registers, clock gates and tree buffers by master
puts ""
puts [format "%-6s %-26s %8s %10s" level master cells mW]
foreach key [lsort [dict keys $master_totals]] {
  lassign $key level master
  puts [format "%-6s %-26s %8d %10.4f" $level $master [dict get $master_counts $key] \
    [expr { 1000.0 * [dict get $master_totals $key] }]]
}
puts [format "FIGURE classes_power_mw %.4f" [expr { 1000.0 * $sum }]]
