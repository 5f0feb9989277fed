#!/usr/bin/env python3
import hashlib
import string
import sys
import tomllib

import klayout.db as db

SLICE = "xbar_slice"


def read_config(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    variables = config.get("vars", {})

    def expand(value):
        return string.Template(value).safe_substitute(variables)

    macro = next(m for m in config.get("macro", []) if m["name"] == SLICE)
    views = {"lef": expand(macro["lef"]), "gds": expand(macro["gds"])}
    for corner, lib in sorted(macro["lib"].items()):
        views[f"lib {corner}"] = expand(lib)
    return expand(config["files"]["gds"]), expand(config["files"]["def"]), views


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


# Instances of the slice in a DEF: name, origin and orientation.
def slice_places(path):
    places = {}
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and f" {SLICE} " in line:
                words = line.split()
                at = words.index("(")
                places[words[1]] = (words[at + 1], words[at + 2], words[at + 4])
    return places


# The slice cell and the cells below it, alone in a layout of their own, with no empty layers,
# so that layers which only the top uses do not count as differences.
def slice_layout(path):
    source = db.Layout()
    source.read(path)
    if source.cell(SLICE) is None:
        return None
    layout = db.Layout()
    layout.dbu = source.dbu
    layout.create_cell(SLICE).copy_tree(source.cell(SLICE))
    for layer in list(layout.layer_indexes()):
        if all(cell.shapes(layer).is_empty() for cell in layout.each_cell()):
            layout.delete_layer(layer)
    return layout


def main():
    reference_config, narrow_config = sys.argv[1:3]
    failures = []

    def fail(message):
        failures.append(message)
        print("FAIL: " + message)

    reference = read_config(reference_config)
    narrow = read_config(narrow_config)

    # VIEWS THAT EACH CONFIGURATION NAMES
    for kind, path in reference[2].items():
        other = narrow[2][kind]
        if digest(path) != digest(other):
            fail(f"{SLICE} {kind} differs: {path} and {other}")
        else:
            print(f"{SLICE} {kind}: {path} and {other} are equal, sha256 {digest(path)[:16]}")

    # SLICE CELL IN EACH TOP'S GDS
    # Each top's copy of the cell, with the cells below it, must equal the signed-off slice GDS.
    own = slice_layout(reference[2]["gds"])
    for top_gds in (reference[0], narrow[0]):
        layout = slice_layout(top_gds)
        if layout is None:
            fail(f"{top_gds} has no cell {SLICE}")
        elif db.LayoutDiff().compare(own, layout, db.LayoutDiff.Silent):
            print(f"{SLICE} in {top_gds}: equal to {reference[2]['gds']}, {layout.cells()} cells")
        else:
            fail(f"{SLICE} in {top_gds} differs from {reference[2]['gds']}")

    # PLACES OF THE SLICES
    places = slice_places(reference[1])
    narrow_places = slice_places(narrow[1])
    if not places or places != narrow_places:
        fail(f"slices placed differently: {places} in {reference[1]}, {narrow_places} in {narrow[1]}")
    else:
        print(f"slices placed alike in both tops: {', '.join(f'{name} at {x} {y} {o}' for name, (x, y, o) in sorted(places.items()))}")

    if failures:
        print(f"slice reuse check: {len(failures)} failures")
        sys.exit(1)
    print("slice reuse check: pass")


if __name__ == "__main__":
    main()
