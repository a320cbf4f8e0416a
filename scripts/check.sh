#!/usr/bin/env bash
# ============================================================================
# check.sh    Checks run on every change
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/oatmeal_stb.toml
RETIRE_CONFIG=signoff/oatmeal_stb_retire.toml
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
# last (the database and stream of release 2.2). They stop here when the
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
make retire-sources
make kit-update

source_lane() {
    # Sign-off of the sources, testbench, coverage and mutants
    signoff run "$CONFIG" --only lock,design,bench,coverage,mutants -j "$SOURCE_JOBS" --out build/signoff_sources
    # Release 2.2's patched bench at 833 ps. The patched RTL's coverage and
    # mutants run in its whole sign-off.
    signoff run "$RETIRE_CONFIG" --only lock,design,bench -j "$SOURCE_JOBS" --out build/signoff_retire_sources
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

# Release 2.2 through detailed routing with the spare, floorplan and routed
# checks; beside the rest, its early sign-off, its netlist against the
# patched RTL, the sign-off's check of the released floorplan, and the
# four-state simulation of the patched RTL
make check-retire
start_lane retire_early signoff run "$RETIRE_CONFIG" --early build/retire/place/oatmeal_stb.def --out build/signoff_retire_early
start_lane retire_equivalence make equivalence-retire CHECK_THREADS=3
start_lane retire_frozen signoff run "$RETIRE_CONFIG" --only frozen -j 2 --out build/signoff_retire_frozen
make four-state-retire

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
