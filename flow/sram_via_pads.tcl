# ============================================================================
# sram_via_pads.tcl  M4 pads under the SRAMs' supply vias
# ============================================================================

# The SRAM's supply pins are M4 stripes 96 nm tall, and its GDS is empty, so
# in the merged GDS the M4 enclosure of each M4 to M5 supply via stands
# alone, 96 nm tall. The kit's rule M4.W.3 forbids an M4 width in y that is
# an even multiple of the minimum (24 nm). Each such enclosure therefore
# gets a pad on the same net, 24 nm taller at its top edge: the merged M4
# shape is 120 nm tall (five times the minimum), its edges stay on the 24 nm
# grid (M4.AUX.1), and it stays 648 nm from the next stripe of the other
# supply (M4.S.1 asks 24 nm). The grid puts one row of cuts on each pin
# (slice_pdn.tcl), so each cut keeps 36 nm and 60 nm of M4 at its bottom
# and top edges (V4.M4.EN.1 asks 11 nm on two opposite sides). Run after
# the grid is built (POST_PDN_TCL).

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m4    [$tech findLayer M4]
set grow  [expr { 24 * [$tech getDbUnitsPerMicron] / 1000 }]

# Outlines of the SRAM instances
set srams {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    lappend srams [$inst getBBox]
  }
}

proc over_sram { srams x1 y1 x2 y2 } {
  foreach box $srams {
    if { $x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax] } {
      return 1
    }
  }
  return 0
}

set pads 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set found {}
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      foreach shape [$sbox getViaBoxes] {
        if { [$shape getTechLayer] != $m4 } {
          continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        if { [over_sram $srams $x1 $y1 $x2 $y2] && ($y2 - $y1) % (2 * $grow) == 0 } {
          lappend found [list $x1 $y1 $x2 [expr { $y2 + $grow }]]
        }
      }
    }
    foreach box $found {
      lassign $box x1 y1 x2 y2
      odb::dbSBox_create $swire $m4 $x1 $y1 $x2 $y2 STRIPE
      incr pads
    }
  }
}
if { $pads == 0 } {
  utl::error FLW 4 "SRAM via pads: no M4 supply via over an SRAM was found"
}
utl::report "SRAM via pads: $pads M4 pads, 24 nm above the supply vias over the SRAMs"
