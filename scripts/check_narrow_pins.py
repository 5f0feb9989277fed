#!/usr/bin/env python3
import sys

TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def place(rect, origin, orientation):
    x0, y0, x1, y1 = rect
    turn = TRANSFORMS[orientation]
    a = turn(x0, y0)
    b = turn(x1, y1)
    return (origin[0] + min(a[0], b[0]), origin[1] + min(a[1], b[1]),
            origin[0] + max(a[0], b[0]), origin[1] + max(a[1], b[1]))


# DEF PINS
# Each pin: its use, and its shapes as (layer, box in database units, placement status).
def read_def(path):
    with open(path) as file:
        text = file.read()
    header, _, rest = text.partition("\nPINS ")
    units = die = None
    for line in header.splitlines():
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = tuple(int(words[i]) for i in (2, 3, 6, 7))
    section = rest.split("\nEND PINS")[0]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        words = entry.replace(";", " ").split()
        name = words[0]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = []
        pending = []
        i = 0
        while i < len(words):
            if words[i] == "LAYER":
                layer = words[i + 1]
                numbers = [int(word) for word in words[i + 2:i + 10] if word not in "()"]
                pending.append((layer, tuple(numbers[:4])))
                i += 2
            elif words[i] in ("FIXED", "PLACED", "COVER"):
                origin = (int(words[i + 2]), int(words[i + 3]))
                orientation = words[i + 5]
                for layer, rect in pending:
                    shapes.append((layer, place(rect, origin, orientation), words[i]))
                pending = []
                i += 6
            else:
                i += 1
        pins[name] = (use, sorted(shapes))
    return units, die, pins


def edge_of(shapes, die):
    found = set()
    for _, (x0, y0, x1, y1), _ in shapes:
        if y0 <= die[1]:
            found.add("south")
        elif y1 >= die[3]:
            found.add("north")
        elif x0 <= die[0]:
            found.add("west")
        elif x1 >= die[2]:
            found.add("east")
        else:
            found.add("inside")
    return found


def main():
    mode, base_path, narrow_path = sys.argv[1:4]
    units, base_die, base_pins = read_def(base_path)
    _, narrow_die, narrow_pins = read_def(narrow_path)
    failures = []

    def fail(message):
        failures.append(message)
        print("FAIL: " + message)

    signal = {name: shapes for name, (use, shapes) in base_pins.items() if use not in ("POWER", "GROUND")}
    edges = {name: edge_of(shapes, base_die) for name, shapes in signal.items()}
    cut = base_die[2] - narrow_die[2]
    print(f"{narrow_path}: die {narrow_die[2] / units:.3f} x {narrow_die[3] / units:.3f} um, "
          f"{cut / units:.3f} um narrower than {base_path}")
    if narrow_die[1] != base_die[1] or narrow_die[3] != base_die[3] or narrow_die[0] != base_die[0]:
        fail("the die's south, north or west edge moved")

    # NORTH, SOUTH AND WEST PINS
    if mode == "kept":
        counts = {"north": 0, "south": 0, "west": 0}
        for name, shapes in sorted(signal.items()):
            edge = edges[name]
            if edge & {"east", "inside"} or len(edge) != 1:
                continue
            edge = next(iter(edge))
            if name not in narrow_pins:
                fail(f"{edge} pin {name} is missing")
            elif narrow_pins[name][1] != shapes:
                fail(f"{edge} pin {name} moved: {shapes} became {narrow_pins[name][1]}")
            else:
                counts[edge] += 1
        for name, (use, shapes) in narrow_pins.items():
            if use not in ("POWER", "GROUND") and name not in signal:
                fail(f"pin {name} is new")
        print("kept pins unchanged: " + ", ".join(f"{count} {edge}" for edge, count in counts.items()))

        # A supply pin shape stays, is cut back at the new east edge, or lay past it.
        def cut_back(shape, base):
            (layer, (x0, y0, x1, y1), status), (base_layer, (bx0, by0, bx1, by1), base_status) = shape, base
            return ((layer, x0, y0, y1, status) == (base_layer, bx0, by0, by1, base_status)
                    and x1 <= narrow_die[2] < bx1)

        counts = {"unchanged": 0, "cut back at the new east edge": 0, "removed past it": 0}
        for name, (use, shapes) in base_pins.items():
            if use not in ("POWER", "GROUND"):
                continue
            narrow_shapes = narrow_pins.get(name, ("", []))[1]
            for shape in narrow_shapes:
                if shape not in shapes and not any(cut_back(shape, base) for base in shapes):
                    fail(f"supply pin {name} has a new or moved shape {shape}")
            for base in shapes:
                if base in narrow_shapes:
                    counts["unchanged"] += 1
                elif any(cut_back(shape, base) for shape in narrow_shapes):
                    counts["cut back at the new east edge"] += 1
                elif base[1][0] >= narrow_die[2] or base[1][2] > narrow_die[2]:
                    counts["removed past it"] += 1
                else:
                    fail(f"supply pin {name} lost a shape inside the new die {base}")
        print("supply pin shapes: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))

    # EAST PINS
    # Same order from the south edge, same heights, and moved west by exactly the cut.
    elif mode == "east":
        east = sorted((name for name, edge in edges.items() if edge == {"east"}),
                      key=lambda name: (signal[name][0][1][1], name))
        narrow_east = sorted((name for name, (use, shapes) in narrow_pins.items()
                              if use not in ("POWER", "GROUND") and edge_of(shapes, narrow_die) == {"east"}),
                             key=lambda name: (narrow_pins[name][1][0][1][1], name))
        if east != narrow_east:
            fail(f"east pins out of order: {' '.join(east)} became {' '.join(narrow_east)}")
        for name in east:
            moved = [(layer, (x0 - cut, y0, x1 - cut, y1), status)
                     for layer, (x0, y0, x1, y1), status in signal[name]]
            shapes = narrow_pins.get(name, ("", []))[1]
            if shapes != moved:
                fail(f"east pin {name} is not the base pin moved west by {cut / units:.3f} um: "
                     f"{signal[name]} became {shapes}")
        print(f"east pins: {len(east)} from the south edge, {len(narrow_east)} in the narrowed layout")
    else:
        sys.exit(f"unknown mode {mode}")

    if failures:
        print(f"{mode} pin check: {len(failures)} failures")
        sys.exit(1)
    print(f"{mode} pin check: pass")


if __name__ == "__main__":
    main()
