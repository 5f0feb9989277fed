# Artesian-XBAR ingress partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                   # twice the ingress estimate of 19,000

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

