#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# Run one check, keep its log, count it
check() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name ..."
    if "$@" >"$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -15 "$LOGS/$name.log"
    fi
}

# Pass only when the command fails, to show a check catching a bad input
must_fail() {
    ! "$@"
}

# Read the verdict line of a sign-off run
verdict_ok() {
    local log=$1
    local verdict
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
    [[ -n "$verdict" ]] || { echo "no verdict line in $log"; return 1; }
    [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL)\  ]]
}

signoff_run() {
    local log=$1
    shift
    signoff run "$@" >"$log" 2>&1
    local status=$?
    cat "$log"
    [ "$status" -eq 0 ] && verdict_ok "$log"
}

# Reference model
check model-selftest python3 model/selftest.py
check model-selftest-bad must_fail python3 model/selftest.py --inject-error
check model-cases python3 model/gen_cases.py --check

# Sign-off: lock, design files, testbench and mutants on the RTL
check signoff-function signoff_run "$LOGS/signoff-function.out" signoff/colugo_rsu.toml \
    --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff/ci-function

# Tile flow through global placement, its checks, equivalence and early sign-off
check tile-place make ci-tile-place
check floorplan-check make ci-floorplan-check
check floorplan-check-bad make floorplan-check-bad
check equivalence make ci-equivalence
check early-tile make ci-early-tile
check early-top make ci-early-top

# Scan shift through every chain of the stitched tile, and four-state reset of the top and the tile
check scan-shift-tile make scan-shift-tile
check scan-shift-bad-tile make scan-shift-bad-tile
check xprop make xprop
check xprop-bad make xprop-bad
check xprop-tile-stitched make xprop-tile-stitched

# SRAM clock gates: access, idle and force checks with their directed cases, bad enables and wrong builds
check spad-gates make -C tests/unit/spad all

# SRAM access proof on the RTL, with its bad inputs
check sram-access make sram-access
check sram-access-bad make sram-access-bad

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
