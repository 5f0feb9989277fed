# Artesian-XBAR top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000                   # twice the top's own estimate of 10,000

[limits]
ir_drop_pct = 2.5               # top share of the 3% per rail; each partition has 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["egr_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_port_gbps"      # FIGURE port_gbps from the workload run
min = 64.0

# OUTLINE, FROM RTL FREEZE
# Slices at 46% and the ingress partition at 48% on the routed cell areas at freeze, with the
# top's channels, margins and east strip: about 196,000 um2 for either slice shape.
[[goal]]
figure = "die_area_um2"
max = 198000
