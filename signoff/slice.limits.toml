# Artesian-XBAR egress slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                   # twice the slice estimate of 24,000

[limits]
ir_drop_pct = 0.5               # partition share of the 3% per rail; the top has 2.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# MACRO POWER
[power.macro_mw]
fakeram7_64x256 = 3.5           # each cell bank
fakeregfile_64x64 = 1.5         # each timestamp macro
