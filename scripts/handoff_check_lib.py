#!/usr/bin/env python3
# Minimum periods of a delivered timing model against its mode's clocks

import re
import sys

UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


# Clock periods by port, in ps, from the mode's constraints as the timer wrote them
def clock_periods(path):
    periods = {}
    with open(path) as sdc:
        for line in sdc:
            if not line.startswith("create_clock"):
                continue
            match = re.match(r"create_clock -name (\S+) -period ([\d.]+) \[get_ports \{?([^}\]]+?)\}?\]\s*$", line.strip())
            if not match:
                raise ValueError(f"{path}: unparsed clock: {line.strip()}")
            periods[match.group(3)] = (match.group(1), float(match.group(2)))
    if not periods:
        raise ValueError(f"{path}: no create_clock")
    return periods


# Minimum periods by clock pin, in ps. Every minimum_period group must parse.
def minimum_periods(path):
    with open(path) as liberty:
        text = liberty.read()
    unit = re.search(r'time_unit\s*:\s*"?([^";]+)"?\s*;', text)
    if not unit or unit.group(1) not in UNITS:
        raise ValueError(f"{path}: no known time_unit")
    scale = UNITS[unit.group(1)]
    groups = re.findall(
        r'timing\s*\(\s*\)\s*\{\s*related_pin\s*:\s*"([^"]+)"\s*;\s*timing_type\s*:\s*minimum_period\s*;\s*'
        r'rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([\d.eE+-]+)"\s*\)\s*;\s*\}\s*'
        r'fall_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([\d.eE+-]+)"\s*\)\s*;\s*\}', text)
    count = len(re.findall(r"timing_type\s*:\s*minimum_period\s*;", text))
    if count != len(groups):
        raise ValueError(f"{path}: {count} minimum_period groups, {len(groups)} of them parsed")
    periods = {}
    for pin, rise, fall in groups:
        value = max(float(rise), float(fall)) * scale
        periods[pin] = max(value, periods.get(pin, 0.0))
    return periods


def main():
    if len(sys.argv) != 3:
        print("usage: handoff_check_lib.py LIBERTY SDC")
        return 2
    liberty, sdc = sys.argv[1:]
    try:
        clocks = clock_periods(sdc)
        periods = minimum_periods(liberty)
    except (OSError, ValueError) as error:
        print(f"minimum period: {error}")
        return 1

    # Compare each clock pin's minimum period with the period of the clock on that port
    failures = 0
    for pin, value in sorted(periods.items()):
        if pin not in clocks:
            print(f"minimum period: {liberty}: {pin} has {value:.1f} ps and no clock in {sdc}")
            failures += 1
            continue
        name, period = clocks[pin]
        verdict = "exceeds" if value > period else "within"
        print(f"minimum period: {pin} {value:.1f} ps {verdict} {name} at {period:.1f} ps (margin {period - value:.1f} ps)")
        failures += value > period
    for pin, (name, period) in sorted(clocks.items()):
        if pin not in periods:
            print(f"minimum period: {pin} has no minimum period in {liberty}; {name} has no register path inside")
    if failures:
        print(f"minimum period: {liberty} FAILED on {failures} clock pins")
        return 1
    print(f"minimum period: {liberty} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
