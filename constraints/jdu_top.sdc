# ============================================================================
# jdu_top.sdc  Top level constraints for synthesis and layout
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {![info exists core_period]} {
    set core_period 1111
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period 10000        [get_ports apb_pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
# Port budgets, core_clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Ingress, west edge
set_input_delay  {*}$core -max 500 [get_ports {ingress_valid ingress_job*}]
set_input_delay  {*}$core -min 0   [get_ports {ingress_valid ingress_job*}]
set_output_delay {*}$core -max 500 [get_ports ingress_ready]
set_output_delay {*}$core -min 0   [get_ports ingress_ready]

# Lane issue, south edge
set_input_delay  {*}$core -max 610 [get_ports lane_issue_ready*]
set_input_delay  {*}$core -min 0   [get_ports lane_issue_ready*]
set_output_delay {*}$core -max 610 [get_ports {lane_issue_valid* lane_issue_word*}]
set_output_delay {*}$core -min 0   [get_ports {lane_issue_valid* lane_issue_word*}]

# Lane completion, south edge
set_input_delay  {*}$core -max 610 [get_ports {lane_cpl_valid* lane_cpl_word*}]
set_input_delay  {*}$core -min 0   [get_ports {lane_cpl_valid* lane_cpl_word*}]
set_output_delay {*}$core -max 610 [get_ports lane_cpl_ready*]
set_output_delay {*}$core -min 0   [get_ports lane_cpl_ready*]

# Host completion, west edge
set_input_delay  {*}$core -max 445 [get_ports host_cpl_ready]
set_input_delay  {*}$core -min 0   [get_ports host_cpl_ready]
set_output_delay {*}$core -max 445 [get_ports {host_cpl_valid host_cpl_word*}]
set_output_delay {*}$core -min 0   [get_ports {host_cpl_valid host_cpl_word*}]

# Scan, north edge. The inputs are static in function mode and shift at
# 10 ns, so the tester side takes 100 ps and the first flip-flop of a chain
# may stand anywhere on the die. Outputs keep 40% of the function period.
set_input_delay  {*}$core -max 100 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 444 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Port budgets, apb_pclk
# ----------------------------------------------------------------------------
set apb [at_mean_arrival apb_pclk]

set_input_delay  {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$apb -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]

# ----------------------------------------------------------------------------
# Crossings and resets
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every APB to core path ends in a two-flop
# synchronizer or in a word held until the handshake returns, so one core
# period bounds it and it has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# No hold check on the same paths, which are asynchronous.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# The same holds for the acknowledge, the status word and the reset flag
# that go from the core to the APB side.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# No hold check on the same paths, which are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# Both reset inputs are asynchronous and reach only the clear of the first
# stage of a reset synchronizer in each domain, so one core period bounds
# them.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
# No hold or removal check on the same paths, which are asynchronous.
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
