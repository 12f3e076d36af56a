# ============================================================================
# top_pdn.tcl  Top supply grid, M7 straps and an M8/M9 mesh
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells and the straps over the whole die
# ----------------------------------------------------------------------------
# The slices block M1 to M6, so the M5 and M6 straps stop at their edges;
# M7 crosses them and the mesh above feeds it. The M6 to M7 and M8 to M9
# vias are spread out to keep the kit's cut spacing.
# No signal runs above M7, so M8 and M9 form a dense mesh at the kit's
# wide-metal spacing of 1 um. Its 5 um pitch divides the 50 um bump pitch,
# so that every bump pad covers three M9 straps of its own rail.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.500 -spacing 1.000 -pitch  5.00 -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.500 -spacing 1.000 -pitch  5.00 -offset 0.920
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices: their M6 pins meet the M7 straps
# ----------------------------------------------------------------------------
set slices {}
set srams  {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == $::env(SLICE_MASTER) } {
    lappend slices [[$inst getMaster] getName]
  } elseif { [$inst isBlock] } {
    lappend srams [[$inst getMaster] getName]
  }
}

define_pdn_grid -name slices -macro -cells [lsort -unique $slices]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAMs: a stack from their M4 pins to the M8 mesh
# ----------------------------------------------------------------------------
# The eight chain table macros draw about three quarters of the top's power
# from two 8.4 um columns. Each gets its own M5, M6 and M7 straps: M6 at the
# macro's supply pin pitch, and M7 four to a rail, so that no strap carries
# a macro's current further than a few microns to the mesh. The M5 and M7
# straps keep the same margin from both macro edges, which leaves the pin
# edge of either column free for pin access.
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.200 -offset 0.436
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.480 -pitch 1.536 -offset 0.336
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.536 -pitch 2.160 -offset 0.400
# One row of cuts on each supply pin, whose M4 enclosure sram_vias.tcl
# then lowers to 72 nm inside the pin (the kit's M4.W.3 and V4.M4.EN.1), as
# in the slice's grid.
add_pdn_connect -grid sram -layers {M4 M5} -max_rows 1
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}
