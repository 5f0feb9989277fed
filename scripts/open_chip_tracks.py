"""Rewrites the obstructions of a top's abstract on the chip's track layer.

The top's layout keeps every Nth track of the layer free for the chip, with its own wires on the
others, and its supply straps cross some of the free tracks. The abstract writer merges the
layer's shapes into blocks that cover the free tracks too. This script replaces the layer's
obstructions by strips between the free tracks, and blocks a free track only where a strap
comes within the layer's spacing of it.

usage: open_chip_tracks.py LEF DEF LAYER PERIOD
"""
import re
import sys

lef_path, def_path, layer, period = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

with open(def_path) as handle:
    design = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", design).groups()]
start, count, step = (int(value) for value in
                      re.search(r"TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER %s\b" % layer, design).groups())
chip_tracks = [start + index * step for index in range(0, count, period)]

# Supply straps on the layer, as rectangles
special = design[design.index("\nSPECIALNETS"):design.index("\nEND SPECIALNETS")]
straps = []
for width, x1, y1, x2, y2 in re.findall(
        r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)" % layer, special):
    width, x1, y1 = int(width), int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    half = width // 2
    straps.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

# A free track takes a wire of the layer's least width, and keeps the layer's spacing from any
# obstruction on either side.
tech_width = 0.032
spacing = 0.032
keep = round((tech_width / 2 + spacing) * units)
rects = []
edges = [die[0]] + [edge for track in chip_tracks for edge in (track - keep, track + keep)] + [die[2]]
for low, high in zip(edges[0::2], edges[1::2]):
    if high > low:
        rects.append((low, die[1], high, die[3]))
open_tracks = 0
for track in chip_tracks:
    blocked = sorted((y1, y2) for x1, y1, x2, y2 in straps if x1 < track + keep and x2 > track - keep)
    if not blocked:
        open_tracks += 1
    for y1, y2 in blocked:
        rects.append((track - keep, y1, track + keep, y2))

with open(lef_path) as handle:
    lef = handle.read()
obs_start = lef.index("  OBS")
obs_end = lef.index("  END", obs_start)
body = lef[obs_start:obs_end]
sections = re.split(r"(?m)^(?=\s*LAYER )", body)
kept = [section for section in sections if not re.match(r"\s*LAYER %s\s*;" % layer, section)]
lines = ["    LAYER %s ;" % layer]
lines += ["     RECT  %.3f %.3f %.3f %.3f ;" % tuple(value / units for value in rect) for rect in rects]
new_body = "".join(kept).rstrip("\n") + "\n" + "\n".join(lines) + "\n"
with open(lef_path, "w") as handle:
    handle.write(lef[:obs_start] + new_body + lef[obs_end:])
print("%s: %d of %d chip tracks open over the whole die, %d obstructions" %
      (layer, open_tracks, len(chip_tracks), len(rects)))
