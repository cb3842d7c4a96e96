#!/usr/bin/env python3
# SLVT share of the whole design

import argparse
import re
import sys
from collections import Counter

FLAVOURS = ("SL", "L", "R")
FLAVOUR_PATTERN = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
DECLARATIONS = {"wire", "input", "output", "inout", "assign", "supply0", "supply1", "tri", "reg", "parameter",
                "localparam", "defparam", "specify", "endspecify", "timeunit", "timeprecision"}


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_modules(path):
    """Return {module: [(cell, instance), ...]} for every module of a structural netlist."""
    try:
        with open(path) as handle:
            text = strip_comments(handle.read())
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name = match.group(1)
        body = match.group(2)

        # Skip the port list, up to the first semicolon
        header_end = body.find(";")
        if header_end < 0:
            raise NetlistError(f"{path}: module {name} has no header")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 2)
            if words[0] in DECLARATIONS:
                continue
            instance = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(",
                                statement, flags=re.S)
            if not instance:
                line = statement.splitlines()[0][:100]
                raise NetlistError(f"{path}: module {name}: statement not understood: {line}")
            instances.append((instance.group(1), instance.group(3)))
        modules[name] = instances
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def classify(cell, macros):
    flavour = FLAVOUR_PATTERN.search(cell)
    if PHYSICAL_PATTERN.match(cell):
        return "physical"
    if flavour:
        return flavour.group(1)
    if any(re.fullmatch(pattern.replace("*", ".*"), cell) for pattern in macros):
        return "macro"
    return None


def count_cells(modules, top, macros, stop=None, path=()):
    """Count the cells under top by class; a module named stop is counted as one instance of itself."""
    if top not in modules:
        raise NetlistError(f"module {top} is not defined")
    counts = Counter()
    for cell, instance in modules[top]:
        if cell == stop:
            counts["tile"] += 1
            continue
        if cell in modules:
            if cell in path:
                raise NetlistError(f"module {cell} instantiates itself")
            counts.update(count_cells(modules, cell, macros, stop, path + (top,)))
            continue
        kind = classify(cell, macros)
        if kind is None:
            raise NetlistError(f"{top}/{instance}: cell {cell} has no threshold flavour and is no macro")
        counts[kind] += 1
    return counts


def share(counts):
    cells = sum(counts[flavour] for flavour in FLAVOURS)
    return cells, (100.0 * counts["SL"] / cells if cells else 0.0)


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold flavour")
    parser.add_argument("--tile", required=True, help="netlist of the lane tile")
    parser.add_argument("--top", required=True, help="netlist of the top, with the tile as a module instance")
    parser.add_argument("--tile-module", default="rsu_tile")
    parser.add_argument("--top-module", default="colugo_rsu")
    parser.add_argument("--tile-instances", type=int, default=8)
    parser.add_argument("--macro", action="append", default=["fakeram_*"])
    parser.add_argument("--limit-pct", type=float, default=32.0)
    parser.add_argument("--report", help="file for the summary table")
    options = parser.parse_args()

    # Read both netlists
    try:
        print(f"slvt share: reading {options.tile}", flush=True)
        tile_modules = read_modules(options.tile)
        print(f"slvt share: reading {options.top}", flush=True)
        top_modules = read_modules(options.top)
        tile = count_cells(tile_modules, options.tile_module, options.macro)
        top = count_cells(top_modules, options.top_module, options.macro, stop=options.tile_module)
    except NetlistError as error:
        print(f"slvt share: ERROR {error}")
        return 2

    # Check the hierarchy before adding up
    if tile["tile"]:
        print(f"slvt share: ERROR the tile netlist instantiates {options.tile_module} itself")
        return 2
    if tile["macro"]:
        print(f"slvt share: ERROR the tile netlist holds {tile['macro']} macros, the tile has none")
        return 2
    if top["tile"] != options.tile_instances:
        print(f"slvt share: ERROR the top has {top['tile']} instances of {options.tile_module}, "
              f"expected {options.tile_instances}")
        return 2
    whole = Counter()
    for flavour in FLAVOURS + ("physical",):
        whole[flavour] = options.tile_instances * tile[flavour] + top[flavour]

    # Write the table
    rows = [(f"{options.tile_module} (one instance)", tile), (f"{options.top_module} (own cells)", top),
            (f"whole design ({options.tile_instances} tiles + top)", whole)]
    lines = [f"tile netlist: {options.tile}", f"top netlist: {options.top}",
             "taps, fill and decap cells and the macros are left out of the counts", "",
             f"{'level':<34} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT %':>7} {'left out':>9}"]
    for label, counts in rows:
        cells, percent = share(counts)
        lines.append(f"{label:<34} {cells:>8} {counts['SL']:>8} {counts['L']:>8} {counts['R']:>8} "
                     f"{percent:>7.2f} {counts['physical']:>9}")
    lines.append(f"macros at the top: {top['macro']}")
    cells, percent = share(whole)
    if cells == 0:
        lines.append("slvt share: ERROR no standard cell was counted")
        status = 2
    elif percent > options.limit_pct:
        lines.append(f"slvt share: FAIL SLVT is {percent:.2f}% of {cells} cells, over the limit of "
                     f"{options.limit_pct:g}%")
        status = 1
    else:
        lines.append(f"slvt share: PASS SLVT is {percent:.2f}% of {cells} cells, limit {options.limit_pct:g}%")
        status = 0
    text = "\n".join(lines)
    print(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
