#!/usr/bin/env bash
# Write the main figures of both levels into runs/signoff.csv, for release runs to be held to. The tile's
# run ends before the top's starts, because the top's power counts each tile with its own run's power.
# RECORD_ONLY_TILE and RECORD_ONLY_TOP limit a level to the checks whose figures a change has moved, as
# groups or checks for 'signoff run --only'; empty runs the level whole. Release 1.2, the engineering
# change, is recorded under the same level names as release 1.1; RELEASE=1.1 records release 1.1.
# Commit runs/signoff.csv afterwards.

set -euo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
RELEASE=${RELEASE:-1.2}
case "$RELEASE" in
    1.1)
        targets=(backend-tile place-top backend-top)
        tile_config=signoff/rsu_tile.toml
        top_config=signoff/colugo_rsu.toml
        outputs=build/signoff
        ;;
    1.2)
        targets=(backend-tile place-top backend-top eco-tile eco-top)
        tile_config=signoff/eco/rsu_tile.toml
        top_config=signoff/eco/colugo_rsu.toml
        outputs=build/signoff/eco
        ;;
    *)
        echo "record: RELEASE is $RELEASE, not 1.1 or 1.2"
        exit 2
        ;;
esac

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

record_level "$tile_config" "$outputs/rsu_tile" "${RECORD_ONLY_TILE:-}"
record_level "$top_config" "$outputs/colugo_rsu" "${RECORD_ONLY_TOP:-}"
git diff --stat -- runs/signoff.csv
