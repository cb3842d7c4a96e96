#!/usr/bin/env bash
# Write the main figures of both levels into runs/signoff.csv, for release runs to be held to. The tile's
# run ends before the top's starts, because the top's power counts each tile with its own run's power.
# RECORD_ONLY_TILE and RECORD_ONLY_TOP limit a level to the checks whose figures a change has moved, as
# groups or checks for 'signoff run --only'; empty runs the level whole. It records release 2.1, the top on
# release 1.2's tile; releases 1.1 and 1.2 are recorded from their own commits. Commit runs/signoff.csv
# afterwards.

set -euo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
RELEASE=2.1
targets=(backend-tile eco-tile place-top backend-top)
tile_config=signoff/eco/rsu_tile.toml
top_config=signoff/colugo_rsu.toml
tile_out=build/signoff/eco/rsu_tile
top_out=build/signoff/colugo_rsu

echo "record: release $RELEASE"
make THREADS="$THREADS" "${targets[@]}"

record_level() {
    local config=$1
    local out=$2
    local only=$3
    local log=$out.record.log
    mkdir -p "$(dirname "$out")"
    signoff run -j "$THREADS" "$config" --record ${only:+--only "$only"} --out "$out" | tee "$log"
    grep -Eq '^SIGNOFF (PASS|PARTIAL)' "$log"
}

record_level "$tile_config" "$tile_out" "${RECORD_ONLY_TILE:-}"
record_level "$top_config" "$top_out" "${RECORD_ONLY_TOP:-}"
git diff --stat -- runs/signoff.csv
