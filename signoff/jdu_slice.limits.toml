# Qatar-JDU flow slice: limits of the specification
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 24,000 cells
cells = 48000

# Core clock, 900 MHz in function, 100 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# The slice's share of the 2% drop per rail
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.2

# Outline at RTL freeze: 98.7 um square, 52% utilization of its core
[[goal]]
figure = "die_area_um2"
max = 9750
