# ============================================================================
# cts_prepare.tcl  SRAM clock pins set aside, fences lifted
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers beside them. Their clock pins are taken off
# the clock net here and hung on the register tree once it stands
# (cts_repair.tcl, in the same session). An SRAM port behind a gate of its
# own keeps its pin on the gate, and the gate's clock input is set aside
# instead. Left on the tree, the top's SRAM gates drew delay chains of some
# 700 buffers (layout T39), and on a leaf net they clocked the SRAMs as
# late as the gated registers, which took 370 more hold buffers on the
# slice's write data (layout S27).
set ::sram_clock_pins {}
set ::sram_gate_pins  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || \
       ([info exists ::env(SLICE_MASTER)] && [$master getName] == $::env(SLICE_MASTER)) } {
    continue
  }
  foreach lib_pin [get_lib_pins -of_objects [get_lib_cells */[$master getName]]] {
    if { ![get_property $lib_pin is_clock] } {
      continue
    }
    set iterm [$inst findITerm [get_name $lib_pin]]
    set net   [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      set gate_clock [[$driver getInst] findITerm CLK]
      if { [$gate_clock getNet] != "NULL" } {
        lappend ::sram_gate_pins $gate_clock [[$gate_clock getNet] getName]
        $gate_clock disconnect
      }
      continue
    }
    lappend ::sram_clock_pins $iterm [$net getName]
    $iterm disconnect
  }
}
utl::report "CTS prepare: [expr { [llength $::sram_clock_pins] / 2 }] SRAM clock pins and [expr { [llength $::sram_gate_pins] / 2 }] SRAM gates set aside"

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------
# The platform's estimate for clock wires (51 ohm/um) is far above the M5
# and M6 wires that the tree takes.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# Fences only steer global placement. Clock and repair buffers join no
# group, so with the fences left in, legalization would push every new
# buffer that stands in one out to the free rows.
set fences [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
if { $fences > 0 } {
  utl::report "CTS prepare: $fences fences lifted"
}
