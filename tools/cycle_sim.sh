#!/bin/bash
# Cycle-based simulation with a C++ harness

set -uo pipefail
work=$1
top=$2
harness=$3
shift 3
sources=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    sources+=("$1")
    shift
done
[ $# -gt 0 ] && shift

# Build the model; the harness includes chains.h from the work folder
echo "cycle sim: building $top from ${#sources[@]} files"
start=$SECONDS
if ! poppy verilate --cc --exe --build -j "${THREADS:-4}" --prefix Vdut --top-module "$top" \
        --Mdir "$work/obj" -CFLAGS "-O1 -I$(realpath "$work")" -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique \
        "${sources[@]}" "$harness" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "cycle sim: ERROR the model did not build (see $work/build.log)"
    exit 2
fi
echo "cycle sim: built in $((SECONDS - start)) s"

# Run with a random start state. Exit 1 is the harness's verdict, so anything above it becomes 2.
"$work/obj/Vdut" +verilator+rand+reset+2 +verilator+seed+1 "$@"
status=$?
if [ $status -gt 1 ]; then
    echo "cycle sim: ERROR the model ended with status $status"
    exit 2
fi
exit $status
