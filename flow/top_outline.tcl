# ============================================================================
# top_outline.tcl  Top outline from the slice size and the plan
# ============================================================================

# From west to east the core holds the west block and the four slices with
# channels between them. The slices stand flush with the north edge of the
# core, above the spine.

set db    [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set slice [$db findMaster $::env(SLICE_MASTER)]
set slice_width  [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------
set margin_x [expr { round($::env(CORE_MARGIN) / $site_width) * $site_width }]
set margin_y [expr { round($::env(CORE_MARGIN) / $row_height) * $row_height }]

set spine_rows  [expr { int(ceil($::env(SPINE_HEIGHT) / $row_height)) }]
set slice_rows  [expr { int(ceil($slice_height / $row_height)) }]
set core_height [expr { ($spine_rows + $slice_rows) * $row_height }]

set slices_width [expr { 4 * $slice_width + 3 * $::env(SLICE_CHANNEL) }]
set core_sites   [expr { int(ceil(($::env(WEST_BLOCK_WIDTH) + $slices_width) / $site_width)) }]
set core_width   [expr { $core_sites * $site_width }]

set die_width  [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

utl::report [format "Top outline: slice %.3f x %.3f um, core %.3f x %.3f um, die %.3f x %.3f um" \
  $slice_width $slice_height $core_width $core_height $die_width $die_height]
