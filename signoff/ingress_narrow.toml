include = "signoff/ingress.limits.toml"
design = "designs/ingress.json"

# The narrowed revision: the base netlist on a strip as wide as a slice, placed and routed anew.
[files]
synth = "build/ingress/synth.v"
def = "build/narrow/ingress/final.def"
gds = "build/narrow/ingress/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["eco/ingress_narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/ingress_narrow.sdc"]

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

# The top's west margin brings scan_in[0] to [2] to these pins 106 ps or more after their ports
# at FF, so their minimum is 80 ps (eco/ingress_narrow.sdc, runs/22).
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]"]
modes = ["func"]
input_ns = [0.08, 0.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]"]
modes = ["shift"]
input_ns = [0.08, 4.0]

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

# AGAINST THE BASE
[frozen]
start = "build/ingress/final.def"
keep = ["ports", "logic", "pins", "pin_order"]
except = ["ring_out_valid", "ring_out_data*", "local_time*"]
reason = "the ring-out pins move west with the east edge, at the same heights and in the same order; placement's setup repair remapped the gates in front of local_time[4] to [15] otherwise than in the base, and equiv proves them equal to synthesis"

# NARROWED STRIP
[[goal]]
figure = "utilisation_pct"
max = 54.0
