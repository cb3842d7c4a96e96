#!/usr/bin/env python3
# Unconstrained endpoints of a fresh timer session against the reasons written in the constraints

import re
import sys

REASON = re.compile(r"^#\s+unconstrained\s+(\S+):\s+(\S.*)$")
ENDPOINT = re.compile(r"^handoff: unconstrained (\S+)$")
COUNT = re.compile(r"^handoff: (\d+) unconstrained endpoints$")
WARNING = re.compile(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$")


# Patterns and their reasons from the source constraints
def reasons(path):
    found = []
    with open(path) as sdc:
        for line in sdc:
            match = REASON.match(line.rstrip("\n"))
            if match:
                found.append((re.compile(match.group(1) + "$"), match.group(2)))
    return found


# Endpoints from a hand-off read log, or from a check_setup report, where no warning means none
def read_endpoints(path):
    with open(path) as read:
        lines = [line.rstrip("\n") for line in read]
    if any(line.startswith("handoff:") for line in lines):
        if not any(COUNT.match(line) for line in lines):
            raise ValueError(f"{path} is a read log without the count of unconstrained endpoints")
        endpoints = [ENDPOINT.match(line).group(1) for line in lines if ENDPOINT.match(line)]
        counted = next(int(COUNT.match(line).group(1)) for line in lines if COUNT.match(line))
        return endpoints, counted
    endpoints, counted, listing = [], 0, False
    for line in lines:
        if WARNING.match(line):
            counted, listing = int(WARNING.match(line).group(1)), True
        elif listing and line.startswith(" ") and line.strip():
            endpoints.append(line.strip())
        else:
            listing = False
    return endpoints, counted


def main():
    if len(sys.argv) < 3:
        print("usage: check_endpoints.py READ_LOG|CHECK_SETUP_REPORT SDC...")
        return 2
    log, sources = sys.argv[1], sys.argv[2:]
    try:
        written = [entry for source in sources for entry in reasons(source)]
        endpoints, counted = read_endpoints(log)
    except (OSError, ValueError) as error:
        print(f"endpoints: {error}")
        return 1
    if counted != len(endpoints):
        print(f"endpoints: {log} counts {counted} unconstrained endpoints and lists {len(endpoints)}")
        return 1

    # Every endpoint needs a written reason
    unexplained = []
    used = {}
    for endpoint in endpoints:
        reason = next((text for pattern, text in written if pattern.match(endpoint)), None)
        if reason is None:
            unexplained.append(endpoint)
        else:
            used[reason] = used.get(reason, 0) + 1
    for reason, count in used.items():
        print(f"endpoints: {count} unconstrained, {reason}")
    for endpoint in unexplained[:10]:
        print(f"endpoints: {endpoint} is unconstrained and has no written reason")
    if unexplained:
        print(f"endpoints: {log} FAILED, {len(unexplained)} of {len(endpoints)} unconstrained endpoints have no reason")
        return 1
    print(f"endpoints: {log} passed, {len(endpoints)} unconstrained endpoints, each with its reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
