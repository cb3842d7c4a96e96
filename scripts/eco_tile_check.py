"""Check a tile patched with spare cells against the routed tile that it started from."""

import argparse
import re
import sys
from collections import Counter

from spare_list import CellLibrary, Layout, LayoutError, register_reach


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"eco check: {'pass' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def lines_of(text, word):
    return [line for line in text.splitlines() if line.split()[:1] == [word]]


def first_difference(old, new):
    for index, (before, after) in enumerate(zip(old.splitlines(), new.splitlines())):
        if before != after:
            return f"line {index + 1} differs: {after.strip()[:100]}"
    return "one ends early"


def read_flags(path):
    flags = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["kind", "name", "master", "dont_touch"]:
            raise LayoutError(f"{path}: unexpected header {' '.join(header)}")
        for line in stream:
            words = line.split("\t")
            if len(words) != 4 or words[3].strip() not in ("0", "1"):
                raise LayoutError(f"{path}: unexpected line {line.strip()}")
            flags[(words[0], words[1])] = words[3].strip() == "1"
    return flags


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the routed tile before the change")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the patched tile")
    parser.add_argument("--abstract", nargs=2, action="append", default=[], metavar=("START", "PATCHED"),
                        help="LEF abstracts that must be equal")
    parser.add_argument("--flags", required=True, help="dont_touch flags of the spares, from the patched database")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions and sizes")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--fill", default=r"(DECAP|FILLER)", help="masters of fill cells, which may go")
    parser.add_argument("--max-reach", type=float, required=True, help="um from any register to a whole cluster")
    args = parser.parse_args()

    check = Check()
    print(f"eco check: {args.def_file} against {args.start}")
    start = Layout(args.start)
    patched = Layout(args.def_file)
    cells = CellLibrary(args.lef)
    fill = re.compile(args.fill)

    # Outline, rows, pins and the stripe blockages
    for word in ("DIEAREA", "ROW"):
        before, after = lines_of(start.text, word), lines_of(patched.text, word)
        check.report(f"outline {word}", before == after, f"{len(after)} lines, {'equal' if before == after else 'changed'}")
    for section in ("PINS", "BLOCKAGES"):
        before, after = start.section(section), patched.section(section)
        detail = f"{len(after.splitlines())} lines equal" if before == after else first_difference(before, after)
        check.report(section.lower(), before == after, detail)

    # Abstracts
    for old, new in args.abstract:
        with open(old) as stream:
            before = stream.read()
        with open(new) as stream:
            after = stream.read()
        detail = f"{new} equals {old}" if before == after else f"{new}: {first_difference(before, after)}"
        check.report("abstract", before == after, detail)

    # Every cell of the start stays where it was, but for fill
    moved, removed, resized, fill_removed = [], [], [], 0
    for name, component in start.components.items():
        now = patched.components.get(name)
        if fill.match(component.master):
            if now is None:
                fill_removed += 1
            elif now.master != component.master or now.place() != component.place():
                resized.append(name)
        elif now is None:
            removed.append(name)
        elif now.master != component.master:
            resized.append(name)
        elif now.place() != component.place():
            moved.append(name)
    unchanged = not (moved or removed or resized)
    check.report("existing cells", unchanged,
                 f"{len(start.components) - fill_removed} kept, {len(moved)} moved, {len(removed)} removed, "
                 f"{len(resized)} changed in size, {fill_removed} fill cells removed"
                 + ("" if unchanged else f"; first: {(moved + removed + resized)[0]}"))

    # New cells are spares or fill
    added = [name for name in patched.components if name not in start.components]
    spares = [name for name in added if name.startswith(args.prefix)]
    other = [name for name in added if not name.startswith(args.prefix) and not fill.match(patched.components[name].master)]
    new_fill = len(added) - len(spares) - len(other)
    check.report("new cells", not other and spares,
                 f"{len(spares)} spares, {new_fill} fill cells, {len(other)} others"
                 + (f"; first: {other[0]}" if other else ""))
    early = [name for name in start.components if name.startswith(args.prefix)]
    check.report("start without spares", not early, f"{len(early)} cells of the start named {args.prefix}*")

    # Nets of the start keep their pins and their wires
    changed = [name for name, pins in start.connections.items() if patched.connections.get(name) != pins]
    check.report("existing nets", not changed,
                 f"{len(start.connections)} nets, {len(changed)} with other pins" + (f"; first: {changed[0]}" if changed else ""))
    rerouted = [name for name, route in start.routes.items() if name in patched.routes and patched.routes[name] != route]
    check.report("rerouted nets", not rerouted,
                 f"{len(rerouted)} nets of the start with other wires" + (f"; first: {rerouted[0]}" if rerouted else ""))
    new_nets = [name for name in patched.connections if name not in start.connections]
    stray = [name for name in new_nets if not name.startswith(args.prefix)]
    check.report("new nets", not stray, f"{len(new_nets)} new nets, {len(stray)} not named {args.prefix}*"
                 + (f"; first: {stray[0]}" if stray else ""))

    # Each spare: dont_touch, outputs open, inputs on a tie net that holds spares alone
    flags = read_flags(args.flags)
    faults = []
    ties = {}
    for net in new_nets:
        drivers = [(inst, pin) for inst, pin in patched.connections[net]
                   if inst != "PIN" and cells.directions.get(patched.components[inst].master, {}).get(pin) == "OUTPUT"]
        strangers = [inst for inst, pin in patched.connections[net] if not inst.startswith(args.prefix)]
        if len(drivers) != 1 or not re.match(r"TIE(LO|HI)", patched.components[drivers[0][0]].master):
            faults.append(f"net {net} is not driven by one tie cell")
        if strangers:
            faults.append(f"net {net} reaches {strangers[0]}, which is no spare")
        if not flags.get(("net", net)):
            faults.append(f"net {net} is not dont_touch")
        ties[net] = drivers
    kinds = Counter()
    for name in spares:
        component = patched.components[name]
        directions = cells.directions.get(component.master)
        if directions is None:
            raise LayoutError(f"no LEF pins for {component.master}")
        kinds[component.master] += 1
        if not flags.get(("instance", name)):
            faults.append(f"{name} is not dont_touch")
        is_tie = re.match(r"TIE(LO|HI)", component.master) is not None
        for pin, direction in directions.items():
            net = patched.net_of_pin.get((name, pin))
            if direction == "OUTPUT" and not is_tie and net is not None:
                faults.append(f"{name}/{pin} drives {net}")
            elif direction == "OUTPUT" and is_tie and net not in ties:
                faults.append(f"tie {name}/{pin} drives no tie net")
            elif direction == "INPUT" and net not in ties:
                faults.append(f"{name}/{pin} is not tied ({net or 'open'})")
    flagged = {name for kind, name in flags if kind == "instance"}
    if flagged != set(spares):
        faults.append(f"the database's spares and the DEF's differ: {sorted(flagged ^ set(spares))[:3]}")
    check.report("spares", not faults,
                 f"{len(spares)} spares ({', '.join(f'{count} {master}' for master, count in sorted(kinds.items()))}), "
                 f"{len(ties)} tie nets, {len(faults)} faults" + (f"; first: {faults[0]}" if faults else ""))
    for fault in faults[1:10]:
        print(f"eco check:   {fault}")

    # Reach of the clusters
    reach, register, cluster, registers, clusters = register_reach(patched, cells, args.prefix)
    check.report("reach", reach <= args.max_reach,
                 f"each of {registers} registers within {reach:.2f} um of a whole cluster, {args.max_reach} allowed "
                 f"(farthest: {register}, cluster {cluster})")

    if check.failures:
        print(f"eco check: FAILED, {check.failures} checks")
        return 1
    print("eco check: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LayoutError as error:
        print(f"eco check: FAIL: {error}")
        sys.exit(1)
