#!/usr/bin/env python3
"""Pin order file of a macro from its LEF abstract."""

import argparse
import pathlib
import sys

HEADER = ("# pin edge order layer offset_um width_um: order counts from 0 along the edge, "
          "from the west end on the north and south edges and from the south end on the west and east edges; "
          "offset is the pin centre from that end, width its extent along the edge; supply pins are left out")
EDGES = ("north", "east", "south", "west")


def read_lef(path):
    """Size and signal pin shapes {name: [(layer, x1, y1, x2, y2)]} of the one macro."""
    size = None
    pins = {}
    pin = None
    use = None
    layer = None
    in_obs = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin, use, layer = words[1], "SIGNAL", None
            pins[pin] = []
        elif key == "USE" and pin:
            use = words[1]
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER" and pin and not in_obs:
            layer = words[1]
        elif key == "RECT" and pin and not in_obs:
            if layer is None:
                sys.exit(f"pin_order: {path}:{number}: shape of {pin} without a layer")
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            pins[pin].append((layer, x1, y1, x2, y2))
        elif key == "END" and pin and len(words) > 1 and words[1] == pin:
            if use in ("POWER", "GROUND"):
                del pins[pin]
            pin = None
    if size is None:
        sys.exit(f"pin_order: no SIZE in {path}")
    return size, pins


def edge_of(shape, width, height, tolerance=1e-4):
    layer, x1, y1, x2, y2 = shape
    touching = []
    if abs(y2 - height) < tolerance:
        touching.append("north")
    if abs(x2 - width) < tolerance:
        touching.append("east")
    if abs(y1) < tolerance:
        touching.append("south")
    if abs(x1) < tolerance:
        touching.append("west")
    return touching


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    (width, height), pins = read_lef(args.lef)
    placed = {edge: [] for edge in EDGES}
    for name, shapes in sorted(pins.items()):
        if len(shapes) != 1:
            sys.exit(f"pin_order: {name} has {len(shapes)} shapes, expected one")
        edges = edge_of(shapes[0], width, height)
        if len(edges) != 1:
            sys.exit(f"pin_order: {name} touches {edges or 'no edge'} of the {width} by {height} um outline")
        layer, x1, y1, x2, y2 = shapes[0]
        if edges[0] in ("north", "south"):
            offset, extent = (x1 + x2) / 2, x2 - x1
        else:
            offset, extent = (y1 + y2) / 2, y2 - y1
        placed[edges[0]].append((offset, name, layer, extent))

    lines = [HEADER]
    for edge in EDGES:
        for order, (offset, name, layer, extent) in enumerate(sorted(placed[edge])):
            lines.append(f"{name} {edge} {order} {layer} {offset:.3f} {extent:.3f}")
    args.output.write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{len(placed[edge])} {edge}" for edge in EDGES)
    print(f"pins: {len(pins)} signal pins of the {width} by {height} um outline ({counts}) in {args.output}")


if __name__ == "__main__":
    main()
