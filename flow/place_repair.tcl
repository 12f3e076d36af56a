# ============================================================================
# place_repair.tcl  Setup repair of the placed cells
# ============================================================================

# The flow repairs setup again only once the clock tree stands. The top's
# long nets (the synchronous reset and the lane words along the spine) need
# buffers sized for timing, not for slew alone, before the placement can be
# judged, so setup is repaired here ahead of detailed placement.

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
