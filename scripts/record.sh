#!/usr/bin/env bash
# Write the main figures of both levels into runs/signoff.csv, for release runs to be held to. The tile's
# run ends before the top's starts, because the top's power counts each tile with its own run's power.
# RECORD_ONLY_TILE and RECORD_ONLY_TOP limit a level to the checks whose figures a change has moved, as
# groups or checks for 'signoff run --only'; empty runs the level whole. Commit runs/signoff.csv afterwards.

set -euo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
make THREADS="$THREADS" backend-tile place-top backend-top

record_level() {
    local config=$1
    local out=$2
    local only=$3
    local log=build/signoff/$(basename "$out").record.log
    mkdir -p build/signoff
    signoff run -j "$THREADS" "$config" --record ${only:+--only "$only"} --out "$out" | tee "$log"
    grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$log"
}

record_level signoff/rsu_tile.toml build/signoff/rsu_tile "${RECORD_ONLY_TILE:-}"
record_level signoff/colugo_rsu.toml build/signoff/colugo_rsu "${RECORD_ONLY_TOP:-}"
git diff --stat -- runs/signoff.csv
