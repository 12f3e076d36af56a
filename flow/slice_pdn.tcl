# ============================================================================
# slice_pdn.tcl  Slice supply grid with its pins on M6
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells: M1 and M2 rails, M5 and M6 straps
# ----------------------------------------------------------------------------
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The offset puts an M5 strap about 1 um from the inner edge of each macro
# column, where the SRAM clock buffers stand at the end of their rows. On
# the 89.1 um core the old offset (0.300) left them 3.7 um from the nearest
# strap, and sign-off read 0.75% of drop there (limit 0.5%).
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 3.820
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs: M5 straps down to their M4 supply pins
# ----------------------------------------------------------------------------
# Each macro counts as 1.2 mW, and the slice's share of the drop is 0.5%.
# Straps of 0.120 um over the macros left 0.515% at their supply pins.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isBlock] } {
    lappend srams [[$inst getMaster] getName]
  }
}

define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.300
# One row of cuts on each supply pin: sram_vias.tcl then lowers each via's
# M4 enclosure to 72 nm inside the pin, which leaves the cut 36 nm and
# 12 nm of M4. With the stock two rows the lower cut keeps only 7 nm at the
# pin's bottom edge, which the kit's V4.M4.EN.1 (11 nm) fails once the
# enclosure is no longer the pin's own 96 nm.
add_pdn_connect -grid sram -layers {M4 M5} -max_rows 1
add_pdn_connect -grid sram -layers {M5 M6}
