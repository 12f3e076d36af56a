# ============================================================================
# write_views.tcl  Abstract or one corner's timing view of a routed block
# ============================================================================

# A session holds one corner only: with several loaded, every view takes the
# slow corner's clock-to-output, which hides hold at the top. VIEW_CORNER
# names the corner, or is "lef" for the abstract.

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)

# Inputs, by default the flow's own results
proc view_input { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $::env(RESULTS_DIR)/$default
}
set odb_file [view_input VIEW_ODB 6_final.odb]

if { $corner == "lef" } {
  read_db $odb_file
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $odb_file

set sdc_input [view_input VIEW_SDC  6_final.sdc]
set spef_file [view_input VIEW_SPEF 6_final.spef]
set work      [expr { [info exists ::env(VIEW_WORK)] ? $::env(VIEW_WORK) : $views }]

# The top applies its own driving cells, derates and uncertainty to the
# view's arcs, so they are taken out here to avoid counting them twice. A
# driving cell on the clock port would also enter every arc.
set sdc_file [open $sdc_input]
set lines    [split [read $sdc_file] "\n"]
close $sdc_file
set lines [lsearch -all -inline -not -regexp $lines \
  {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty)}]
file mkdir $work
set sdc_file [open $work/${design}_$corner.sdc w]
puts $sdc_file [join $lines "\n"]
close $sdc_file
read_sdc $work/${design}_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

# The model carries no source latency; the top's tree supplies it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
