# ============================================================================
# check_slvt_share.tcl  Share of SLVT cells in a level
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block     [ord::get_db_block]
set design    [$block getName]
set limit_pct 25.0

# Standard cells only: macros, hardened blocks, taps, fillers and decaps
# are left out of both counts.
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
    continue
  }
  set name [$master getName]
  if { ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] } {
    puts "FAIL slvt share $design: cell $name has no flavour"
    exit 1
  }
  incr cells
  if { $flavour == "SL" } {
    incr slvt
  }
}
if { $cells == 0 } {
  puts "FAIL slvt share $design: no standard cells"
  exit 1
}

set share [expr { 100.0 * $slvt / $cells }]
puts [format "FIGURE slvt_share_%s_pct %.2f" $design $share]
set verdict [expr { $share <= $limit_pct ? "PASS" : "FAIL" }]
puts [format "%s slvt share %s: %d of %d cells, %.2f%% (at most %.0f%%)" \
  $verdict $design $slvt $cells $share $limit_pct]
exit [expr { $verdict == "FAIL" }]
