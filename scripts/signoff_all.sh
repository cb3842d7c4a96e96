#!/usr/bin/env bash
# Full build and sign-off of both levels

set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
LOGS=build/signoff_all
mkdir -p "$LOGS"
results=()
failed=0

# Run one step, keep its log, and go on after a failure so that every miss is seen in one run
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "signoff-all: $name ..."
    if "$@" >"$LOGS/$name.log" 2>&1; then
        results+=("$name passed ($((SECONDS - start)) s)")
        echo "signoff-all: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        results+=("$name FAILED ($((SECONDS - start)) s), see $LOGS/$name.log")
        echo "signoff-all: $name FAILED ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -8 "$LOGS/$name.log"
    fi
}

# Pass a sign-off run only on SIGNOFF PASS; OPEN and FAIL both leave work
signoff_level() {
    local config=$1
    local out=$2
    local log="$LOGS/$(basename "$out").signoff.log"
    signoff run -j "$THREADS" "$config" --out "$out" | tee "$log"
    grep -q '^SIGNOFF PASS' "$log"
}

# Regenerate the top's bump feed points and compare them with the committed list
feed_points_current() {
    cp signoff/colugo_rsu.power.toml "$LOGS/colugo_rsu.power.committed"
    make THREADS="$THREADS" power-sources-top
    if ! cmp -s signoff/colugo_rsu.power.toml "$LOGS/colugo_rsu.power.committed"; then
        echo "feed points: signoff/colugo_rsu.power.toml differs from the floorplan's; commit the new list"
        return 1
    fi
    echo "feed points: the committed list matches the floorplan"
}

# Lane tile: layout to GDS and views, then sign-off
step tile-layout make THREADS="$THREADS" backend-tile
step tile-signoff signoff_level signoff/rsu_tile.toml build/signoff/rsu_tile

# Top: synthesis, placement against the placed tile, back end against the routed tile, then sign-off
step top-layout make THREADS="$THREADS" place-top backend-top
step top-feed-points feed_points_current
step top-signoff signoff_level signoff/colugo_rsu.toml build/signoff/colugo_rsu

# Own checks on the final netlists and layouts
ROUTED="OWN_TOP_STAGE=routed"
step scan-shift-tile make THREADS="$THREADS" scan-shift-tile
step scan-shift-top make THREADS="$THREADS" scan-shift-top SCAN_TOP_NETLIST=build/colugo_rsu/colugo_rsu.v \
    SCAN_TOP_TILE_NETLIST=build/rsu_tile/views/rsu_tile.v
step xprop make xprop
step xprop-final make xprop-final
step slvt-share make "$ROUTED" slvt-share
step flat-skew make THREADS="$THREADS" "$ROUTED" flat-skew
step power-ratio make THREADS="$THREADS" "$ROUTED" power-ratio
step flat-timing make THREADS="$THREADS" flat-timing-routed

echo "signoff-all: summary"
printf '  %s\n' "${results[@]}"
if [ "$failed" -ne 0 ]; then
    echo "signoff-all: $failed step(s) failed or are open"
    exit 1
fi
echo "signoff-all: every level has SIGNOFF PASS and every own check passed"
