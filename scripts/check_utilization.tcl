# ============================================================================
# check_utilization.tcl  Slice utilization against its plan
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block   [ord::get_db_block]
set design  [$block getName]
set stage   $::env(UTILIZATION_STAGE)
set planned 52.0
set band    1.0

# Cells, taps and macros count, fillers and decaps do not.
set used  0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE_SPACER" } {
    continue
  }
  set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
  incr cells
}
set core      [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
if { $cells == 0 || $core_area <= 0 } {
  puts "FAIL utilization $design: no cells or no core"
  exit 1
}

set dbu         [$block getDbUnitsPerMicron]
set utilization [expr { 100.0 * $used / $core_area }]
puts [format "FIGURE utilization_%s_%s_pct %.2f" $design $stage $utilization]

# The plan holds at the floorplan, with scan flip-flops and taps. The
# routed figure is reported beside it.
if { $stage ne "floorplan" } {
  puts [format "PASS utilization %s: %.2f%% %s, reported only" $design $utilization $stage]
  exit 0
}
puts [format "core side at %.0f%%: %.3f um" $planned [expr { sqrt($used / ($planned / 100.0)) / $dbu }]]
set verdict [expr { abs($utilization - $planned) <= $band ? "PASS" : "FAIL" }]
puts [format "%s utilization %s: %.2f%% of %.1f um2 at the floorplan (%.0f%% planned, within %.0f point)" \
  $verdict $design $utilization [expr { $core_area / $dbu ** 2 }] $planned $band]
exit [expr { $verdict == "FAIL" }]
