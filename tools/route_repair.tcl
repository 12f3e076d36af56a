# ============================================================================
# route_repair.tcl  laypnr's repair of the routed top
# ============================================================================

# Two rounds of the flow's own repair on extracted wires left 93 pins over
# the slew limit and setup 94 ps short (run T23): each round's buffers went
# into the crowded spine beside the slices' lower edges, and the next
# detailed route took their 20 to 40 um nets round it on 190 to 300 um of
# wire. laypnr's routed repair undoes a round that leaves things worse,
# routes late long nets again on faster layers first, and goes on while
# limits or a narrow miss close, within one budget of routing time.
#
# Hold keeps the earlier repairs' margin (HOLD_SLACK_MARGIN, 15 ps, which
# this stage does not see), at the ends that miss it alone. Setup keeps
# 10 ps. The 30 ps kept before covered the
# flat read of the lane grants on the flow's extraction (run T24: -0.3 ps
# flat against +19.5 ps at sign-off). The flat checks now read sign-off's
# extraction, and on T25 the flow's final setup slack, sign-off's and the
# flat read lay within 0.5 ps of each other (+30.2, +30.7 and +30.3 ps), so
# 10 ps is left for the extraction alone.
# Setup is repaired as sign-off reads function mode: the paths from
# scan_en and the scan inputs are left out, since function mode holds
# scan_en low and shift runs at 10 ns. Hold is repaired in both modes.
set_false_path -setup -from [get_ports {scan_en scan_in*}]
repair_routed_timing \
  -setup_margin 10 \
  -hold_margin  15 \
  -hold_args    [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args   [list -droute_time_limit 3000 -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt] \
  -more_rounds
unset_path_exceptions -setup -from [get_ports {scan_en scan_in*}]
