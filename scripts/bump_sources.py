#!/usr/bin/env python3
# Bump feed points for the IR check

import argparse
import math
import pathlib
import sys

RAILS = ("VDD", "VSS")
LAYER = "M9"
PITCH_UM = 50.0
PAD_UM = 16.0
STEP_UM = 2.0


def fail(message):
    print(f"bumps: FAIL {message}")
    sys.exit(1)


def read_def(path, layer):
    """Return the core box and the boxes of each rail's special wires on the layer, in um."""
    if not path.is_file():
        fail(f"no DEF {path}")
    scale = None
    rows = []
    wires = {rail: [] for rail in RAILS}
    statement = ""
    in_special = False
    with path.open() as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("ROW "):
                fields = text.split()
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                rows.append((x, y, x + count * step))
            elif text.startswith("SPECIALNETS"):
                in_special = True
            elif text.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                statement += " " + text
                if not text.endswith(";"):
                    continue
                name, shapes = parse_net(statement, layer)
                statement = ""
                if name in wires:
                    wires[name].extend(shapes)
    if scale is None:
        fail(f"{path} has no UNITS line")
    if not rows:
        fail(f"{path} has no rows")
    heights = sorted({y for _, y, _ in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    core = (min(r[0] for r in rows) / scale, heights[0] / scale,
            max(r[2] for r in rows) / scale, (heights[-1] + pitch) / scale)
    boxes = {rail: [tuple(value / scale for value in box) for box in shapes] for rail, shapes in wires.items()}
    return core, boxes


def parse_net(statement, layer):
    """Return the net's name and the boxes of its wires on the layer, in DEF units."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"unreadable special net: {statement[:80]}")
    name = tokens[1]
    boxes = []
    path_layer = None
    width = 0
    points = []

    def finish_path():
        half = width / 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2 and y1 != y2:
                fail(f"net {name}: diagonal {layer} wire at ({x1} {y1})")
            boxes.append((min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                          max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0)))
        points.clear()

    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            if path_layer == layer:
                finish_path()
            points.clear()
            index += 2 if token == "SHIELD" else 1
            path_layer, width = tokens[index], int(tokens[index + 1])
            index += 2
        elif token == "(":
            closing = tokens.index(")", index)
            if path_layer is not None and closing - index >= 3:
                x, y = tokens[index + 1], tokens[index + 2]
                if (x == "*" or y == "*") and not points:
                    fail(f"net {name}: a point repeats no earlier point")
                points.append((int(points[-1][0] if x == "*" else x), int(points[-1][1] if y == "*" else y)))
            index = closing + 1
        elif token == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
            if path_layer == layer:
                finish_path()
            path_layer = None
            if tokens[index + 2] == layer:
                if tokens[index + 1] == "POLYGON":
                    fail(f"net {name}: {layer} polygons are not read")
                numbers = [int(value) for value in tokens[index + 3:index + 11] if value not in ("(", ")")]
                boxes.append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                              max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            index += 3
        elif token == "+":
            # skip the keyword and its value, such as SHAPE STRIPE or USE POWER
            index += 3 if tokens[index + 1] in ("SHAPE", "MASK", "STYLE", "USE", "SOURCE", "WEIGHT") else 2
        elif token == ";":
            index += 1
        else:
            # a via ends the path, since the wire after it lies on another layer
            if path_layer == layer:
                finish_path()
            path_layer = None
            index += 1
    if path_layer == layer:
        finish_path()
    return name, boxes


def along(box):
    """Return the wire's direction, its centre line across, and its extent along."""
    x1, y1, x2, y2 = box
    if y2 - y1 >= x2 - x1:
        return "vertical", (x1 + x2) / 2, (y1, y2)
    return "horizontal", (y1 + y2) / 2, (x1, x2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    core, wires = read_def(args.def_file, LAYER)
    print(f"bumps: core ({core[0]:.3f} {core[1]:.3f}) to ({core[2]:.3f} {core[3]:.3f}) um")
    for rail in RAILS:
        if not wires[rail]:
            fail(f"{args.def_file} has no {LAYER} wire of {rail}")
        print(f"bumps: {rail} has {len(wires[rail])} {LAYER} wires")

    # Set the straps' direction from the supply wires
    directions = {along(box)[0] for rail in RAILS for box in wires[rail]}
    if len(directions) != 1:
        fail(f"{LAYER} straps run both ways")
    direction = directions.pop()
    across = 0 if direction == "vertical" else 1

    # Centre both arrays together on the core, a quarter pitch each way, then move the VDD bumps
    # across onto the nearest VDD strap. VSS stands half a pitch off VDD in x and y.
    origin = [(core[0] + core[2]) / 2 - PITCH_UM / 4, (core[1] + core[3]) / 2 - PITCH_UM / 4]
    origin[across] = min((along(box)[1] for box in wires["VDD"]), key=lambda line: abs(line - origin[across]))
    origins = {"VDD": tuple(origin), "VSS": (origin[0] + PITCH_UM / 2, origin[1] + PITCH_UM / 2)}

    # Feed each bump at points along its rail's straps under the pad
    sources = {}
    half = PAD_UM / 2
    for rail in RAILS:
        first = [origins[rail][axis] - math.floor((origins[rail][axis] - core[axis]) / PITCH_UM) * PITCH_UM
                 for axis in (0, 1)]
        columns = [first[0] + index * PITCH_UM for index in range(int((core[2] - first[0]) // PITCH_UM) + 1)]
        rows = [first[1] + index * PITCH_UM for index in range(int((core[3] - first[1]) // PITCH_UM) + 1)]
        points = []
        for y in rows:
            for x in columns:
                pad = (x - half, y - half, x + half, y + half)
                found = []
                for box in wires[rail]:
                    kind, line, (start, end) = along(box)
                    lower, upper = (pad[0], pad[2]) if kind == "vertical" else (pad[1], pad[3])
                    if not lower <= line <= upper:
                        continue
                    middle = y if kind == "vertical" else x
                    for step in range(-int(half // STEP_UM), int(half // STEP_UM) + 1):
                        position = middle + step * STEP_UM
                        if start <= position <= end:
                            found.append((line, position) if kind == "vertical" else (position, line))
                if not found:
                    fail(f"the {rail} pad at ({x:.3f} {y:.3f}) covers no {LAYER} wire of {rail}")
                points.extend(found)
        points = sorted(set((round(x, 3), round(y, 3)) for x, y in points))
        sources[rail] = points
        print(f"bumps: {rail} {len(columns)} x {len(rows)} bumps from ({first[0]:.3f} {first[1]:.3f}),"
              f" {len(points)} points")

    # Write the sources
    lines = [
        f"# Bump feed points of the static IR check, generated by scripts/bump_sources.py from {args.def_file.name}",
        f"# ('make bumps'). Each rail has bumps on a {PITCH_UM:g} um pitch over the core, and the VSS bumps stand",
        "# half a pitch off the VDD bumps in x and y. The VDD bumps sit on VDD straps, and both arrays together",
        f"# are centred on the core. Each bump is a {PAD_UM:g} um pad, fed at points {STEP_UM:g} um apart along its",
        f"# own rail's {LAYER} straps under the pad. Coordinates are in um.",
        "",
        "[power]",
    ]
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        lines.extend(f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in sources[rail])
        lines.append("]")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"bumps: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
