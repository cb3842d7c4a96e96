#!/usr/bin/env python3
# Functional patch of a routed netlist

"""Write the edits that give a routed design the logic of a new synthesis.

Usage: eco_patch.py --old-synth OLD.v --new-synth NEW.v --routed ROUTED.v --lef LEF... --out PATCH.tcl

Each net of the three netlists gets a structural key: its cell's function (the
cell name without drive strength and flavour) over the keys of its inputs,
down to registers, macros, ports and constants. Buffers and delay cells are
looked through and inverter pairs cancel, so the key of a routed net equals
that of the synthesized net it came from, whatever repair did to its wire.
An endpoint (a register, clock gate or macro input, or an output port) whose
key differs between the old and the new synthesis is changed. Its new cone is
built in the routed design from routed nets with equal keys where they exist,
and from copies of the new synthesis's gates elsewhere. The patch then moves
the endpoint to that net; the gates that lose their last load are swept by
the Tcl side.

Where a changed endpoint's new function is its old one combined with one net
that the routed design already has (new = old | A, old & A, or either with A
inverted), the patch keeps the old cone and adds that one gate in front of
the endpoint instead. Both functions are simulated on 4,096 random leaf
values to find the combination; the equivalence checks of the final netlist
prove it.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram|rsu_tile)")
BUFFERS = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d")


def function_of(cell):
    """Cell name without drive strength and flavour (NAND2x1p5_ASAP7_75t_L -> NAND2)."""
    name = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    return re.sub(r"(x\d+(p\d+)?f?|xp\d+)$", "", name)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_liberty_functions(paths):
    """Boolean function of every combinational output pin, as Liberty gives it."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def evaluate(expression, values, mask):
    """Evaluate a Liberty function on bit-parallel pin values (ints of the mask's width)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^]|[01]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            value = mask & ~primary()
        elif token == "(":
            value = disjunction()
            take()
        elif token in ("0", "1"):
            value = mask if token == "1" else 0
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = mask & ~value
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    return disjunction()


class Simulator:
    """Bit-parallel values of a netlist's nets over random values of the leaves, keyed as Keys keys them."""

    def __init__(self, netlist, keys, functions, leaf_values, mask):
        self.netlist = netlist
        self.keys = keys
        self.functions = functions
        self.leaf_values = leaf_values
        self.mask = mask
        self.memo = {}

    def value(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if current.startswith("<1'b"):
                self.memo[current] = self.mask if current[4] == "1" else 0
            elif driver is None or driver[0] == "<port>" or SEQUENTIAL.match(self.netlist.cells[driver[0]]):
                self.memo[current] = self.leaf(self.keys.key(current))
            else:
                instance, pin = driver
                cell = self.netlist.cells[instance]
                inputs = self.keys.input_pins(instance)
                nets = [self.netlist.resolve(self.netlist.pins[instance][name][0]) for name in inputs]
                missing = [item for item in nets if item not in self.memo]
                if missing:
                    stack.extend(missing)
                    continue
                function = self.functions.get(cell, {}).get(pin)
                if function is None:
                    raise SystemExit("eco patch: Liberty gives no function for %s/%s" % (cell, pin))
                values = {name: self.memo[item] for name, item in zip(inputs, nets)}
                self.memo[current] = evaluate(function, values, self.mask)
            stack.pop()
        return self.memo[net]

    def leaf(self, key):
        if key not in self.leaf_values:
            self.leaf_values[key] = random.getrandbits(self.mask.bit_length())
        return self.leaf_values[key]


def cone_nets(netlist, keys, net):
    """Nets of a combinational cone, leaves included."""
    found = []
    seen = set()
    stack = [netlist.resolve(net)]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        found.append(current)
        driver = netlist.drivers.get(current)
        if current.startswith("<1'b") or driver is None or driver[0] == "<port>":
            continue
        if SEQUENTIAL.match(netlist.cells[driver[0]]):
            continue
        for name in keys.input_pins(driver[0]):
            stack.append(netlist.resolve(netlist.pins[driver[0]][name][0]))
    return found


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bh][0-9a-fA-F]+|[{}(),.;=]|\[[^\]]*\]")


def canonical(name):
    """Net or instance name as the layout database keeps it."""
    name = re.sub(r"\s+", "", name)
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}        # instance -> cell
        self.pins = {}         # instance -> {pin: [net bits, msb first]}
        self.drivers = {}      # net -> (instance, pin) or ('<port>', name) or ('<const>', value)
        self.loads = {}        # net -> [(instance, pin)]
        self.outputs = []      # output port bits
        self.aliases = {}      # net -> net it is assigned from
        self.widths = {}       # vector name -> (msb, lsb)
        self.read(path, directions)

    def bits(self, expression):
        """Flatten an expression into net bits, msb first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:-1]
            parts = split_top(inner)
            result = []
            for part in parts:
                result.extend(self.bits(part))
            return result
        constant = re.fullmatch(r"(\d+)'b([01]+)", expression)
        if constant:
            return ["<1'b%s>" % bit for bit in constant.group(2)]
        name = canonical(expression)
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def read(self, path, directions):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "wire", "inout"):
                match = re.match(r"(input|output|wire|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                names = [canonical(name) for name in split_top(match.group(5))]
                for name in names:
                    if match.group(2):
                        self.widths[name] = (int(match.group(3)), int(match.group(4)))
                    bits = self.bits(name) if match.group(2) else [name]
                    for bit in bits:
                        if keyword == "input":
                            self.drivers[bit] = ("<port>", bit)
                        elif keyword == "output":
                            self.outputs.append(bit)
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(self.bits(left), self.bits(right)):
                    self.aliases[target] = source
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit("eco patch: cannot read statement in %s: %s" % (path, statement[:120]))
            cell, instance, connections = match.group(1), canonical(match.group(2)), match.group(3)
            if cell not in directions:
                raise SystemExit("eco patch: no LEF view of cell %s (instance %s)" % (cell, instance))
            self.cells[instance] = cell
            self.pins[instance] = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                bits = self.bits(expression)
                self.pins[instance][pin] = bits
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                    direction = pin_direction(directions, cell, pin, pin_bit)
                    if direction == "OUTPUT":
                        self.drivers[bit] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin_bit))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def pin_direction(directions, cell, pin, pin_bit):
    direction = directions[cell].get(pin_bit, directions[cell].get(pin))
    if direction is None and pin_bit == pin:
        direction = directions[cell].get(pin + "[0]")
    if direction is None:
        raise SystemExit("eco patch: cell %s has no pin %s" % (cell, pin_bit))
    return direction


def canonical_register(instance):
    """Register's RTL name without the synthesis suffix (u_bank0.sram_clock_on_q$_DFF_P_ -> u_bank0.sram_clock_on_q)."""
    return re.sub(r"\$_\w+_$", "", instance)


def split_statements(body):
    statements = []
    depth = 0
    start = 0
    escaped = False
    for index, character in enumerate(body):
        if character == "\\":
            escaped = True
        elif character.isspace():
            escaped = False
        elif escaped:
            continue
        elif character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == ";" and depth == 0:
            statements.append(body[start:index])
            start = index + 1
    return statements


def split_top(text):
    parts = []
    depth = 0
    start = 0
    escaped = False
    for index, character in enumerate(text):
        if character == "\\":
            escaped = True
        elif character.isspace():
            escaped = False
        elif escaped:
            continue
        elif character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index].strip())
            start = index + 1
    if text[start:].strip():
        parts.append(text[start:].strip())
    return parts


class Keys:
    """Structural key of every net of a netlist, memoized."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.memo = {}

    def input_pins(self, instance):
        cell = self.netlist.cells[instance]
        return sorted(pin for pin in self.netlist.pins[instance]
                      if pin_direction(self.directions, cell, pin, pin) != "OUTPUT")

    def key(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            result, missing = self.compose(current)
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise SystemExit("eco patch: combinational loop near %s" % current)
                continue
            self.memo[current] = result
            stack.pop()
        return self.memo[net]

    def compose(self, net):
        if net.startswith("<1'b"):
            return "C" + net[4], []
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return "U:" + net, []
        instance, pin = driver
        if instance == "<port>":
            return "P:" + pin, []
        cell = self.netlist.cells[instance]
        if SEQUENTIAL.match(cell):
            return "R:%s:%s" % (instance, pin), []
        inputs = self.input_pins(instance)
        nets = [self.netlist.resolve(self.netlist.pins[instance][pin_name][0]) for pin_name in inputs]
        missing = [item for item in nets if item not in self.memo]
        if missing:
            return None, missing
        keys = [self.memo[item] for item in nets]
        function = function_of(cell)
        if BUFFERS.match(function) and len(keys) == 1:
            return keys[0], []
        if INVERTER.match(function) and len(keys) == 1:
            if keys[0].startswith("N:"):
                return keys[0][2:], []
            return "N:" + keys[0], []
        if SYMMETRIC.match(function):
            keys = sorted(keys)
            body = function + "(" + ",".join(keys) + ")"
        else:
            body = function + "(" + ",".join("%s=%s" % pair for pair in zip(inputs, keys)) + ")"
        if len([pin_name for pin_name, direction in self.directions[cell].items() if direction == "OUTPUT"]) > 1:
            body += "." + pin
        return "H:" + hashlib.sha1(body.encode()).hexdigest(), []


def endpoints(netlist, directions):
    """Every input pin of a register, clock gate or macro, and every output port, with its net."""
    result = {}
    for instance, cell in netlist.cells.items():
        if not SEQUENTIAL.match(cell):
            continue
        for pin, bits in netlist.pins[instance].items():
            for index, bit in enumerate(bits):
                pin_bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                if pin_direction(directions, cell, pin, pin_bit) != "OUTPUT":
                    result[(instance, pin_bit)] = bit
    for port in netlist.outputs:
        result[("<port>", port)] = port
    return result


def main():
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="registers that the change touches; every other endpoint must keep its key or be proved")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--gate-flavour", default="L", help="flavour of the gates that a decomposition adds")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    print("eco patch: reading the netlists", flush=True)
    old = Netlist(arguments.old_synth, directions)
    new = Netlist(arguments.new_synth, directions)
    routed = Netlist(arguments.routed, directions)
    old_keys = Keys(old, directions)
    new_keys = Keys(new, directions)
    routed_keys = Keys(routed, directions)

    # Find the changed endpoints
    old_ends = endpoints(old, directions)
    new_ends = endpoints(new, directions)
    added = sorted(set(new_ends) - set(old_ends))
    if added:
        raise SystemExit("eco patch: the new synthesis has endpoints that the old one lacks, e.g. %s" % (added[:5],))
    changed = []
    for end, net in sorted(new_ends.items()):
        if new_keys.key(net) != old_keys.key(old_ends[end]):
            changed.append(end)
    print("eco patch: %d of %d endpoints differ in structure" % (len(changed), len(new_ends)), flush=True)

    # Patch only the registers that the change names. Other endpoints differ in structure only, because
    # synthesis rebuilt their logic in another form; the equivalence check of the final netlist against the
    # new synthesis proves that they keep their function.
    wanted = [end for end in changed if end[0] != "<port>" and canonical_register(end[0]) in arguments.registers]
    found = {canonical_register(end[0]) for end in wanted}
    missing = sorted(set(arguments.registers) - found)
    if missing:
        raise SystemExit("eco patch: named registers whose logic did not change: %s" % " ".join(missing))
    changed = wanted
    for end in changed:
        print("eco patch: changed %s/%s" % end)

    # Index the routed nets by key, preferring the net at a cone's root over one behind a buffer
    print("eco patch: keying the routed netlist", flush=True)
    by_key = {}
    copies = {}
    for net in list(routed.drivers) + list(routed.aliases):
        net = routed.resolve(net)
        key = routed_keys.key(net)
        driver = routed.drivers.get(net, ("", ""))
        behind_buffer = driver[0] in routed.cells and BUFFERS.match(function_of(routed.cells[driver[0]]))
        if key not in by_key or (not behind_buffer and by_key[key][1]):
            by_key[key] = (net, behind_buffer)
        copies.setdefault(key, set()).add(net)

    # Build each changed endpoint's cone from routed nets and copied gates
    lines = []
    created = {}
    counter = [0]

    def build(net):
        net = new.resolve(net)
        key = new_keys.key(net)
        if key in by_key:
            return by_key[key][0]
        if net.startswith("<1'b"):
            raise SystemExit("eco patch: a constant %s has no tie cell in the routed design" % net)
        driver = new.drivers.get(net)
        if driver is None or driver[0] == "<port>":
            raise SystemExit("eco patch: %s has no driver in the routed design" % net)
        instance, pin = driver
        cell = new.cells[instance]
        if SEQUENTIAL.match(cell):
            raise SystemExit("eco patch: register or macro output %s/%s is missing in the routed design" % driver)
        if instance not in created:
            counter[0] += 1
            name = "%s%d" % (arguments.prefix, counter[0])
            created[instance] = (name, {})
            lines.append("eco_add_cell %s {%s}" % (cell, name))
            for input_pin in new_keys.input_pins(instance):
                source = build(new.pins[instance][input_pin][0])
                lines.append("eco_connect {%s} %s {%s}" % (name, input_pin, source))
        name, outputs = created[instance]
        if pin not in outputs:
            counter[0] += 1
            output_net = "%snet_%d" % (arguments.prefix, counter[0])
            outputs[pin] = output_net
            lines.append("eco_add_net {%s}" % output_net)
            lines.append("eco_connect {%s} %s {%s}" % (name, pin, output_net))
        return outputs[pin]

    # Simulate both syntheses on the same random leaf values
    random.seed(1)
    mask = (1 << 4096) - 1
    functions = read_liberty_functions(arguments.liberty)
    leaf_values = {}
    old_simulator = Simulator(old, old_keys, functions, leaf_values, mask)
    new_simulator = Simulator(new, new_keys, functions, leaf_values, mask)
    combinations = [("OR2x2", False, lambda old_value, term: old_value | term),
                    ("AND2x2", False, lambda old_value, term: old_value & term),
                    ("OR2x2", True, lambda old_value, term: old_value | (mask & ~term)),
                    ("AND2x2", True, lambda old_value, term: old_value & (mask & ~term))]

    # Find one routed net that turns the old function into the new one
    def decompose(end):
        target = new_simulator.value(new_ends[end])
        before = old_simulator.value(old_ends[end])
        candidates = []
        for net in cone_nets(new, new_keys, new_ends[end]):
            key = new_keys.key(net)
            if key in by_key and net != new.resolve(new_ends[end]):
                candidates.append((len(cone_nets(new, new_keys, net)), net, key))
        for gate, invert, combine in combinations:
            for size, net, key in sorted(candidates):
                if combine(before, new_simulator.value(net)) == target:
                    complement = key[2:] if key.startswith("N:") else "N:" + key
                    if invert and complement in copies:
                        return gate, False, sorted(copies[complement])
                    return gate, invert, sorted(copies[key])
        return None

    moves = 0
    decomposed = 0
    for end in changed:
        instance, pin = end
        if instance == "<port>":
            raise SystemExit("eco patch: output port %s changed; ports are not patched" % pin)
        if routed.cells.get(instance) is None:
            raise SystemExit("eco patch: endpoint %s/%s is missing in the routed design" % end)
        found = decompose(end)
        if found:
            # The term is taken from the copy of its net (behind the repair's buffers) nearest the endpoint
            gate, invert, terms = found
            term_nets = "{" + " ".join("{%s}" % net for net in terms) + "}"
            old_net = routed.resolve(routed.pins[instance][pin][0])
            counter[0] += 1
            name = "%s%d" % (arguments.prefix, counter[0])
            lines.append("eco_add_cell %s_ASAP7_75t_%s {%s}" % (gate, arguments.gate_flavour, name))
            lines.append("eco_add_net {%snet_%d}" % (arguments.prefix, counter[0]))
            lines.append("eco_connect {%s} A {%s}" % (name, old_net))
            if invert:
                counter[0] += 1
                inverter = "%s%d" % (arguments.prefix, counter[0])
                lines.append("eco_add_cell INVx1_ASAP7_75t_%s {%s}" % (arguments.gate_flavour, inverter))
                lines.append("eco_connect_nearest {%s} A {%s} %s" % (inverter, instance, term_nets))
                inverted = "%snet_%d" % (arguments.prefix, counter[0])
                lines.append("eco_add_net {%s}" % inverted)
                lines.append("eco_connect {%s} Y {%s}" % (inverter, inverted))
                lines.append("eco_connect {%s} B {%s}" % (name, inverted))
            else:
                lines.append("eco_connect_nearest {%s} B {%s} %s" % (name, instance, term_nets))
            term = "one of %d copies of %s" % (len(terms), terms[0])
            lines.append("eco_connect {%s} Y {%snet_%s}" % (name, arguments.prefix, name[len(arguments.prefix):]))
            lines.append("eco_insert_before {%s} %s {%snet_%s}" % (instance, pin, arguments.prefix, name[len(arguments.prefix):]))
            print("eco patch: %s/%s gets %s%s of its old logic and %s" % (instance, pin, gate, " (inverted term)" if invert else "", term))
            decomposed += 1
        else:
            source = build(new_ends[end])
            lines.append("eco_move_pin {%s} %s {%s}" % (instance, pin, source))
            print("eco patch: %s/%s gets a copy of its new cone" % end)
        moves += 1

    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from %s against %s\n" % (arguments.new_synth, arguments.routed))
        for line in lines:
            handle.write(line + "\n")
    print("eco patch: %d endpoints changed, %d by one gate on the old logic, %d gates copied, %s written"
          % (moves, decomposed, len(created), arguments.out))


if __name__ == "__main__":
    sys.exit(main())
