# ============================================================================
# pins.tcl  Signal pins of either level, by edge and order
# ============================================================================

# Slice: every signal pin on the south edge. The operation ports face the
# west block at the west end, and the lane ports follow in lane order, so
# that each lane's head word meets the other slices' words for that lane
# along the spine. The clock enters at the middle.
#
# Top: each lane's issue and completion ports together on the south edge,
# under the slice that serves the lane, lane 0 westmost. Ingress, host
# completion, APB, resets and apb_pclk on the west edge, on M6, since the
# SRAM column along that edge blocks M4. On the north edge, core_clk and
# scan_en in the channel between slices 1 and 2, the middle of the die, and
# each slice's scan ports in the channel west of it, from where they reach
# its south edge. The top's own scan ports and those of slice 0 stand
# between the west block's SRAM columns.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# Port names of a bus, in bit order, or the one scalar port of that name.
proc bus { name } {
  set prefix "$name\["
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if { $port == $name } {
      return [list $name]
    }
    if { [string first $prefix $port] == 0 } {
      lappend bits [string range $port [string length $prefix] end-1]
    }
  }
  return [lmap bit [lsort -integer $bits] { format "%s\[%d\]" $name $bit }]
}

# West edge of the slice that a port reaches through buffers, or -1.
proc slice_of_port { name } {
  set block [ord::get_db_block]
  set nets  [list [[$block findBTerm $name] getNet]]
  set seen  {}
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net == "NULL" || $net in $seen } {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getName] == $::env(SLICE_MASTER) } {
        return [[$inst getBBox] xMin]
      }
      if { [llength [$inst getITerms]] <= 4 } {
        foreach other [$inst getITerms] {
          if { [$other getNet] != "NULL" && [[$other getNet] getSigType] == "SIGNAL" } {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return -1
}

proc lane_bits { name lane } {
  set bits {}
  for { set bit [expr { 32 * $lane }] } { $bit < 32 * $lane + 32 } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spreads pins evenly over a stretch of one edge, on every n-th track of
# the layer, from west to east or from north to south.
proc spread { names layer_name edge from to } {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if { $edge == "west" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set pitch [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
  set step  [expr { int(abs($to - $from) / [llength $names] / $pitch) }]
  if { $step < 2 && [llength $names] > 1 } {
    utl::error FLW 903 "Pins: [llength $names] pins do not fit on the $edge edge\
      between [ord::dbu_to_microns $from] and [ord::dbu_to_microns $to] um"
  }
  set step  [expr { max(2, $step) }]
  set span  [expr { $step * $pitch * ([llength $names] - 1) }]
  set first [expr { ($from + $to - ($to > $from ? $span : -$span)) / 2 }]
  set slot  [lsearch -sorted -integer -bisect $tracks $first]
  if { $to < $from } {
    set step [expr { -$step }]
  }
  foreach name $names {
    set position [ord::dbu_to_microns [lindex $tracks $slot]]
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
      west  { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -force_to_die_boundary
    incr slot $step
  }
}

set placed {}

if { ![info exists ::env(SLICE_MASTER)] } {

  # --------------------------------------------------------------------------
  # Slice
  # --------------------------------------------------------------------------
  foreach name {
    core_rst_n scan_en scan_in scan_out lane_enable
    job_valid job_op job_credit
    cpl_valid cpl_op cpl_credit
    retire_valid retire_result clear_done reject
  } {
    lappend placed {*}[bus $name]
  }
  for { set lane 0 } { $lane < 16 } { incr lane } {
    if { $lane == 8 } {
      lappend placed core_clk
    }
    lappend placed "lane_grant\[$lane\]" "lane_enqueue\[$lane\]" "lane_held\[$lane\]"
    lappend placed {*}[lane_bits lane_head $lane]
  }
  spread $placed M5 south [$core xMin] [$core xMax]

} else {

  # --------------------------------------------------------------------------
  # Top: lanes under their slices
  # --------------------------------------------------------------------------
  set slices {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $::env(SLICE_MASTER) } {
      lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set slices [lsort -integer -index 0 $slices]

  for { set lane 0 } { $lane < 16 } { incr lane } {
    lassign [lindex $slices [expr { $lane / 4 }]] left right
    set quarter [expr { ($right - $left) / 4 }]
    set from    [expr { $left + ($lane % 4) * $quarter }]
    set names [concat \
      "lane_issue_valid\[$lane\]" "lane_issue_ready\[$lane\]" \
      [lane_bits lane_issue_word $lane] \
      "lane_cpl_valid\[$lane\]" "lane_cpl_ready\[$lane\]" \
      [lane_bits lane_cpl_word $lane]]
    spread $names M5 south $from [expr { $from + $quarter }]
    lappend placed {*}$names
  }

  # --------------------------------------------------------------------------
  # Top: west edge, north to south
  # --------------------------------------------------------------------------
  set names {}
  foreach name {
    apb_pclk apb_presetn core_rst_n
    apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
    apb_prdata apb_pready apb_pslverr
    host_cpl_valid host_cpl_ready host_cpl_word
    ingress_valid ingress_ready ingress_job
  } {
    lappend names {*}[bus $name]
  }
  spread $names M6 west [$core yMax] [$core yMin]
  lappend placed {*}$names

  # --------------------------------------------------------------------------
  # Top: north edge
  # --------------------------------------------------------------------------
  set west_column 0
  set east_column [$core xMax]
  foreach inst [$block getInsts] {
    if { [$inst isBlock] && [[$inst getMaster] getName] != $::env(SLICE_MASTER) } {
      if { [$inst getOrient] == "MY" } {
        set west_column [expr { max($west_column, [[$inst getBBox] xMax]) }]
      } else {
        set east_column [expr { min($east_column, [[$inst getBBox] xMin]) }]
      }
    }
  }

  set north [dict create 0 {} 1 {} 2 {} 3 {}]
  foreach name [concat [bus scan_in] [bus scan_out]] {
    set slice [lsearch -index 0 $slices [slice_of_port $name]]
    dict lappend north [expr { max($slice, 0) }] $name
  }
  dict lappend north 2 scan_en core_clk

  spread [dict get $north 0] M5 north $west_column $east_column
  for { set index 1 } { $index < 4 } { incr index } {
    set from [lindex $slices [expr { $index - 1 }] 1]
    set to   [lindex $slices $index 0]
    spread [dict get $north $index] M5 north $from $to
  }
  lappend placed {*}[concat {*}[dict values $north]]
}

# ----------------------------------------------------------------------------
# Every signal port placed once
# ----------------------------------------------------------------------------
set signals 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" } {
    incr signals
  }
}
if { $signals != [llength $placed] || [llength [lsort -unique $placed]] != $signals } {
  utl::error FLW 901 "Pins: $signals signal ports, [llength $placed] placed"
}
utl::report "Pins: [llength $placed] signal pins placed"
