# ============================================================================
# macros.tcl  SRAM columns, slices and their keep-outs
# ============================================================================

# Both levels hold their SRAMs in two facing columns flush with the north
# edge of the core: the west column is mirrored so that its pins face east,
# and the east column faces west. Instance names sort by way or bank, and
# the first half goes west, top to bottom. The top also places its slices.

set block       [ord::get_db_block]
set core        [$block getCoreArea]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set sram_master fakeregfile_64x64

proc instances_of { master_name } {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      dict set found [$inst getName] $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# One column, and room for hold buffers along its pin edge
# ----------------------------------------------------------------------------
# Every SRAM input needs some 50 ps of hold at each corner, about five
# buffers. A soft blockage keeps global placement off a strip along the pin
# edge that holds them at 70% density, and lets the later repairs in.

proc place_column { insts x orient } {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set master [[lindex $insts 0] getMaster]
  set width  [$master getWidth]
  set pitch  [expr { int(ceil([$master getHeight] / double($row_height))) * $row_height }]

  set y      [expr { [$core yMax] - $pitch }]
  set inputs 0
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -orientation $orient \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set y [expr { $y - $pitch }]

    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver != "NULL" && \
           [string match *TIE* [[[$driver getInst] getMaster] getType]] } {
        continue
      }
      incr inputs
    }
  }

  set buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
  set area   [expr { double([$buffer getWidth]) * [$buffer getHeight] }]
  set length [expr { [llength $insts] * $pitch }]
  set room   [expr { int(ceil(5 * $inputs * $area / (0.7 * $length))) }]
  set top    [$core yMax]
  set bottom [expr { $top - $length }]
  if { $orient == "MY" } {
    set blockage [odb::dbBlockage_create $block [expr { $x + $width }] $bottom \
      [expr { $x + $width + $room }] $top]
  } else {
    set blockage [odb::dbBlockage_create $block [expr { $x - $room }] $bottom $x $top]
  }
  $blockage setSoft

  utl::report "Macros: column of [llength $insts] at\
    [format %.3f [ord::dbu_to_microns $x]] um ($orient), $inputs inputs,\
    [format %.2f [ord::dbu_to_microns $room]] um kept for hold buffers"
}

# ----------------------------------------------------------------------------
# Slices in a row, flush with the east and north edges (top only)
# ----------------------------------------------------------------------------
set west_end [$core xMax]

if { [info exists ::env(SLICE_MASTER)] } {
  set slices [instances_of $::env(SLICE_MASTER)]
  set names  [lsort -dictionary [dict keys $slices]]
  set master [[dict get $slices [lindex $names 0]] getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set step   [expr { $width + [ord::microns_to_dbu $::env(SLICE_CHANNEL)] }]

  # Origins stay on a common multiple of the site and of the M5 pitch, so
  # that the slices' pins stand on the top's tracks.
  set grid [ord::microns_to_dbu 0.432]
  set y    [expr { [$core yMax] - $height }]
  set y    [expr { $y - ($y - [$core yMin]) % $row_height }]

  set index 0
  set slice_boxes {}
  foreach name $names {
    set x [expr { [$core xMax] - $width - (3 - $index) * $step }]
    set x [expr { $x - $x % $grid }]
    place_macro -macro_name $name -location \
      [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if { $index > 0 } {
      odb::dbBlockage_create $block $previous_end $y $x [$core yMax]
    }
    if { $index == 0 } {
      set west_end $x
    }
    set previous_end [expr { $x + $width }]
    lappend slice_boxes [list $x [expr { $x + $width }]]
    incr index
  }
  utl::report "Macros: [llength $names] slices, channels held clear of cells"

  # --------------------------------------------------------------------------
  # Unit fences
  # --------------------------------------------------------------------------
  # The completion pipelines, ingress, chain table, registers and the APB
  # side's reset synchronizers are fenced into the west block between the
  # SRAM columns. The core reset synchronizer stays free, since its reset
  # reaches every ready output of the die within the cycle.
  # Each lane's FIFO, arbiter and completion skid, and each group's registers
  # and gates, are fenced into the spine under the slice that serves them.
  # Left free, the pipelines stretched along the spine towards their group
  # registers, and the spine units slid west after them. A fence is closed to
  # all other cells, so free rows are left for glue logic and buffers: a
  # channel down the middle of the west block, a band under the slices, and
  # the spine under the channels between slices.
  set column_width [[[lindex [dict values [instances_of $sram_master]] 0] getMaster] getWidth]
  set room    [ord::microns_to_dbu 2.0]
  set channel [ord::microns_to_dbu 4.0]
  set band    [ord::microns_to_dbu 5.0]
  set left    [expr { $column_width + $room }]
  set left    [expr { [$core xMin] + $left + $site_width - $left % $site_width }]
  set right   [expr { [lindex $slice_boxes 0 0] - $column_width - $room }]
  set right   [expr { $right - ($right - [$core xMin]) % $site_width }]
  set middle  [expr { ($left + $right) / 2 }]
  set middle  [expr { $middle - ($middle - [$core xMin]) % $site_width }]
  set spine_top [expr { $y - $band - ($y - $band - [$core yMin]) % $row_height }]

  set boxes [dict create west [list \
    [list $left [$core yMin] [expr { $middle - $channel / 2 }] [$core yMax]] \
    [list [expr { $middle + $channel / 2 }] [$core yMin] $right [$core yMax]]]]
  for { set index 0 } { $index < 4 } { incr index } {
    lassign [lindex $slice_boxes $index] slice_left slice_right
    dict set boxes spine$index [list [list $slice_left [$core yMin] $slice_right $spine_top]]
  }

  set groups [dict create]
  dict for {name box_list} $boxes {
    set region [odb::dbRegion_create $block $name]
    foreach box $box_list {
      odb::dbBox_create $region {*}$box
    }
    dict set groups $name [odb::dbGroup_create $region $name]
  }

  # Units by name
  set fence_of [dict create]
  set free {}
  foreach inst [$block getInsts] {
    if { [$inst isBlock] } {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if { [regexp {^u_(ingress|chain_table|regs|apb_reset_sync|core_reset_apb_sync|apb_reset_core_sync)\.|^u_cpl_path\.(g_pipe\[\d+\]|u_host)\.} $name] } {
      dict set fence_of $inst west
    } elseif { [regexp {^u_(lane_xbar|cpl_path)\.g_lane\[(\d+)\]\.} $name -> unit lane] } {
      dict set fence_of $inst spine[expr { $lane / 4 }]
    } elseif { [regexp {^u_(lane_xbar|cpl_path)\.g_(group|gate)\[(\d+)\]\.} $name -> unit kind index] } {
      dict set fence_of $inst spine$index
    } else {
      lappend free $inst
    }
  }

  # Glue logic that synthesis merged across unit borders joins the fence
  # that most of its neighbours are in, over nets of up to 16 pins.
  for { set pass 0 } { $pass < 2 } { incr pass } {
    set still_free {}
    foreach inst $free {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 16 } {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if { [dict exists $fence_of $neighbour] } {
            dict incr votes [dict get $fence_of $neighbour]
          }
        }
      }
      if { [dict size $votes] == 0 } {
        lappend still_free $inst
        continue
      }
      dict set fence_of $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    set free $still_free
  }

  set counts [dict create]
  dict for {inst name} $fence_of {
    [dict get $groups $name] addInst $inst
    dict incr counts $name
  }
  set summary {}
  dict for {name count} $counts {
    lappend summary "$count in $name"
  }
  utl::report "Macros: fenced [join $summary {, }], [llength $free] left free"
}

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
set srams [instances_of $sram_master]
set names [lsort -dictionary [dict keys $srams]]
set half  [expr { [llength $names] / 2 }]
set width [[[dict get $srams [lindex $names 0]] getMaster] getWidth]
# At the top the east column stands a halo's width off slice 0: snapped to
# the site grid alone, the two macros' obstructions stood 10 nm apart,
# which the router counts as a spacing fault on M1 to M3.
set east_x [expr { $west_end - $width }]
if { [info exists ::env(SLICE_MASTER)] } {
  set east_x [expr { $east_x - [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)] }]
}
set east_x [expr { $east_x - ($east_x - [$core xMin]) % $site_width }]

place_column [lmap name [lrange $names 0 [expr { $half - 1 }]] { dict get $srams $name }] \
  [$core xMin] MY
place_column [lmap name [lrange $names $half end] { dict get $srams $name }] \
  $east_x R0
