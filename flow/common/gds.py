import re
import sys

import pya

# Variables come from klayout's -rd options.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

# LAYOUT FROM THE DATABASE
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELLS FROM THE KIT AND THE PARTITIONS
# The cells that the DEF brought in hold only their LEF views. They are cleared and marked as
# ghosts, which a read fills. A partition's own copies of the kit cells and vias are then
# skipped, since the layout holds them already under the same names.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True
for gds in gds_files.split():
    layout.read(gds)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in block_gds_files.split():
    layout.read(gds, block_options)

# The memories ship no layout, so their cells stay empty. Any other empty cell is an error.
allowed = re.compile(allow_empty)
missing = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print("cells without layout: " + " ".join(sorted(set(missing))))
    sys.exit(1)
for cell in layout.each_cell():
    cell.ghost_cell = False

# The kit's files bring their own top cells, which nothing places.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

top.name = design
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
# No write time in the stream, so that a rebuild gives the same file as the layout signed off.
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print("wrote " + out_file)
