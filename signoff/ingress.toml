include = "signoff/ingress.limits.toml"
design = "designs/ingress.json"

[files]
synth = "build/ingress/synth.v"
def = "build/ingress/final.def"
gds = "build/ingress/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ingress.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ingress.sdc"]

# MACROS
# The partition has no macros, but the bench runs the whole plane and needs the slices' models.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*.src_req", "*.dst_ack", "*.dst_loaded"]
reason = "request, acknowledge and reload request of the configuration handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["*.src_hold"]
reason = "the ring side holds the set while its request is high, and the core loads it on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each asserted at once and released through two flops of its own clock"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and scan_out is tied low in the RTL"

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["dep_*", "row_total_*", "col_occ_*", "time_*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["bus_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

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
