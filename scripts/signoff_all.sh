#!/usr/bin/env bash
# Full build and sign-off of both levels

set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}

# Release 2.1: release 2.0's top on release 1.2's tile, with scan_en timed in shift. Releases 1.1 and 1.2
# are signed off from their own commits (589f466 and f3518fa), whose RTL and scripts built them.
RELEASE=2.1

LOGS=build/signoff_all
rm -rf "$LOGS"
mkdir -p "$LOGS"
RESULTS=$LOGS/results.txt
: >"$RESULTS"

# Run one step, keep its log, and go on after a failure so that every miss is seen in one run. Steps that
# run side by side write their results to one file.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "signoff-all: $name started at $(date +%H:%M)"
    if "$@" >"$LOGS/$name.log" 2>&1; then
        echo "$name passed ($((SECONDS - start)) s)" >>"$RESULTS"
        echo "signoff-all: $name passed ($((SECONDS - start)) s)"
    else
        echo "$name FAILED ($((SECONDS - start)) s), see $LOGS/$name.log" >>"$RESULTS"
        echo "signoff-all: $name FAILED ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -8 "$LOGS/$name.log"
    fi
}

# A whole sign-off run at the release bars, which also holds the run's main figures to the committed record
# in runs/signoff.csv. Recording is a run of its own ('make record'), never part of a release run. Pass only
# on SIGNOFF PASS; OPEN and FAIL both leave work.
signoff_level() {
    local config=$1
    local out=$2
    local log="$LOGS/$(basename "$out").signoff.log"
    signoff run -j "$THREADS" "$config" --release --out "$out" | tee "$log"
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

# Lane tile: release 1.1's layout to GDS and views, then the spare stage on it
step tile-layout make THREADS="$THREADS" backend-tile
step tile-spares make THREADS="$THREADS" eco-tile

# Sign off the tile while the top is laid out. The top's run starts only after the tile's has ended,
# because the top's levels, power and IR checks read the tile's report.
step tile-signoff signoff_level signoff/eco/rsu_tile.toml build/signoff/eco/rsu_tile &
tile_signoff=$!
step top-layout make THREADS="$THREADS" place-top backend-top
step top-feed-points feed_points_current
wait "$tile_signoff"

# Top sign-off, with the project's own checks on the final netlists and layouts beside it
step top-signoff signoff_level signoff/colugo_rsu.toml build/signoff/colugo_rsu &
top_signoff=$!
step scan-shift-tile make THREADS="$THREADS" scan-shift-release-tile
step scan-shift-top make THREADS="$THREADS" scan-shift-release-top
step stripes make stripe-check-top
step stripes-bad make stripe-check-top-bad
step clock-wire make clock-wire-top
step clock-wire-bad make clock-wire-top-bad
step spad-gates make -C tests/unit/spad all
step sram-access make sram-access
step xprop make xprop
step xprop-final make xprop-final
step slvt-share make slvt-share-release
step flat-skew make THREADS="$THREADS" flat-skew-release
step power-ratio make THREADS="$THREADS" power-ratio-release
step flat-timing make THREADS="$THREADS" flat-timing-release
step scan-enable-tile make scan-enable-tile
step scan-enable-tile-bad make scan-enable-tile-bad
step cell-breakdown make cell-breakdown-release
step power-report make THREADS="$THREADS" power-report-release
step handoff make THREADS="$THREADS" handoff
step eco-tile-check make eco-tile-check
step eco-tile-check-bad make eco-tile-check-bad
wait "$top_signoff"

echo "signoff-all: summary"
sed 's/^/  /' "$RESULTS"
failed=$(grep -c FAILED "$RESULTS")
if [ "$failed" -ne 0 ]; then
    echo "signoff-all: release $RELEASE, $failed step(s) failed or are open"
    exit 1
fi
echo "signoff-all: release $RELEASE, every level has SIGNOFF PASS at the release bars and every own check passed"
