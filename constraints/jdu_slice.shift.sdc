# ============================================================================
# jdu_slice.shift.sdc  Flow slice constraints in scan shift mode
# ============================================================================

set core_period 10000

# Shift mode holds the scan shift enable high.
set_case_analysis 1 [get_ports scan_en]

source constraints/jdu_slice.sdc
