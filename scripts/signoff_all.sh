#!/usr/bin/env bash
# Full build and sign-off of both levels

set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}

# Release to sign off: 1.2, the change on release 1.1's layouts, or 1.1 alone
RELEASE=${RELEASE:-1.2}
case "$RELEASE" in
    1.1 | 1.2) ;;
    *)
        echo "signoff-all: RELEASE is $RELEASE, not 1.1 or 1.2"
        exit 2
        ;;
esac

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

if [ "$RELEASE" = 1.1 ]; then
    # Lane tile: layout to GDS and views
    step tile-layout make THREADS="$THREADS" backend-tile

    # Sign off the tile while the top is laid out against its views. The top's run starts only after the
    # tile's has ended, because the top's levels, power and IR checks read the tile's report.
    step tile-signoff signoff_level signoff/rsu_tile.toml build/signoff/rsu_tile &
    tile_signoff=$!
    step top-layout make THREADS="$THREADS" place-top backend-top
    step top-feed-points feed_points_current
    wait "$tile_signoff"

    # Top sign-off, with the project's own checks on the final netlists and layouts beside it
    step top-signoff signoff_level signoff/colugo_rsu.toml build/signoff/colugo_rsu &
    top_signoff=$!
    ROUTED="OWN_TOP_STAGE=routed"
    step scan-shift-tile make THREADS="$THREADS" scan-shift-tile
    step scan-shift-top make THREADS="$THREADS" scan-shift-top SCAN_TOP_NETLIST=build/colugo_rsu/colugo_rsu.v \
        SCAN_TOP_TILE_NETLIST=build/rsu_tile/views/rsu_tile.v
    step stripes make stripe-check-top
    step stripes-bad make stripe-check-top-bad
    step spad-gates make -C tests/unit/spad all
    step xprop make xprop
    step xprop-final make xprop-final
    step slvt-share make "$ROUTED" slvt-share
    step flat-skew make THREADS="$THREADS" "$ROUTED" flat-skew
    step power-ratio make THREADS="$THREADS" "$ROUTED" power-ratio
    step flat-timing make THREADS="$THREADS" flat-timing-routed
    step cell-breakdown make cell-breakdown
    step power-report make THREADS="$THREADS" power-report
    step handoff make THREADS="$THREADS" handoff
    wait "$top_signoff"
else
    # Lane tile: release 1.1's layout to GDS and views, then the change's spares on it
    step tile-layout make THREADS="$THREADS" backend-tile
    step tile-eco make THREADS="$THREADS" eco-tile

    # Sign off the changed tile while the top is laid out and changed. The top's run starts only after the
    # tile's has ended, because the top's levels, power and IR checks read the tile's report.
    step tile-signoff signoff_level signoff/eco/rsu_tile.toml build/signoff/eco/rsu_tile &
    tile_signoff=$!
    step top-layout make THREADS="$THREADS" place-top backend-top
    step top-feed-points feed_points_current
    step top-eco make THREADS="$THREADS" eco-top
    wait "$tile_signoff"

    # Top sign-off, with the project's own checks on the changed netlists and layouts beside it. The
    # floorplan is release 1.1's, so the stripe check reads it as before. The SRAM clock gate tests run on the
    # patched RTL, and their eco target runs eco-all as well.
    step top-signoff signoff_level signoff/eco/colugo_rsu.toml build/signoff/eco/colugo_rsu &
    top_signoff=$!
    step scan-shift-tile make THREADS="$THREADS" scan-shift-eco-tile
    step scan-shift-top make THREADS="$THREADS" scan-shift-eco-top
    step stripes make stripe-check-top
    step stripes-bad make stripe-check-top-bad
    step spad-gates make -C tests/unit/spad eco
    step xprop make xprop-eco
    step xprop-final make xprop-final-eco
    step slvt-share make slvt-share-eco
    step flat-skew make THREADS="$THREADS" flat-skew-eco
    step power-ratio make THREADS="$THREADS" power-ratio-eco
    step flat-timing make THREADS="$THREADS" flat-timing-eco
    step cell-breakdown make cell-breakdown-eco
    step power-report make THREADS="$THREADS" power-report-eco
    step handoff make THREADS="$THREADS" handoff-eco
    step eco-tile-check make eco-tile-check
    step eco-tile-check-bad make eco-tile-check-bad
    wait "$top_signoff"
fi

echo "signoff-all: summary"
sed 's/^/  /' "$RESULTS"
failed=$(grep -c FAILED "$RESULTS")
if [ "$failed" -ne 0 ]; then
    echo "signoff-all: release $RELEASE, $failed step(s) failed or are open"
    exit 1
fi
echo "signoff-all: release $RELEASE, every level has SIGNOFF PASS at the release bars and every own check passed"
