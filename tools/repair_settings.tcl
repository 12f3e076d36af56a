# ============================================================================
# repair_settings.tcl  Port buffers kept through the top's repairs
# ============================================================================

# The setting stays in the database for every later step. Sign-off asks for
# a buffer at every port that switches, and setup repair had taken out those
# of core_rst_n and scan_in[3].
set_opt_config -keep_port_buffers 1
