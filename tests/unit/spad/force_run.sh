#!/bin/bash
# Force bench run

# force_run.sh EXPECT BINARY LOG PLUSARGS...
# EXPECT is "pass", or the assertion that must fire first on a wrong build. ROOT names the repository.
set -uo pipefail
expect=$1
binary=$2
log=$3
shift 3

# Run from the repository, which holds the case files, and show the progress lines as they come
name=$(basename "$log" .log)
echo "run: $name: $*"
mkdir -p "$(dirname "$log")"
cd "${ROOT:?ROOT is not set}" || exit 1
start=$SECONDS
"$binary" "$@" 2>&1 | tee "$log" | grep --line-buffered -E '^\[.*force: |^spad force|^BENCH|Assertion failed'
status=${PIPESTATUS[0]}
took=$((SECONDS - start))

# Judge a run that must pass
if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] &&
       grep -q '^spad force: PASS' "$log" && ! grep -qE 'Assertion failed|%Error' "$log"; then
        echo "$name: passed in $took s"
        exit 0
    fi
    echo "$name: FAILED (status $status, log $log)"
    exit 1
fi

# Judge a run on a wrong build, which must fail on the named assertion after the bit was set
first=$(grep -m1 'Assertion failed' "$log")
if [ "$status" -ne 0 ] && grep -q 'spad force: MODE.clock_gate_force 1 at edge W' "$log" && [[ "$first" == *".$expect:"* ]]; then
    echo "$name: caught by $expect in $took s, as it must be"
    exit 0
fi
echo "$name: NOT caught by $expect (status $status, first assertion '${first:-none}', log $log)"
exit 1
