#!/usr/bin/env python3
"""Doctored copy of a DEF with one pin moved to the opposite edge, for a negative test of the floorplan check."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: doctor_def.py IN OUT PIN")
    source, target, pin = sys.argv[1:]
    text = open(source).read()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    top = int(die.group(4))
    pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ PLACED \( )(\d+) (\d+)( \) )(\w+)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"doctor_def: no pin {pin} in {source}")
    moved = top - int(match.group(3))
    text = text[:match.start()] + match.group(1) + match.group(2) + f" {moved}" + match.group(4) + "S" + text[match.end():]
    open(target, "w").write(text)
    print(f"doctor_def: moved {pin} from y {match.group(3)} to {moved} in {target}")


if __name__ == "__main__":
    main()
