#!/bin/bash
# Activity simulation for power

set -uo pipefail
action=$1
work=$2
shift 2

# Build the model once, two-state from zero, with a SAIF dump that keeps the netlist's underscore names.
# The RTL's assertions are left out: before the reset reaches them they compare RTL registers with the
# netlist's, whose zero start state is another value.
if [ "$action" = build ]; then
    mkdir -p "$work"
    echo "power sim: building power_tb from $# files"
    start=$SECONDS
    if ! poppy verilate --binary --timing --top-module power_tb --Mdir "$work/obj" -j "${THREADS:-4}" \
            --trace-saif --trace-underscore --no-assert -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
            "$@" > "$work/build.log" 2>&1; then
        grep -i -A4 '%error' "$work/build.log" | head -30
        echo "power sim: ERROR the model did not build (see $work/build.log)"
        exit 2
    fi
    echo "power sim: built in $((SECONDS - start)) s"
    exit 0
fi

# Run one window; the log is the second argument, the rest are plusargs
if [ "$action" = run ]; then
    log=$1
    shift
    start=$SECONDS
    "$work/obj/Vpower_tb" "$@" > "$log" 2>&1
    status=$?
    echo "power sim: run $* ended with status $status in $((SECONDS - start)) s"
    exit $status
fi

echo "power sim: ERROR unknown action $action"
exit 2
