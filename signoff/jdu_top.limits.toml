# Qatar-JDU top level: limits of the specification
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 15,000 cells of the top's own logic
cells = 30000

# Crossings between apb_pclk and core_clk
[timing]
max_delay_ns = 1.111

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Ingress from the adjacent front end
[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Engine lanes across the die
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Host completion
[[timing.port]]
name = ["host_cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# APB, timed against apb_pclk
[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_prdata*", "apb_pready", "apb_pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The top's share of the 2% drop per rail
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.2

# Latency without contention, the rate of every slice, and the peak rate
[[goal]]
figure = "bench_ingress_issue_cycles"
max = 11

[[goal]]
figure = "bench_slice_ops_per_kcycle"
min = 1000

[[goal]]
figure = "bench_peak_issues_per_kcycle"
min = 2000

# Outline at RTL freeze: 486.6 um by 146.1 um, slices in a row, 10 um channels
[[goal]]
figure = "die_area_um2"
max = 71100
