#!/bin/bash
# Four-state simulation

set -uo pipefail
work=$1
top=$2
shift 2

# Run on one thread so that runs repeat; the simulator exits 1 on $error
mkdir -p "$work"
echo "four-state sim: $top from $# files"
poppy sim --top "$top" --seed 1 --threads 1 --timescale 1ns/1ps -nospecify --cache "$work/cache" "$@" \
    > "$work/$top.log" 2>&1
status=$?
grep -v '^\s*$' "$work/$top.log" | tail -40
exit $status
