#!/usr/bin/env python3
# Closed constraints of the hand-off

import re
import sys

COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "group_path", "set_case_analysis", "set_logic_zero", "set_logic_one",
    "set_disable_timing", "set_sense", "set_timing_derate", "set_driving_cell", "set_input_transition",
    "set_load", "set_max_transition", "set_max_capacitance", "set_max_fanout",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}


# Commands with their first line number, continuations joined and comments left out
def commands(path):
    start, parts = None, []
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            line = line.rstrip("\n")
            if not parts and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if start is None:
                start = number
            if line.endswith("\\"):
                parts.append(line[:-1])
                continue
            parts.append(line)
            yield start, " ".join(parts)
            start, parts = None, []
    if parts:
        yield start, " ".join(parts)


# Drop every braced word, whose content Tcl takes literally
def unbraced(text):
    out, depth = [], 0
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth = max(depth - 1, 0)
        elif depth == 0:
            out.append(char)
    return "".join(out), depth


def check(path):
    problems, count, clocks = [], 0, 0
    for number, text in commands(path):
        count += 1
        bare, depth = unbraced(text)
        words = bare.split()
        name = words[0] if words else ""
        if depth:
            problems.append((number, "unbalanced braces"))
        if name not in COMMANDS:
            problems.append((number, f"command '{name}' is not a constraint"))
        if name == "create_clock":
            clocks += 1
        if "$" in bare:
            problems.append((number, "reads a variable"))
        for query in re.findall(r"\[\s*([^\s\]]*)", bare):
            if query not in QUERIES:
                problems.append((number, f"runs '[{query}'"))
    if not count:
        problems.append((0, "holds no command"))
    elif not clocks:
        problems.append((0, "creates no clock"))
    return count, problems


def main(paths):
    if not paths:
        print("handoff_check_sdc: name one SDC file or more")
        return 1
    failed = False
    for path in paths:
        try:
            count, problems = check(path)
        except OSError as error:
            print(f"sdc: {path}: {error.strerror}, FAIL")
            failed = True
            continue
        for number, problem in problems[:20]:
            print(f"sdc: {path} line {number}: {problem}")
        if problems:
            print(f"sdc: {path}: {len(problems)} problems in {count} commands, FAIL")
            failed = True
        else:
            print(f"sdc: {path}: {count} commands, all closed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
