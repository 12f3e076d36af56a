# ============================================================================
# tapcell.tcl  Well taps, end caps and rows cut around macros
# ============================================================================

# Row pieces under 14 um, such as those in the channels between slices, get
# no tap, so they are dropped rather than left to hold untapped cells.

tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width  14
