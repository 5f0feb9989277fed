include = "signoff/xbar.limits.toml"
design = "designs/xbar.json"

[files]
synth = "build/xbar/synth.v"
def = "build/xbar/final.def"
gds = "build/xbar/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/xbar.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# HARDENED PARTITIONS
# Views are named once the partitions are routed; until then the early run takes their RTL ports.
[[macro]]
name = "xbar_slice"

[[macro]]
name = "xbar_ingress"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous resets that only reach the partitions, whose own sign-off checks their synchronizers"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the partitions stitch their chains after global placement, so the scan ports change after synthesis"
