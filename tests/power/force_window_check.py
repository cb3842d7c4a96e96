#!/usr/bin/env python3
# Checks of the forced idle window

import argparse
import csv
import re
import sys

SRAM_PATH = re.compile(r"(?:^|[./])u_bank(\d+)[./]u_sram$")
NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$")


class CheckError(Exception):
    pass


def say(message):
    sys.stdout.write(f"force window: {message}\n")
    sys.stdout.flush()


def clock_activity(path, scope):
    """T0, T1 and TC of the clk net at the scope and of the clk pin of each bank's SRAM below it."""
    found = {}
    stack = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(("instance", text.split(None, 1)[1]))
            elif text == "(NET":
                stack.append(("net", ""))
            elif text == "(SAIFILE":
                stack.append(("file", ""))
            elif text == ")":
                if not stack:
                    raise CheckError(f"{path}:{number}: unbalanced parenthesis")
                stack.pop()
            elif text.startswith("(") and stack and stack[-1][0] == "net":
                match = NET_LINE.match(text)
                if not match:
                    raise CheckError(f"{path}:{number}: net line not understood: {text}")
                if match.group(1) != "clk":
                    continue
                path_names = [name for kind, name in stack if kind == "instance"]
                if path_names[:len(scope)] != scope:
                    continue
                below = "/".join(path_names[len(scope):])
                sram = SRAM_PATH.search(below)
                if below == "":
                    key = "clk"
                elif sram:
                    key = int(sram.group(1))
                else:
                    continue
                if key in found:
                    raise CheckError(f"{path}: a second clk for {key} at line {number}")
                found[key] = tuple(int(match.group(index)) for index in (2, 3, 4))
    if stack:
        raise CheckError(f"{path} ends inside an instance or without closing the file")
    return found


def check_activity(options):
    scope = options.scope.split("/")
    found = clock_activity(options.saif, scope)
    if "clk" not in found:
        raise CheckError(f"{options.saif} has no clk net at {options.scope}")
    clock_low, clock_high, clock_toggles = found["clk"]
    # Allow two toggles either way. The bounds are rounded to 0.1 ns, so an edge next to one can fall in or
    # out, and a dump that starts with clk high counts the first sample as a toggle.
    if options.cycles and abs(clock_toggles - 2 * options.cycles) > 2:
        raise CheckError(f"clk toggles {clock_toggles} times, not twice in each of the window's {options.cycles} cycles")
    cycles = options.cycles or clock_toggles // 2
    say(f"{options.saif}: clk at {options.scope} toggles {clock_toggles} times in {cycles} cycles, "
        f"high {100.0 * clock_high / (clock_low + clock_high):.1f}% of the window")
    banks = sorted(key for key in found if key != "clk")
    if banks != list(range(options.srams)):
        raise CheckError(f"SRAM clocks found for banks {banks}, expected 0 to {options.srams - 1}")

    # Each SRAM clock must follow clk in every cycle, with the same high time
    short = []
    for bank in banks:
        low, high, toggles = found[bank]
        high_share = high / (low + high)
        say(f"  bank {bank} SRAM clk: {toggles} toggles, "
            f"high {100.0 * high_share:.1f}% of the window")
        if abs(toggles - clock_toggles) > 1 or abs(high - clock_high) > 0.02 * (low + high):
            short.append(bank)
    if short:
        raise CheckError(f"the SRAM clock of bank {', '.join(str(bank) for bank in short)} does not toggle "
                         f"in every cycle of the window")
    say(f"PASS every one of the {options.srams} SRAM clocks toggles in every cycle")


def check_power(options):
    totals = {}
    with open(options.table, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["section"] == "total" and row["item"] in ("standard_cells", "design") and row["quantity"] == "total":
                totals[(row["corner"], row["window"], row["item"])] = float(row["value"])
            if row["section"] == "level" and row["item"] == "srams":
                totals[(row["corner"], row["window"], "srams")] = float(row["value"])
    corners = sorted({corner for corner, _, _ in totals})
    if not corners:
        raise CheckError(f"{options.table} has no totals")
    low = []
    for corner in corners:
        figures = {}
        for window in ("idle", "forced"):
            for item in ("standard_cells", "srams"):
                if (corner, window, item) not in totals:
                    raise CheckError(f"{options.table} has no {item} total for {window} at {corner}")
                figures[(window, item)] = totals[(corner, window, item)]
        say(f"{corner}: standard cells {figures[('idle', 'standard_cells')]:.3f} mW with the force clear, "
            f"{figures[('forced', 'standard_cells')]:.3f} mW with it set; SRAMs "
            f"{figures[('idle', 'srams')]:.3f} and {figures[('forced', 'srams')]:.3f} mW")
        if figures[("forced", "standard_cells")] < figures[("idle", "standard_cells")]:
            low.append(corner)
    if low:
        raise CheckError(f"the standard cells take less idle power with the force set than clear at {', '.join(low)}")
    say("PASS the standard cells take at least as much idle power with the force set as clear at every corner")


def main():
    parser = argparse.ArgumentParser(description="SRAM clock activity and idle power of the forced window")
    commands = parser.add_subparsers(dest="command", required=True)
    activity = commands.add_parser("activity", help="every SRAM clock toggles in every cycle of a SAIF file")
    activity.add_argument("--saif", required=True)
    activity.add_argument("--scope", default="power_tb/bench/dut")
    activity.add_argument("--srams", type=int, default=8)
    activity.add_argument("--cycles", type=int, default=0, help="clk cycles of the window, 0 to take them from clk")
    power = commands.add_parser("power", help="forced idle power of the standard cells at least that of plain idle")
    power.add_argument("--table", required=True)
    options = parser.parse_args()
    try:
        if options.command == "activity":
            check_activity(options)
        else:
            check_power(options)
    except (CheckError, OSError, ValueError, KeyError) as error:
        say(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
