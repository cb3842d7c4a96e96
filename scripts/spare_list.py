"""List the spare cells of a routed DEF, with the distance from each register to the nearest cluster."""

import argparse
import csv
import re
import sys
from collections import Counter


class LayoutError(Exception):
    pass


# Text of one DEF section, without its first and last lines
def def_section(text, name, path):
    found = re.search(rf"\n{name} \d+ ;\n(.*?)\nEND {name}\b", text, re.S)
    if not found:
        raise LayoutError(f"{path}: no {name} section")
    return found.group(1)


def def_statements(section):
    for statement in section.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words


class Component:
    def __init__(self, words):
        self.name = words[1]
        self.master = words[2]
        self.status = None
        self.x = self.y = None
        self.orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED") and words[index - 1] == "+":
                self.status = word
                if word != "UNPLACED":
                    self.x, self.y = int(words[index + 2]), int(words[index + 3])
                    self.orient = words[index + 5]

    def place(self):
        return (self.status, self.x, self.y, self.orient)


class Layout:
    """Components and net connections of a DEF"""

    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.text = stream.read()
        units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", self.text)
        if not units:
            raise LayoutError(f"{path}: no DEF units")
        self.units = int(units.group(1))
        self.components = {}
        for words in def_statements(def_section(self.text, "COMPONENTS", path)):
            component = Component(words)
            self.components[component.name] = component
        self.connections = {}
        self.routes = {}
        self.net_of_pin = {}
        for words in def_statements(def_section(self.text, "NETS", path)):
            name = words[1]
            end = words.index("+") if "+" in words else len(words)
            pins = set()
            index = 2
            while index < end:
                if words[index] != "(" or words[index + 3] != ")":
                    raise LayoutError(f"{path}: net {name}: unexpected {' '.join(words[index:index + 4])}")
                pins.add((words[index + 1], words[index + 2]))
                self.net_of_pin[(words[index + 1], words[index + 2])] = name
                index += 4
            self.connections[name] = pins
            self.routes[name] = " ".join(words[end:])

    def section(self, name):
        return def_section(self.text, name, self.path)


class CellLibrary:
    """Sizes and pin directions of the cells in LEF files"""

    def __init__(self, paths):
        self.sizes = {}
        self.directions = {}
        for path in paths:
            macro = pin = None
            with open(path) as stream:
                for line in stream:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro, pin = words[1], None
                        self.directions[macro] = {}
                    elif macro and words[0] == "SIZE":
                        self.sizes[macro] = (float(words[1]), float(words[3]))
                    elif macro and words[0] == "PIN":
                        pin = words[1]
                    elif macro and pin and words[0] == "DIRECTION":
                        self.directions[macro][pin] = words[1]
                    elif macro and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                        self.directions[macro].pop(pin, None)
                        pin = None
                    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                        macro = None

    def centre(self, component, units):
        if component.master not in self.sizes:
            raise LayoutError(f"no LEF size for {component.master}")
        width, height = self.sizes[component.master]
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x / units + width / 2, component.y / units + height / 2)


def is_register(master):
    return re.match(r"(DFF|SDF)", master) is not None


# Cluster number of a spare's name: PREFIX<number>_<role>
def cluster_of(name, prefix):
    found = re.match(rf"{re.escape(prefix)}(\d+)_", name)
    if not found:
        raise LayoutError(f"spare {name} has no cluster number")
    return int(found.group(1))


# Farthest reach from any register to the nearest whole cluster, by Manhattan distance between centres,
# as (distance, register, cluster)
def register_reach(layout, cells, prefix):
    corners = {}
    for component in layout.components.values():
        if not component.name.startswith(prefix):
            continue
        x, y = cells.centre(component, layout.units)
        cluster = cluster_of(component.name, prefix)
        extremes = corners.setdefault(cluster, [float("-inf")] * 4)
        for index, value in enumerate((x + y, x - y, -x + y, -x - y)):
            extremes[index] = max(extremes[index], value)
    if not corners:
        raise LayoutError(f"{layout.path}: no cell named {prefix}*")
    worst = (0.0, None, None)
    registers = 0
    for component in layout.components.values():
        if component.name.startswith(prefix) or not is_register(component.master):
            continue
        registers += 1
        x, y = cells.centre(component, layout.units)
        best = None
        for cluster, extremes in corners.items():
            reach = max(extremes[0] - (x + y), extremes[1] - (x - y), extremes[2] - (-x + y), extremes[3] - (-x - y))
            if best is None or reach < best[0]:
                best = (reach, cluster)
        if best[0] > worst[0]:
            worst = (best[0], component.name, best[1])
    if registers == 0:
        raise LayoutError(f"{layout.path}: no registers")
    return worst + (registers, len(corners))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cells' sizes")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--max-reach", type=float, help="um from any register to a whole cluster, or fail")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_file)
    cells = CellLibrary(args.lef)
    spares = sorted((component for component in layout.components.values() if component.name.startswith(args.prefix)),
                    key=lambda component: (cluster_of(component.name, args.prefix), component.name))
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["name", "cell", "x_um", "y_um"])
        for component in spares:
            if component.x is None:
                raise LayoutError(f"spare {component.name} is not placed")
            writer.writerow([component.name, component.master, f"{component.x / layout.units:.3f}",
                             f"{component.y / layout.units:.3f}"])
    for master, count in sorted(Counter(component.master for component in spares).items()):
        print(f"spares: {count:4d} {master}")
    print(f"spares: {len(spares)} cells written to {args.out}")

    reach, register, cluster, registers, clusters = register_reach(layout, cells, args.prefix)
    print(f"spares: every one of {registers} registers has a whole cluster of the {clusters} within {reach:.2f} um "
          f"(farthest: {register}, cluster {cluster})")
    if args.max_reach is not None and reach > args.max_reach:
        print(f"spares: FAIL, the reach of {reach:.2f} um is over {args.max_reach} um")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LayoutError as error:
        print(f"spares: {error}")
        sys.exit(1)
