#!/usr/bin/env python3
# Pin table of a hard macro

import argparse
import re
import sys
from collections import defaultdict

INDEX = re.compile(r"\[\d+\]$")
BUS_INDEX = re.compile(r"\[(\d+)\]$")
EDGE_TOLERANCE = 1e-6


class PinError(Exception):
    pass


def say(message):
    sys.stdout.write(f"pins: {message}\n")
    sys.stdout.flush()


def read_macro(path):
    """Size and pins of the first macro in a LEF file, each pin with its direction, use and shapes."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        raise PinError(f"{path}: no MACRO block")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise PinError(f"{path}: macro {name} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for pin_name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    raise PinError(f"pin {pin_name}: cannot read '{line.strip()}'")
                shapes.append((layer, *map(float, words[1:5])))
        if not direction or not use or not shapes:
            raise PinError(f"pin {pin_name}: no direction, use or shape")
        pins.append({"name": pin_name, "direction": direction.group(1), "use": use.group(1), "shapes": shapes})
    if not pins:
        raise PinError(f"{path}: macro {name} has no pins")
    return name, width, height, pins


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    touching = []
    if abs(x0) < EDGE_TOLERANCE:
        touching.append("west")
    if abs(x1 - width) < EDGE_TOLERANCE:
        touching.append("east")
    if abs(y0) < EDGE_TOLERANCE:
        touching.append("south")
    if abs(y1 - height) < EDGE_TOLERANCE:
        touching.append("north")
    return touching


def bus_order(name):
    index = BUS_INDEX.search(name)
    return (INDEX.sub("", name), int(index.group(1)) if index else -1)


def main():
    parser = argparse.ArgumentParser(description="List every pin of a LEF macro and summarize them by group and edge.")
    parser.add_argument("lef")
    parser.add_argument("--out", required=True, help="per-pin table, tab-separated")
    parser.add_argument("--summary", help="summary by group and edge, tab-separated")
    args = parser.parse_args()

    try:
        macro, width, height, pins = read_macro(args.lef)
        say(f"{macro}: {width:g} x {height:g} um, {len(pins)} pins in {args.lef}")

        # Place each signal pin on its edge
        rows = []
        straps = []
        for pin in pins:
            if pin["use"] in ("POWER", "GROUND"):
                for layer, x0, y0, x1, y1 in pin["shapes"]:
                    straps.append((pin["name"], layer, x0, y0, x1, y1))
                continue
            if len(pin["shapes"]) != 1:
                raise PinError(f"pin {pin['name']}: {len(pin['shapes'])} shapes, expected one")
            shape = pin["shapes"][0]
            edges = edge_of(shape, width, height)
            if len(edges) != 1:
                raise PinError(f"pin {pin['name']}: shape touches {edges or 'no edge'}")
            layer, x0, y0, x1, y1 = shape
            rows.append((pin["name"], pin["direction"].lower(), edges[0], layer, (x0 + x1) / 2, (y0 + y1) / 2))
        rows.sort(key=lambda row: (row[2], bus_order(row[0])))

        with open(args.out, "w") as table:
            table.write(f"# Pins of {macro}, written by scripts/pin_table.py from {args.lef}; do not edit\n")
            table.write("# Positions are the centres of the pin shapes in um from the macro's lower left corner.\n")
            table.write("pin\tdirection\tedge\tlayer\tx_um\ty_um\n")
            for name, direction, edge, layer, x, y in rows:
                table.write(f"{name}\t{direction}\t{edge}\t{layer}\t{x:.3f}\t{y:.3f}\n")
            for net, layer, x0, y0, x1, y1 in sorted(straps, key=lambda strap: (strap[0], strap[2])):
                table.write(f"{net}\tsupply\tarea\t{layer}\t{(x0 + x1) / 2:.3f}\t{(y0 + y1) / 2:.3f}\n")
        say(f"wrote {len(rows)} signal pins and {len(straps)} supply shapes to {args.out}")

        # Group the signal pins by bus, edge and layer; a pin's place along its edge is x on north and south
        groups = defaultdict(list)
        for name, direction, edge, layer, x, y in rows:
            along = x if edge in ("north", "south") else y
            groups[(edge, INDEX.sub("", name), direction, layer)].append(along)
        summary = []
        for (edge, group, direction, layer), places in groups.items():
            places.sort()
            pitch = min((b - a for a, b in zip(places, places[1:])), default=None)
            summary.append((edge, places[0], group, direction, layer, len(places), places[-1], pitch))
        summary.sort()

        lines = ["edge\tgroup\tdirection\tlayer\tpins\tfrom_um\tto_um\tmin_pitch_um"]
        for edge, start, group, direction, layer, count, end, pitch in summary:
            axis = "x" if edge in ("north", "south") else "y"
            pitch_text = f"{pitch:.3f}" if pitch is not None else "-"
            lines.append(f"{edge}\t{group}\t{direction}\t{layer}\t{count}\t{axis} {start:.3f}\t{axis} {end:.3f}\t{pitch_text}")
        for net in sorted({strap[0] for strap in straps}):
            shapes = [strap for strap in straps if strap[0] == net]
            layers = ",".join(sorted({strap[1] for strap in shapes}))
            centres = sorted((strap[2] + strap[4]) / 2 for strap in shapes)
            lines.append(f"area\t{net}\tsupply\t{layers}\t{len(shapes)}\tx {centres[0]:.3f}\tx {centres[-1]:.3f}\t-")
        if args.summary:
            with open(args.summary, "w") as handle:
                handle.write(f"# Pin groups of {macro}, written by scripts/pin_table.py from {args.lef}; do not edit\n")
                handle.write("\n".join(lines) + "\n")
        for line in lines:
            say(line.replace("\t", "  "))
    except (OSError, PinError) as error:
        say(f"ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
