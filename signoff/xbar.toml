include = "signoff/xbar.limits.toml"
design = "designs/xbar.json"

# The partitions' views: those of the routed layouts, or views-place for an early run.
[vars]
partition_views = "views"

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
# Views of the routed partitions: the abstract, the layout and one Liberty a corner.
[[macro]]
name = "xbar_slice"
lef = "build/slice/$partition_views/xbar_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/$partition_views/xbar_slice_slow.lib", typical = "build/slice/$partition_views/xbar_slice_typical.lib", fast = "build/slice/$partition_views/xbar_slice_fast.lib" }

[[macro]]
name = "xbar_ingress"
lef = "build/ingress/$partition_views/xbar_ingress.lef"
gds = "build/ingress/final.gds"
lib = { slow = "build/ingress/$partition_views/xbar_ingress_slow.lib", typical = "build/ingress/$partition_views/xbar_ingress_typical.lib", fast = "build/ingress/$partition_views/xbar_ingress_fast.lib" }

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
