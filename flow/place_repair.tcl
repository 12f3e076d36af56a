# ============================================================================
# place_repair.tcl  Setup repair of the placed cells
# ============================================================================

# The flow repairs setup again only once the clock tree stands. The top's
# long nets (the synchronous reset and the lane words along the spine) need
# buffers sized for timing, not for slew alone, before the placement can be
# judged, so setup is repaired here ahead of detailed placement.

# As on the later stages, scan_en is held low and the scan inputs are left
# out (flow/repair_modes.tcl): repaired at the full rate, scan_en's fan-out
# took 566 buffers at the top (run T25).
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_in*]
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
unset_path_exceptions -setup -from [get_ports scan_in*]
unset_case_analysis [get_ports scan_en]
