# ============================================================================
# jdu_slice.func.sdc  Flow slice constraints in function mode
# ============================================================================

# Function mode holds the scan shift enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/jdu_slice.sdc
