# ============================================================================
# jdu_slice.sdc  Flow slice constraints for synthesis and layout
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {![info exists core_period]} {
    set core_period 1111
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# The flow sources this file again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Boundary budgets
# ----------------------------------------------------------------------------
# Each boundary signal runs between a register in the slice and one at the
# top, and the top's part crosses the spine, up to about 400 um to the far
# lanes. A port that meets a register at once gives the top 60% of the
# function period (667 ps), and the slice keeps 411 ps after uncertainty.
# A lane grant drives the queue's read pointer, fill count and head
# register through the head multiplexer and the pointer logic, so it splits
# the period evenly (555 ps outside), which still covers the arbiter
# register and three slices of spine at the top.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set registered_in  [delete_from_list [all_inputs -no_clocks] [get_ports {lane_grant* scan_en scan_in*}]]
set registered_out [delete_from_list [all_outputs] [get_ports scan_out*]]

set_input_delay  {*}$core -max 667 $registered_in
set_input_delay  {*}$core -min 0   $registered_in
set_output_delay {*}$core -max 667 $registered_out
set_output_delay {*}$core -min 0   $registered_out

set_input_delay  {*}$core -max 555 [get_ports lane_grant*]
set_input_delay  {*}$core -min 0   [get_ports lane_grant*]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The same 60% split as the registered ports.
set_input_delay  {*}$core -max 667 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 667 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
