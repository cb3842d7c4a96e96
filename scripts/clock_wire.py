#!/usr/bin/env python3
"""Clock wire by layer over the tiles"""

import argparse
import re
import sys


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the top")
    parser.add_argument("--guides", help="global route guides; without them the DEF's routed wires are read")
    parser.add_argument("--tile-master", default="rsu_tile")
    parser.add_argument("--tile-lef", required=True, help="abstract of the tile, for its size")
    parser.add_argument("--limit-layer", action="append", default=[],
                        help="a layer on which no clock wire may cross a tile; the script fails where one does")
    parser.add_argument("--guide-inset", type=float, default=0.6,
                        help="guides only: how far inside a tile's edge a guide's centre line must lie to count, in um, "
                             "since a gcell on the edge holds the wire beside the tile")
    parser.add_argument("--top-layer", help="highest layer that a clock wire may use anywhere; the script fails on wire above it")
    parser.add_argument("--allow-um", type=float, default=0.0,
                        help="clock wire over the tiles on a limited layer that pin access may take, in um")
    return parser.parse_args()


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    return units, components, nets


def tile_boxes(components, master, size, units):
    boxes = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             components):
        name, cell, x, y, orient = match.groups()
        if cell != master:
            continue
        width, height = size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = int(x) / units
        y0 = int(y) / units
        boxes[name] = (x0, y0, x0 + width, y0 + height)
    return boxes


# Split the NETS section into statements, each with its name, use and routing text
def net_statements(nets):
    for statement in re.split(r";\s*\n", nets):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        yield name, use.group(1) if use else "SIGNAL", statement


# Segments of a DEF routing text: (layer, x1, y1, x2, y2) in um
def routed_segments(statement, units):
    segments = []
    for part in re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                break
            if token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                index += 1
                if len(values) < 2:
                    continue
                x = previous[0] if values[0] == "*" else int(values[0]) / units
                y = previous[1] if values[1] == "*" else int(values[1]) / units
                if previous is not None and (x, y) != previous:
                    segments.append((layer, previous[0], previous[1], x, y))
                previous = (x, y)
                continue
            if token in ("RECT", "VIRTUAL"):
                # a patch or a virtual point: skip its bracket
                index += 1
                while index < len(tokens) and tokens[index] != ")":
                    index += 1
                index += 1
                continue
            index += 1
    return segments


# Guide boxes as centre lines: (layer, x1, y1, x2, y2) in um
def guide_segments(path, units):
    guides = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "(":
            continue
        if words[0] == ")":
            name = None
            continue
        if name is None:
            name = words[0]
            guides[name] = []
            continue
        x1, y1, x2, y2 = (int(value) / units for value in words[:4])
        layer = words[4]
        width = x2 - x1
        height = y2 - y1
        if width >= height:
            middle = (y1 + y2) / 2
            guides[name].append((layer, x1 + height / 2, middle, x2 - height / 2, middle))
        else:
            middle = (x1 + x2) / 2
            guides[name].append((layer, middle, y1 + width / 2, middle, y2 - width / 2))
    return guides


def length_inside(segment, box):
    _, x1, y1, x2, y2 = segment
    bx1, by1, bx2, by2 = box
    if y1 == y2:
        if not by1 < y1 < by2:
            return 0.0
        low, high = sorted((x1, x2))
        return max(0.0, min(high, bx2) - max(low, bx1))
    if x1 == x2:
        if not bx1 < x1 < bx2:
            return 0.0
        low, high = sorted((y1, y2))
        return max(0.0, min(high, by2) - max(low, by1))
    return 0.0


def main():
    args = parse_args()
    units, components, nets = read_def(args.def_file)
    size = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(args.tile_master),
                     open(args.tile_lef).read(), re.S)
    if not size:
        sys.exit("clock wire: no size of %s in %s" % (args.tile_master, args.tile_lef))
    tiles = tile_boxes(components, args.tile_master, (float(size.group(1)), float(size.group(2))), units)
    if args.guides:
        inset = args.guide_inset
        tiles = {name: (box[0] + inset, box[1] + inset, box[2] - inset, box[3] - inset) for name, box in tiles.items()}
    if not tiles:
        sys.exit("clock wire: no %s instance in %s" % (args.tile_master, args.def_file))
    clock_nets = {}
    single = []
    for name, use, statement in net_statements(nets):
        if use != "CLOCK":
            continue
        head = re.split(r"\+", statement, 1)[0]
        if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)) < 2:
            single.append(name)
            continue
        clock_nets[name] = statement
    if single:
        print("clock wire: %d clock nets with one pin, left out: %s" % (len(single), ", ".join(sorted(single)[:5])))
    if not clock_nets:
        sys.exit("clock wire: no net with USE CLOCK in %s" % args.def_file)
    source = "routed wires"
    if args.guides:
        source = "global route guides"
        guides = guide_segments(args.guides, units)
        missing = [name for name in clock_nets if name not in guides]
        segments = {name: guides.get(name, []) for name in clock_nets}
    else:
        segments = {name: routed_segments(statement, units) for name, statement in clock_nets.items()}
        missing = [name for name, found in segments.items() if not found]
    if missing:
        print("clock wire: %d clock nets without %s, such as %s" % (len(missing), source, ", ".join(sorted(missing)[:5])))

    total = {}
    over = {}
    worst = {}
    for name, found in segments.items():
        for segment in found:
            layer = segment[0]
            length = abs(segment[3] - segment[1]) + abs(segment[4] - segment[2])
            total[layer] = total.get(layer, 0.0) + length
            inside = sum(length_inside(segment, box) for box in tiles.values())
            over[layer] = over.get(layer, 0.0) + inside
            if inside > 0:
                worst.setdefault(layer, {})
                worst[layer][name] = worst[layer].get(name, 0.0) + inside

    print("clock wire: %d clock nets, %d tiles, from the %s of %s" % (len(clock_nets), len(tiles), source, args.def_file))
    for layer in sorted(total, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        print("clock wire: %-3s %9.1f um, %8.1f um over the tiles" % (layer, total[layer], over.get(layer, 0.0)))
    print("clock wire: all %9.1f um, %8.1f um over the tiles" % (sum(total.values()), sum(over.values())))

    failed = False
    for layer in args.limit_layer:
        crossing = over.get(layer, 0.0)
        nets_over = sorted(worst.get(layer, {}).items(), key=lambda item: -item[1])
        for name, length in nets_over[:10]:
            print("clock wire: %s over the tiles on %s: %.1f um" % (name, layer, length))
        if crossing > args.allow_um:
            print("clock wire: FAIL %.1f um of clock %s over the tiles, %.1f um allowed for pin access"
                  % (crossing, layer, args.allow_um))
            failed = True
        else:
            print("clock wire: PASS %.1f um of clock %s over the tiles (%.1f um allowed)" % (crossing, layer, args.allow_um))
    if args.top_layer:
        limit = int(re.sub(r"\D", "", args.top_layer))
        above = {layer: length for layer, length in total.items() if int(re.sub(r"\D", "", layer) or 0) > limit}
        if above:
            print("clock wire: FAIL clock wire above %s: %s" % (args.top_layer,
                  ", ".join("%s %.1f um" % item for item in sorted(above.items()))))
            failed = True
        else:
            print("clock wire: PASS no clock wire above %s" % args.top_layer)
    if missing and not args.guides:
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
