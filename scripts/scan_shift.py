#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys

EXIT_FAIL = 1
EXIT_ERROR = 2


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.drivers = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=#~])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unreadable text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append((kind, match.group()))
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        value = int(digits, {"h": 16, "d": 10}[base])
        digits = format(value, "b")
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("netlist ends early")
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def identifier(self):
        value = self.take()
        return value[1:] if value.startswith("\\") else value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if self.tokens[self.index][0] == "constant":
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = int(self.take())
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "#":
            raise NetlistError(f"module {module.name} has parameters")
        self.take("(")
        while self.peek() != ")":
            if self.take() in ("input", "output", "inout"):
                raise NetlistError(f"module {module.name}: ANSI port lists are not read here")
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.identifier()
                    if span:
                        module.ranges[name] = span
                    if token != "wire":
                        module.ports[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"module {module.name}: assign of unequal widths")
                module.assigns += list(zip(left, right))
            else:
                cell = token.lstrip("\\")
                if self.peek() == "#":
                    raise NetlistError(f"module {module.name}: instance of {cell} has parameters")
                instance = Instance(cell, self.identifier())
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    bits = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    instance.pins[pin] = bits
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[instance.name] = instance


# Cell models: pin directions, and which cells pass a value straight or inverted
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.function = {}

    def bits(self, pin):
        if pin not in self.ranges:
            return [pin]
        msb, lsb = self.ranges[pin]
        step = -1 if msb >= lsb else 1
        return [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]

    @property
    def kind(self):
        if not hasattr(self, "_kind"):
            self._kind = self.classify()
        return self._kind

    def classify(self):
        if {"SI", "SE"} <= set(self.inputs) and self.outputs:
            return "scan_flop"
        if {"CLK", "ENA", "SE"} <= set(self.inputs) and self.outputs == ["GCLK"]:
            return "clock_gate"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            body = self.function.get(self.outputs[0], "").replace(" ", "")
            source = self.inputs[0]
            if body == source:
                return "buffer"
            if body in (f"~{source}", f"~({source})", f"!{source}"):
                return "inverter"
        if len(self.inputs) == 2 and len(self.outputs) == 1:
            body = self.function.get(self.outputs[0], "").replace(" ", "").strip("()")
            first, second = self.inputs
            if body in (f"{first}&{second}", f"{second}&{first}"):
                return "and"
        return "logic"


def read_cell_models(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            cell = Cell(match.group(1))
            body = match.group(2)
            for direction, msb, lsb, name in re.findall(
                    r"\b(input|output)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", body):
                (cell.inputs if direction == "input" else cell.outputs).append(name)
                if msb:
                    cell.ranges[name] = (int(msb), int(lsb))
            for output, expression in re.findall(r"\bassign\s+(\w+)\s*=\s*([^;]+);", body):
                cell.function[output] = expression.strip()
            cells[cell.name] = cell
    return cells


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.top = modules[top]

    def direction(self, instance, pin):
        if instance.cell in self.modules:
            direction = self.modules[instance.cell].ports.get(re.sub(r"\[\d+\]$", "", pin))
        elif instance.cell in self.cells:
            cell = self.cells[instance.cell]
            pin = re.sub(r"\[\d+\]$", "", pin)
            direction = "output" if pin in cell.outputs else "input" if pin in cell.inputs else None
        else:
            raise NetlistError(f"cell {instance.cell} ({instance.name}) has no model")
        if direction is None:
            raise NetlistError(f"{instance.cell} has no pin {pin} ({instance.name})")
        return direction

    def pin_bits(self, instance):
        module = self.modules.get(instance.cell) or self.cells.get(instance.cell)
        if module is None and instance.pins:
            raise NetlistError(f"cell {instance.cell} ({instance.name}) has no model")
        for pin, bits in instance.pins.items():
            names = module.bits(pin)
            if bits and len(bits) != len(names):
                raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits on a port of {len(names)}")
            for index, name in enumerate(names):
                yield name, bits[index] if bits else None

    def drivers(self, module):
        if module.drivers is not None:
            return module.drivers
        drivers = {}

        def add(net, driver):
            if net in drivers:
                raise NetlistError(f"{module.name}: net {net} has two drivers, {drivers[net]} and {driver}")
            drivers[net] = driver

        for name, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    add(bit, ("port", bit))
        for left, right in module.assigns:
            add(left, ("assign", right))
        for instance in module.instances.values():
            connections = dict(self.pin_bits(instance))
            instance.bit_pins = connections
            for pin, net in connections.items():
                if net is not None and self.direction(instance, pin) == "output":
                    add(net, ("cell", instance, pin))
        module.drivers = drivers
        return drivers

    # Follow a net back through buffers, inverters, port bits and levels of hierarchy. Frames are
    # (module, instance in its parent) from the top down.
    def trace(self, frames, net, through_clock_gates=False):
        inversions = 0
        for _ in range(100000):
            module = frames[-1][0]
            if net.startswith("1'b"):
                return ("constant", frames, net, inversions)
            driver = self.drivers(module).get(net)
            if driver is None:
                return ("undriven", frames, net, inversions)
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                if len(frames) == 1:
                    return ("port", frames, net, inversions)
                instance = frames[-1][1]
                net = instance.bit_pins.get(net)
                frames = frames[:-1]
                if net is None:
                    return ("undriven", frames, f"{instance.name}.{driver[1]}", inversions)
                continue
            instance, pin = driver[1], driver[2]
            if instance.cell in self.modules:
                frames = frames + [(self.modules[instance.cell], instance)]
                net = pin
                continue
            kind = self.cells[instance.cell].kind
            source = None
            if kind == "buffer" or kind == "inverter":
                source = self.cells[instance.cell].inputs[0]
                inversions += kind == "inverter"
            elif kind == "clock_gate" and through_clock_gates:
                source = "CLK"
            if source is None:
                return ("cell", frames, (instance, pin), inversions)
            net = instance.bit_pins.get(source)
            if net is None:
                return ("undriven", frames, f"{instance.name}.{source}", inversions)
        raise NetlistError(f"loop while tracing {net}")

    def scan_flops(self, module, prefix=""):
        for instance in module.instances.values():
            if instance.cell in self.modules:
                yield from self.scan_flops(self.modules[instance.cell], f"{prefix}{instance.name}/")
            elif instance.cell in self.cells and self.cells[instance.cell].kind == "scan_flop":
                yield f"{prefix}{instance.name}"


def path_name(frames, instance):
    return "/".join([frame[1].name for frame in frames[1:]] + [instance.name])


def describe(result):
    kind, frames, item, _ = result
    if kind == "cell":
        instance, pin = item
        return f"{instance.cell} {path_name(frames, instance)} pin {pin}"
    if kind == "port":
        return f"port {item}"
    return f"{kind} {item}"


# Walk each chain from its scan output back to its scan input
def trace_chains(design):
    top = design.top
    if "scan_out" not in top.ports or "scan_in" not in top.ports or "scan_en" not in top.ports:
        raise NetlistError(f"{top.name} has no scan_in, scan_out or scan_en port")
    design.drivers(top)
    chains = []
    problems = []
    for out_bit in sorted(top.bits("scan_out"), key=bit_index):
        frames = [(top, None)]
        net = out_bit
        flops = []
        members = set()
        inversions = 0
        clocks = set()
        gate = None
        while True:
            result = design.trace(frames, net)
            kind, frames, item, extra = result
            inversions += extra
            if kind == "port":
                break

            # Pass the scan_en gate of the scan output, and the gate at a block's scan output where the
            # chain goes on at the top
            if kind == "cell" and design.cells[item[0].cell].kind == "and":
                instance = item[0]
                name = path_name(frames, instance)
                enables = []
                for pin in design.cells[instance.cell].inputs:
                    source = design.trace(frames, instance.bit_pins.get(pin) or "1'b0")
                    if source[0] == "port" and source[2] == "scan_en" and source[3] % 2 == 0:
                        enables.append(pin)
                if len(enables) != 1:
                    problems.append(f"chain to {out_bit}: the gate {name} does not take scan_en on exactly one input")
                    break
                data = [pin for pin in design.cells[instance.cell].inputs if pin != enables[0]][0]
                if not flops and gate is None:
                    gate = name
                    gate_pin = enables[0]
                net = instance.bit_pins.get(data)
                if net is None:
                    problems.append(f"chain to {out_bit} is broken at {name}: {data} is open")
                    break
                continue

            if kind != "cell" or design.cells[item[0].cell].kind != "scan_flop" or item[1] != "QN":
                problems.append(f"chain to {out_bit} is broken after {len(flops)} flops: it reaches {describe(result)}")
                break
            instance = item[0]
            name = path_name(frames, instance)
            if name in members:
                problems.append(f"chain to {out_bit} reaches {name} a second time")
                break
            flops.append(name)
            members.add(name)
            inversions += 1

            # Check scan enable and clock of each member
            enable = design.trace(frames, instance.bit_pins.get("SE") or "1'b0")
            if enable[0] != "port" or enable[2] != "scan_en" or enable[3] % 2:
                problems.append(f"{name}: SE reaches {describe(enable)}, not scan_en")
            clock = design.trace(frames, instance.bit_pins.get("CLK") or "1'b0", through_clock_gates=True)
            if clock[0] != "port" or clock[3] % 2:
                problems.append(f"{name}: CLK reaches {describe(clock)}, not a clock port")
            else:
                clocks.add(clock[2])
            net = instance.bit_pins.get("SI")
            if net is None:
                problems.append(f"chain to {out_bit} is broken at {name}: SI is open")
                break
        if kind != "port":
            continue
        if not item.startswith("scan_in"):
            problems.append(f"chain to {out_bit} starts at port {item}, not at a scan input")
            continue
        if len(clocks) > 1:
            problems.append(f"chain to {out_bit} mixes clocks {sorted(clocks)}")
        flops.reverse()
        chains.append({"in": item, "out": out_bit, "flops": flops, "inversions": inversions,
                       "clock": min(clocks) if clocks else None, "gate": gate,
                       "gate_pin": gate_pin if gate else None})

    # Check that every scan flop sits on exactly one chain
    starts = {}
    for chain in chains:
        if chain["in"] in starts:
            problems.append(f"{chain['in']} starts two chains, to {starts[chain['in']]} and {chain['out']}")
        starts[chain["in"]] = chain["out"]
        if not chain["flops"]:
            problems.append(f"chain to {chain['out']} holds no flop")
    seen = {}
    for chain in chains:
        for name in chain["flops"]:
            if name in seen:
                problems.append(f"{name} is on two chains, to {seen[name]} and {chain['out']}")
            seen[name] = chain["out"]
    missing = [name for name in design.scan_flops(top) if name not in seen]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no complete chain, such as {missing[0]}")
    return chains, len(seen), problems


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# Harness header: the chain table and the port accessors of this level
def write_header(path, design, chains, clocks):
    top = design.top
    lines = ['#include "Vdut.h"', "", "static const ChainSpec chain_specs[] = {"]
    for chain in chains:
        lines.append(f'    {{"{chain["out"]}", {bit_index(chain["in"])}, {bit_index(chain["out"])}, '
                     f'{len(chain["flops"])}, {chain["inversions"] % 2}}},')
    lines += ["};", "", "static void set_clocks(Vdut* dut, int level) {"]
    lines += [f"    dut->{clock} = level;" for clock in clocks]
    lines += ["}", ""]

    # Hold every other input low, so that only scan_en opens the clock gates
    lines.append("static void hold_inputs(Vdut* dut) {")
    for name, direction in sorted(top.ports.items()):
        if direction != "input" or name in clocks or name in ("scan_en", "scan_in"):
            continue
        width = len(top.bits(name))
        if width > 64:
            lines.append(f"    for (int i = 0; i < {(width + 31) // 32}; i++) dut->{name}[i] = 0;")
        else:
            lines.append(f"    dut->{name} = 0;")
    lines += ["}", ""]
    in_width = len(top.bits("scan_in"))
    out_width = len(top.bits("scan_out"))
    if in_width > 64 or out_width > 64:
        raise NetlistError("more than 64 scan ports")
    lines += ["static void set_scan_in(Vdut* dut, uint64_t bits) {",
              f"    dut->scan_in = bits & {(1 << in_width) - 1}ULL;", "}", "",
              "static uint64_t get_scan_out(Vdut* dut) {",
              "    return dut->scan_out;", "}", ""]
    open(path, "w").write("\n".join(lines))


def break_netlist(text, design, chains, how, report):
    if how == "link":
        own = [chain for chain in chains if "/" not in chain["flops"][len(chain["flops"]) // 2]]
        if not own:
            raise NetlistError("no chain has its middle flop in the top module")
        chain = own[0]
        index = len(chain["flops"]) // 2
        name = chain["flops"][index]
        skipped = design.top.instances[chain["flops"][index - 1]]
        new = skipped.bit_pins["SI"]
        report(f"break: SI of {name} (flop {index} of the chain to {chain['out']}) takes the SI net {new} "
               f"of the flop before it, which drops out of the chain")
        target = "SI"
    elif how == "gate":
        gates = sorted(name for name, instance in design.top.instances.items()
                       if instance.cell in design.cells and design.cells[instance.cell].kind == "clock_gate")
        if not gates:
            raise NetlistError("no clock gate to break")
        name = gates[len(gates) // 2]
        report(f"break: SE of clock gate {name} tied low")
        target, new = "SE", "1'b0"
    elif how == "enable":
        own = [chain for chain in chains if chain["gate"] and "/" not in chain["gate"]]
        if not own:
            raise NetlistError("no scan output has a gate in the top module")
        chain = own[0]
        name = chain["gate"]
        target, new = chain["gate_pin"], "1'b1"
        report(f"break: scan_en input {target} of the gate {name} at {chain['out']} tied high")
    else:
        raise NetlistError(f"unknown break {how}")

    if not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?|1'b[01]", new):
        new = f"\\{new} "
    escaped = re.escape(name)
    pattern = re.compile(r"(\\?" + escaped + r"\s*\((?:[^;]*?))\." + target + r"\(([^)]*)\)", re.DOTALL)
    result, count = pattern.subn(lambda m: f"{m.group(1)}.{target}({new})", text, count=1)
    if count != 1:
        raise NetlistError(f"could not edit {name}.{target} in the netlist copy")
    return result


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist files; the first holds the top, later ones the hardened blocks")
    parser.add_argument("--models", action="append", required=True, help="simulation models of cells and macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="build-and-run command of the cycle simulation")
    parser.add_argument("--harness", default=os.path.join(os.path.dirname(__file__), "scan_shift_harness.cpp"))
    parser.add_argument("--pattern", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="break_how", choices=["link", "gate", "enable"])
    options = parser.parse_args()

    def report(message):
        print(f"scan shift: {message}", flush=True)

    os.makedirs(options.work, exist_ok=True)

    # Read the cell models and the netlists
    cells = read_cell_models(options.models)
    modules = {}
    texts = []
    for path in options.netlist:
        text = open(path).read()
        texts.append(text)
        modules.update(Parser(tokenize(text)).modules())
    report(f"read {len(options.netlist)} netlists, {len(cells)} cell models, top {options.top}")
    design = Design(modules, cells, options.top)

    # Break one link in a copy, then read the copy
    netlists = list(options.netlist)
    if options.break_how:
        chains, _, problems = trace_chains(design)
        if problems or not chains:
            raise NetlistError("the netlist must trace clean before a link is broken")
        broken = break_netlist(texts[0], design, chains, options.break_how, report)
        netlists[0] = os.path.join(options.work, "broken.v")
        open(netlists[0], "w").write(broken)
        modules = {}
        for path in netlists:
            modules.update(Parser(tokenize(open(path).read())).modules())
        design = Design(modules, cells, options.top)

    # Trace the chains from the netlist
    chains, flop_count, problems = trace_chains(design)
    for chain in chains:
        report(f"chain {chain['in']} -> {chain['out']}: {len(chain['flops'])} flops on {chain['clock']}, "
               f"{chain['inversions']} inversions, first {chain['flops'][0]}, last {chain['flops'][-1]}, "
               f"gate {chain['gate'] or 'none'}")
    for problem in problems[:20]:
        report(f"FAIL {problem}")
    if len(problems) > 20:
        report(f"FAIL and {len(problems) - 20} more problems")
    if problems:
        return EXIT_FAIL
    report(f"{flop_count} scan flops on {len(chains)} chains")

    # Build the simulation and shift
    clocks = sorted({chain["clock"] for chain in chains})
    header = os.path.join(options.work, "chains.h")
    write_header(header, design, chains, clocks)
    empty = os.path.join(options.work, "empty_cells.v")
    used = {instance.cell for module in modules.values() for instance in module.instances.values()}
    with open(empty, "w") as stubs:
        for cell in sorted(used - set(cells) - set(modules)):
            pins = {pin for module in modules.values() for instance in module.instances.values()
                    if instance.cell == cell for pin in instance.pins}
            if pins:
                raise NetlistError(f"cell {cell} has pins and no model")
            stubs.write(f"module {cell}();\nendmodule\n")
    sources = netlists + options.models + [empty]
    report(f"simulating {len(chains)} chains on {', '.join(clocks)} with {options.pattern}-bit patterns")
    command = options.simulator.split() + [options.work, options.top, os.path.abspath(options.harness)] + \
        sources + ["--", f"+pattern={options.pattern}", f"+seed={options.seed}"]
    return subprocess.call(command)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan shift: ERROR {type(error).__name__}: {error}", flush=True)
        sys.exit(EXIT_ERROR)
