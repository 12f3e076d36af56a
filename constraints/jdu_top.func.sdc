# ============================================================================
# jdu_top.func.sdc  Top level constraints in function mode
# ============================================================================

# Function mode holds the scan shift enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/jdu_top.sdc
