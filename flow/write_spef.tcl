# ============================================================================
# write_spef.tcl  Parasitics of a routed level at one extraction corner
# ============================================================================

read_db $::env(VIEW_ODB)

define_process_corner -ext_model_index $::env(RC_MODEL_INDEX) $::env(RC_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
