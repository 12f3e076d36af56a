# ============================================================================
# sram_vias.tcl  SRAM supply vias with an M4 enclosure of a legal height
# ============================================================================

# The SRAM's supply pins are M4 stripes 96 nm tall, and its GDS is empty, so
# in the merged GDS the M4 enclosure of each M4 to M5 via of the SRAM grid
# stands alone, at the pin's height. The kit's rule M4.W.3 forbids an M4
# width in y that is an even multiple of the minimum (24 nm). Each such via
# is therefore replaced by a copy whose M4 enclosure is 24 nm lower at its
# top edge: 72 nm tall (three times the minimum), inside the pin, so that
# nothing is drawn over the SRAM's M4 obstruction, with its edges on the
# 24 nm grid (M4.AUX.1). The grid puts one row of cuts on each pin
# (slice_pdn.tcl), so the cut keeps 36 nm and 12 nm of M4 at the bottom and
# top (V4.M4.EN.1 asks 11 nm on two opposite sides). Run after the grid is
# built (POST_PDN_TCL).

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m4    [$tech findLayer M4]
set min_width [expr { 24 * [$tech getDbUnitsPerMicron] / 1000 }]
set min_enclosure [expr { 11 * [$tech getDbUnitsPerMicron] / 1000 }]

# Outlines of the SRAM instances
set srams {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    lappend srams [$inst getBBox]
  }
}

proc over_sram { srams x y } {
  foreach box $srams {
    if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
      return 1
    }
  }
  return 0
}

# M4 box of a via, or "" when its bottom layer is not M4
proc m4_box { via m4 } {
  if { [$via getBottomLayer] != $m4 } {
    return ""
  }
  foreach box [$via getBoxes] {
    if { [$box getTechLayer] == $m4 } {
      return $box
    }
  }
  return ""
}

# Copy of a via with its M4 box lowered by one minimum width at the top
proc lowered_via { block via m4 min_width min_enclosure } {
  set copy [odb::dbVia_create $block "[$via getName]_m4_low"]
  set m4_top ""
  set cut_top ""
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set y_max [$box yMax]
    if { $layer == $m4 } {
      set y_max [expr { $y_max - $min_width }]
      set m4_top $y_max
    } elseif { [$layer getType] == "CUT" } {
      set cut_top [expr { $cut_top == "" ? $y_max : max($cut_top, $y_max) }]
    }
    odb::dbBox_create $copy $layer [$box xMin] [$box yMin] [$box xMax] $y_max
  }
  if { $m4_top == "" || $cut_top == "" || $m4_top - $cut_top < $min_enclosure } {
    utl::error FLW 5 "SRAM vias: [$via getName] leaves its cut too close to the lowered M4"
  }
  return $copy
}

set replaced 0
set copies [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set found {}
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] || [$sbox getBlockVia] == "NULL" } {
        continue
      }
      set via [$sbox getBlockVia]
      set box [m4_box $via $m4]
      if { $box == "" || ([$box yMax] - [$box yMin]) % (2 * $min_width) != 0 } {
        continue
      }
      lassign [$sbox getViaXY] x y
      if { [over_sram $srams $x $y] } {
        lappend found [list $sbox $via $x $y [$sbox getWireShapeType]]
      }
    }
    foreach item $found {
      lassign $item sbox via x y shape
      set name [$via getName]
      if { ![dict exists $copies $name] } {
        dict set copies $name [lowered_via $block $via $m4 $min_width $min_enclosure]
      }
      odb::dbSBox_create $swire [dict get $copies $name] $x $y $shape
      odb::dbSBox_destroy $sbox
      incr replaced
    }
  }
}
if { $replaced == 0 } {
  utl::error FLW 4 "SRAM vias: no M4 supply via over an SRAM was found"
}
utl::report "SRAM vias: $replaced M4 to M5 vias over the SRAMs with a 72 nm M4 enclosure"
