#!/usr/bin/env bash
# ============================================================================
# check.sh    Checks run on every change
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/oatmeal_stb.toml
FLUSH_CONFIG=signoff/oatmeal_stb_flush.toml
GRADE_CONFIG=signoff/oatmeal_stb_1g2.toml
SPARE_CONFIG=signoff/oatmeal_stb_spare.toml
METAL_CONFIG=signoff/oatmeal_stb_metal.toml
PLACED_DEF=build/place/oatmeal_stb.def
BAD_FLOORPLAN=build/check/floorplan_macro_turned.def

LANE_DIR=build/check_lanes
SOURCE_JOBS=4

# Lanes run side by side: the layouts with their checks in the foreground,
# and in the background the sign-off of the sources (testbenches, coverage
# and mutants, which read only the RTL, the testbench and their patched
# copies) and the early checks of each placed design once it is written.
# Only the foreground lane runs make targets with prerequisites, so that no
# two make calls share the build's stamps; the equivalence targets read the
# built netlists alone and may run beside it. Each background lane's log and exit code are printed at
# the end, and any failure fails the script.
mkdir -p "$LANE_DIR"
START=$(date +%s)

# The checks write about 14 GB into the build folder, the largest files
# last (the databases and streams of the 2.1 base and release 2.1). They stop here when the
# folder's disk has less than CHECK_MIN_FREE_GB free, rather than in a late
# stage with a truncated file.
CHECK_MIN_FREE_GB=${CHECK_MIN_FREE_GB:-20}
free_gb=$(df -Pk build/ | awk 'NR == 2 { print int($4 / 1048576) }')
if ! [[ "$free_gb" =~ ^[0-9]+$ ]]; then
    echo "check: the free space of build/ could not be read"
    exit 1
fi
if (( free_gb < CHECK_MIN_FREE_GB )); then
    echo "check: build/ has $free_gb GB free, under the $CHECK_MIN_FREE_GB GB that the checks need"
    exit 1
fi
echo "check: build/ has $free_gb GB free"

# Shared inputs of both lanes, written before they start
make flush-sources
make metal-sources
make kit-update

source_lane() {
    # Sign-off of the sources, testbench, coverage and mutants
    signoff run "$CONFIG" --only lock,design,bench,coverage,mutants -j "$SOURCE_JOBS" --out build/signoff_sources
    # The patched bench at 900 ps (release 1.1), at 833 ps (the grade and
    # the 2.1 base), and release 2.1's. The patched RTL's coverage and
    # mutants run in the whole sign-offs.
    signoff run "$FLUSH_CONFIG" --only lock,design,bench -j "$SOURCE_JOBS" --out build/signoff_flush_sources
    signoff run "$GRADE_CONFIG" --only lock,design,bench -j "$SOURCE_JOBS" --out build/signoff_grade_sources
    signoff run "$METAL_CONFIG" --only lock,design,bench -j "$SOURCE_JOBS" --out build/signoff_metal_sources
}

# Background lanes: a name, then a command; each writes LANE_DIR/NAME.log
LANE_NAMES=()
LANE_PIDS=()
start_lane() {
    local name=$1
    shift
    set +e
    ( set -e; "$@" ) > "$LANE_DIR/$name.log" 2>&1 &
    LANE_PIDS+=($!)
    LANE_NAMES+=("$name")
    set -e
}

# A failing layout lane stops the background lanes and all that they started
kill_tree() {
    local child
    for child in $(pgrep -P "$1"); do
        kill_tree "$child"
    done
    kill "$1" 2>/dev/null || true
}
stop_lanes() {
    local pid
    for pid in "${LANE_PIDS[@]}"; do
        kill_tree "$pid"
    done
}
trap stop_lanes EXIT

start_lane sources source_lane

# Full-size flow through detailed routing, with the floorplan and scan check
make route
make check-final

# Constraints and taps on the placed design, beside the rest
start_lane early signoff run "$CONFIG" --early "$PLACED_DEF"

# Routed flow: constraints, macros, supplies, wiring, router DRC, slack,
# SLVT share and port-register clock window
make check-flow

# Final netlist against the RTL
make equivalence

# Four-state simulation after reset and scan shift through every chain
make check-own

# Kit-update ECO on the routed layout: no banned cell, changes within the bar
make check-eco

# Combine-flush ECO on the kit-update ECO: the ECO with its checks, and its
# netlist against the patched RTL
make check-flush-eco
make equivalence-flush
make four-state-flush

# The 2.1 base, which runs the grade's flow with the spare stage, in place
# of the grade's own layout (make signoff-grade keeps that): its flow
# through detailed routing with the spare and routed checks, and its
# netlist against the patched RTL beside the rest
make check-base
start_lane spare_early signoff run "$SPARE_CONFIG" --early build/spare/place/oatmeal_stb.def --out build/signoff_spare_early
start_lane spare_equivalence make equivalence-spare CHECK_THREADS=3

# Release 2.1: the metal-only ECO on the base with its netlist checks, the
# sign-off's frozen check of its held layers, and its netlist against the
# patched RTL
make check-metal
start_lane metal_equivalence make equivalence-metal CHECK_THREADS=3
start_lane metal_frozen signoff run "$METAL_CONFIG" --only frozen -j 2 --out build/signoff_metal_frozen

# The floorplan check must reject a known bad layout
mkdir -p build/check
python3 tests/cases/turn_macro.py "$PLACED_DEF" "$BAD_FLOORPLAN" u_queue1.u_drain_ram_lane0.u_macro
if python3 scripts/check_floorplan.py --def "$BAD_FLOORPLAN" --config flow/config.mk > build/check/bad_floorplan.log 2>&1; then
    echo "floorplan check passed a bad layout: $BAD_FLOORPLAN"
    exit 1
fi
echo "floorplan check rejects $BAD_FLOORPLAN"
echo "layout lane done after $(( $(date +%s) - START )) s"

# The background lanes, each printed with its exit code
failed=0
for index in "${!LANE_PIDS[@]}"; do
    name=${LANE_NAMES[$index]}
    set +e
    wait "${LANE_PIDS[$index]}"
    status=$?
    set -e
    echo "---- lane $name, exit $status, done by $(( $(date +%s) - START )) s"
    cat "$LANE_DIR/$name.log"
    if [ "$status" -ne 0 ]; then
        echo "lane $name failed"
        failed=1
    fi
done
trap - EXIT
if [ "$failed" -ne 0 ]; then
    exit 1
fi

echo "checks passed after $(( $(date +%s) - START )) s"
