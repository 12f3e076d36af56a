# ============================================================================
# write_spef.tcl  Parasitics of a routed level at one extraction corner
# ============================================================================

# The routed level as DEF on its LEFs
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# The kit's technology LEF gives the cuts no resistance; its RC script does,
# in the units of its libraries, which one library sets.
read_liberty $::env(RC_UNITS_LIB)
source $::env(RC_FILE)

define_process_corner -ext_model_index $::env(RC_MODEL_INDEX) $::env(RC_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
