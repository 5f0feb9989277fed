import os
import re
import tomllib

import klayout.db as db

source = os.environ["FAULTS_IN"]
folder = os.environ["FAULTS_DIR"]
with open(source, "rb") as file:
    config = tomllib.load(file)
with open(source) as file:
    text = file.read()

# A SHAPE MORE IN THE TOP'S SLICE CELL
# expect: FAIL: xbar_slice in
# expect: xbar_narrow.gds differs from build/slice/final.gds
top_gds = config["files"]["gds"]
bad_gds = os.path.join(folder, "xbar_narrow.gds")
layout = db.Layout()
layout.read(top_gds)
layer = layout.layer(db.LayerInfo(30, 0))
layout.cell("xbar_slice").shapes(layer).insert(db.Box(4000, 4000, 4400, 4072))
layout.write(bad_gds)
text = text.replace(f'gds = "{top_gds}"', f'gds = "{bad_gds}"')

# ANOTHER AREA IN THE SLICE'S SLOW LIBERTY
# expect: FAIL: xbar_slice lib slow differs
slow = next(m for m in config["macro"] if m["name"] == "xbar_slice")["lib"]["slow"]
good_lib = slow.replace("$partition_views", config["vars"]["partition_views"])
bad_lib = os.path.join(folder, "xbar_slice_slow.lib")
with open(good_lib) as file:
    liberty = file.read()
with open(bad_lib, "w") as file:
    file.write(re.sub(r"area : ([0-9.]+);", lambda m: f"area : {float(m.group(1)) + 1.0:.3f};", liberty, count=1))
text = text.replace(f'slow = "{slow}"', f'slow = "{bad_lib}"')

# expect: slice reuse check: 2 failures
with open(os.path.join(folder, "xbar_narrow.toml"), "w") as file:
    file.write(text)
