#!/usr/bin/env python3
"""Output port removal from a flat gate netlist."""

import re
import sys


def strip(text, ports):
    for port in ports:
        # Drop the port from the header list
        text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);",
                      lambda m: m.group(1) + ",".join(
                          p for p in m.group(2).split(",") if p.strip() != port) + ");",
                      text, count=1, flags=re.S)
        # Drop its declaration and the assignments that drive it
        text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\n", "", text, flags=re.M)
        text = re.sub(r"^\s*assign\s+" + re.escape(port) + r"(\[\d+\])?\s*=.*;\n", "", text, flags=re.M)
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py IN OUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    result = strip(text, ports)
    for port in ports:
        if re.search(r"\b" + re.escape(port) + r"\b", result):
            sys.exit(f"strip_ports: {port} is still named in {target}")
    open(target, "w").write(result)
    print(f"strip_ports: removed {' '.join(ports)} from {target}")


if __name__ == "__main__":
    main()
