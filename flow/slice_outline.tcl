# ============================================================================
# slice_outline.tcl  Square slice outline sized from its netlist
# ============================================================================

# The flow's own sizing counts neither the scan flip-flops that replace the
# plain ones nor the taps, so the outline is computed here from the netlist
# and handed to the flow as a die and core area.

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

# ----------------------------------------------------------------------------
# Areas in the netlist
# ----------------------------------------------------------------------------
set cell_area    0.0
set macro_area   0.0
set scan_extra   0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if { [$master isBlock] } {
    set macro_area   [expr { $macro_area + $width * $height }]
    set macro_height $height
    continue
  }
  set cell_area [expr { $cell_area + $width * $height }]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_width  [ord::dbu_to_microns [$scan_master getWidth]]
    set scan_extra  [expr { $scan_extra + ($scan_width - $width) * $height }]
  }
}

# ----------------------------------------------------------------------------
# Core side at the target utilization, taps included
# ----------------------------------------------------------------------------
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set tap_master  [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area    [expr { [ord::dbu_to_microns [$tap_master getWidth]] * $row_height }]
set used_area   [expr { $cell_area + $scan_extra + $macro_area }]

# Taps stand at both row ends and every TAP_DISTANCE microns between them.
set side [expr { sqrt($used_area / $utilization) }]
set taps [expr { ($side / $row_height) * ($side / $::env(TAP_DISTANCE) + 2) }]
set side [expr { sqrt(($used_area + $taps * $tap_area) / $utilization) }]

# Two macros stacked on each side edge, with room left for rows between.
set least_side [expr { 2 * $macro_height + 2.0 }]
if { $side < $least_side } {
  set side $least_side
}

set sites [expr { int(ceil($side / $site_width)) }]
set rows  [expr { int(ceil($side / $row_height)) }]

# ----------------------------------------------------------------------------
# Die and core on the site grid
# ----------------------------------------------------------------------------
set margin_x [expr { round($::env(CORE_MARGIN) / $site_width) * $site_width }]
set margin_y [expr { round($::env(CORE_MARGIN) / $row_height) * $row_height }]
set core_width  [expr { $sites * $site_width }]
set core_height [expr { $rows * $row_height }]
set die_width   [expr { $core_width + 2 * $margin_x }]
set die_height  [expr { $core_height + 2 * $margin_y }]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
unset ::env(CORE_UTILIZATION)

utl::report [format "Slice outline: cells %.1f um2, scan %.1f um2, macros %.1f um2" \
  $cell_area $scan_extra $macro_area]
utl::report [format "Slice outline: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]
