# ============================================================================
# grt_settings.tcl  Settings of the top's repair on global routes
# ============================================================================

# laypnr's cures of nets that neighbours throw put a buffer on every net
# into or over a slice once the wires are routed, which no limit asks for:
# repair_design added 34,256 buffers and the spine overflowed. With them
# off it added 539, for slew alone. The setting stays in the database.
set_signoff_parts -noise_cures 0

# The repair on global routes stopped with ends that miss by a few tens of
# ps and room left over, so it closes every end within reach. Area keeps the
# router's default price: at 20% of area for 1% of period the repair put
# 5,187 buffers into the routed top (run T25).
set_opt_config -close_reachable 1
