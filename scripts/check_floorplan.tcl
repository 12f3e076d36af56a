# ============================================================================
# check_floorplan.tcl  Floorplan rules of a placed level
# ============================================================================

# The layout is read in OpenROAD from DEF_FILE and LEF_FILES, and a picture
# is written to CHECK_IMAGE if that is set. Any failed rule exits with 1.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block    [ord::get_db_block]
set design   [$block getName]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures 0

proc check { ok message } {
  if { $ok } {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um { value } {
  return [format %.2f [ord::dbu_to_microns $value]]
}

proc pin_box { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" || [llength [$bterm getBPins]] == 0 } {
    return {}
  }
  return [[lindex [$bterm getBPins] 0] getBBox]
}

# Signal ports whose names start with one of the prefixes.
proc ports { args } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach prefix $args {
      if { [string first $prefix [$bterm getName]] == 0 } {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# Ports of the list not on the given edge of the die.
proc off_edge { names edge } {
  set die [[ord::get_db_block] getDieArea]
  set off {}
  foreach name $names {
    set box [pin_box $name]
    if { $box == {} } {
      lappend off $name
      continue
    }
    switch $edge {
      south { set ok [expr { [$box yMin] == [$die yMin] }] }
      north { set ok [expr { [$box yMax] == [$die yMax] }] }
      west  { set ok [expr { [$box xMin] == [$die xMin] }] }
    }
    if { !$ok } {
      lappend off $name
    }
  }
  return $off
}

proc x_range { names } {
  set xs [lmap name $names { [pin_box $name] xMin }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

proc lane_ports { lane args } {
  set names {}
  foreach prefix $args {
    if { [string match *word $prefix] || $prefix == "lane_head" } {
      for { set bit [expr { 32 * $lane }] } { $bit < 32 * $lane + 32 } { incr bit } {
        lappend names "$prefix\[$bit\]"
      }
    } else {
      lappend names "$prefix\[$lane\]"
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Settings: routing layers
# ----------------------------------------------------------------------------
set top_layer    [dict get {jdu_slice M6 jdu_top M7} $design]
set config_file  [file join [file dirname [info script]] .. flow $design config.mk]
set config       [read [open $config_file]]
regexp -line {^export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer
regexp -line {^export\s+MIN_ROUTING_LAYER\s*=\s*(\S+)} $config -> min_layer
check [expr { $min_layer == "M2" && $max_layer == $top_layer }] \
  "routing layers $min_layer to $max_layer in the settings (M2 to $top_layer)"

# ----------------------------------------------------------------------------
# Utilization: cells, taps and macros over the core
# ----------------------------------------------------------------------------
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
  if { ![$master isBlock] && [$master getType] != "CORE_WELLTAP" } {
    incr cells
  }
}
set utilization [expr { 100.0 * $used / ([$core dx] * double([$core dy])) }]
if { $design == "jdu_slice" } {
  check [expr { abs($utilization - 52) <= 5 }] \
    [format "utilization %.1f%% (52%% within 5 points)" $utilization]
} else {
  set slice_area 0.0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "jdu_slice" } {
      set slice_area [expr { $slice_area + double([[$inst getBBox] getDX]) * [[$inst getBBox] getDY] }]
    }
  }
  puts [format "NOTE  utilization %.1f%% outside the slices" \
    [expr { 100.0 * ($used - $slice_area) / ([$core dx] * double([$core dy]) - $slice_area) }]]
}
puts "NOTE  $cells cells, die [um [$die dx]] x [um [$die dy]] um"

# ----------------------------------------------------------------------------
# SRAMs: two columns facing each other, pins toward the middle
# ----------------------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_64x64" } {
    lappend srams $inst
  }
}
set middle [expr { ([tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] xMin }]] + \
                    [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] xMax }]]) / 2 }]
set facing 0
set roomy  0
foreach inst $srams {
  set box   [$inst getBBox]
  set pin   [[$inst findITerm rdata_out\[0\]] getBBox]
  set west  [expr { [$box xMax] < $middle }]
  if { $west } {
    set faces [expr { [$pin xMax] == [$box xMax] && [$inst getOrient] == "MY" }]
  } else {
    set faces [expr { [$pin xMin] == [$box xMin] && [$inst getOrient] == "R0" }]
  }
  incr facing $faces

  # A soft keep-out must run along the pin edge for hold buffers.
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { [$blockage isSoft] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] && \
         (($west && [$area xMin] == [$box xMax]) || (!$west && [$area xMax] == [$box xMin])) } {
      incr roomy
      break
    }
  }
}
check [expr { [llength $srams] > 0 && $facing == [llength $srams] }] \
  "SRAM orientation: $facing of [llength $srams] face the logic between the columns"
check [expr { $roomy == [llength $srams] }] \
  "SRAM keep-outs: $roomy of [llength $srams] have room for hold buffers at their pins"

# No standard cell inside a hard keep-out.
set intruders 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { ![$inst isBlock] && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && \
         [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin] } {
      incr intruders
    }
  }
}
check [expr { $intruders == 0 }] "hard keep-outs: $intruders cells inside"

# ----------------------------------------------------------------------------
# Pins and slices
# ----------------------------------------------------------------------------
set signals [lmap bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  $bterm getName
}]

if { $design == "jdu_slice" } {
  set off [off_edge $signals south]
  check [expr { [llength $off] == 0 }] \
    "pin sides: [llength $off] of [llength $signals] signal pins off the south edge"

  set ordered 1
  for { set lane 0 } { $lane < 15 } { incr lane } {
    set this [x_range [lane_ports $lane lane_grant lane_enqueue lane_held lane_head]]
    set next [x_range [lane_ports [expr { $lane + 1 }] lane_grant lane_enqueue lane_held lane_head]]
    if { [lindex $this 1] >= [lindex $next 0] } {
      set ordered 0
    }
  }
  check $ordered "lane order: lane ports west to east in lane order"

  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  check [expr { [lsort -unique $supply_layers] == "M6" }] \
    "supply pins on [lsort -unique $supply_layers] (M6)"

} else {
  set slices {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "jdu_slice" } {
      lappend slices [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set by_name [lsort -dictionary -index 0 $slices]
  set by_x    [lsort -integer -index 1 $slices]
  set widest  0
  for { set index 1 } { $index < [llength $by_x] } { incr index } {
    set gap [expr { [lindex $by_x $index 1] - [lindex $by_x [expr { $index - 1 }] 2] }]
    set widest [expr { max($widest, $gap) }]
  }
  check [expr { [llength $slices] == 4 && $by_name == $by_x && \
                $widest <= [ord::microns_to_dbu 12] && [$die dx] > [$die dy] }] \
    "slices: [llength $slices] in a row from u_slice0 west, channels up to [um $widest] um (12)"

  set lane_pins [ports lane_]
  set off [off_edge $lane_pins south]
  set ordered 1
  set placed  1
  set previous_end [$die xMin]
  for { set lane 0 } { $lane < 16 } { incr lane } {
    set names [lane_ports $lane lane_issue_valid lane_issue_ready lane_issue_word \
      lane_cpl_valid lane_cpl_ready lane_cpl_word]
    lassign [x_range $names] left right
    lassign [lindex $by_x [expr { $lane / 4 }]] name slice_left slice_right
    if { $left < $previous_end } {
      set ordered 0
    }
    if { $left < $slice_left || $right > $slice_right } {
      set placed 0
    }
    set previous_end $right
  }
  check [expr { [llength $off] == 0 && [llength $lane_pins] == 16 * 68 }] \
    "pin sides: [llength $off] of [llength $lane_pins] lane pins off the south edge"
  check $ordered "lane order: each lane's issue and completion pins together, lane 0 west"
  check $placed "lane pins under the slice that serves the lane"

  set west_pins [ports ingress_ host_cpl_ apb_ core_rst_n]
  set off [off_edge $west_pins west]
  check [expr { [llength $off] == 0 }] \
    "pin sides: [llength $off] of [llength $west_pins] ingress, host, APB and reset pins off the west edge"

  set north_pins [ports scan_ core_clk]
  set off [off_edge $north_pins north]
  set clock_x [[pin_box core_clk] xMin]
  check [expr { [llength $off] == 0 && $clock_x > [lindex $by_x 1 2] && \
                $clock_x < [lindex $by_x 2 1] }] \
    "pin sides: scan and clock pins on the north edge, core_clk between slices 1 and 2"
}

# ----------------------------------------------------------------------------
# Scan chains, traced from each scan_in through buffers
# ----------------------------------------------------------------------------
proc is_buffer { inst } {
  set directions {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      lappend directions [$mterm getIoType]
    }
  }
  return [expr { [lsort $directions] == {INPUT OUTPUT} }]
}

proc scan_sinks { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { $pin == "SI" || ([$inst isBlock] && [string match scan_in* $pin]) } {
        lappend sinks $iterm
      } elseif { [is_buffer $inst] } {
        set output [[$inst getFirstOutput] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  return $sinks
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set threaded 0
set broken   {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set net    [$bterm getNet]
  set length 0
  set blocks {}
  while { 1 } {
    set sinks [scan_sinks $net]
    if { [llength $sinks] != 1 } {
      lappend broken "scan_in\[$index\] after $length flip-flops"
      break
    }
    set sink [lindex $sinks 0]
    if { [string match *dbBTerm* $sink] } {
      if { [$sink getName] != "scan_out\[$index\]" } {
        lappend broken "scan_in\[$index\] ends at [$sink getName]"
      }
      break
    }
    set inst [$sink getInst]
    if { [$inst isBlock] } {
      lappend blocks [$inst getName]
      set pin [string map {scan_in scan_out} [[$sink getMTerm] getName]]
      set net [[$inst findITerm $pin] getNet]
      continue
    }
    incr length
    set net [[$inst findITerm QN] getNet]
    if { $length > $scan_flops || $net == "NULL" } {
      lappend broken "scan_in\[$index\] runs on past every scan flip-flop"
      break
    }
  }
  incr threaded $length
  puts "NOTE  scan_in\[$index\]: $length flip-flops[join [lmap block $blocks { string cat " and " $block }] {}]"
}
if { $scan_flops > 0 } {
  check [expr { [llength $broken] == 0 && $threaded == $scan_flops }] \
    "scan chains: $threaded of $scan_flops scan flip-flops threaded[join [concat {} $broken] {; }]"
} else {
  puts "NOTE  no scan flip-flops"
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
if { [info exists ::env(CHECK_IMAGE)] } {
  save_image -resolution [expr { min(0.2, [ord::dbu_to_microns [$die dx]] / 1600.0) }] \
    -display_option {Rows/* false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(CHECK_IMAGE)
}

puts [expr { $failures ? "FLOORPLAN CHECK FAILED: $failures rules" : "FLOORPLAN CHECK PASSED" }]
exit [expr { $failures > 0 }]
