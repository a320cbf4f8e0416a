#!/usr/bin/env bash
# ============================================================================
# check.sh    Checks run on every change
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/oatmeal_stb.toml
FLUSH_CONFIG=signoff/oatmeal_stb_flush.toml
GRADE_CONFIG=signoff/oatmeal_stb_1g2.toml
PLACED_DEF=build/place/oatmeal_stb.def
BAD_FLOORPLAN=build/check/floorplan_macro_turned.def

LANE_DIR=build/check_lanes
SOURCE_JOBS=4

# Two lanes run side by side: the sign-off of the sources (testbenches,
# coverage and mutants, which read only the RTL, the testbench and their
# patched copies) in the background, and the layouts with their checks in
# the foreground. Only the foreground lane runs make, so that no two make
# calls share the build's stamps. Each lane's log is printed at the end.
mkdir -p "$LANE_DIR"
START=$(date +%s)

# Shared inputs of both lanes, written before they start
make flush-sources
make kit-update

source_lane() {
    # Sign-off of the sources, testbench, coverage and mutants
    signoff run "$CONFIG" --only lock,design,bench,coverage,mutants -j "$SOURCE_JOBS" --out build/signoff_sources
    # The patched bench at 900 ps (release 1.1) and at 833 ps (the grade).
    # The patched RTL's coverage and mutants run in the whole sign-offs.
    signoff run "$FLUSH_CONFIG" --only lock,design,bench -j "$SOURCE_JOBS" --out build/signoff_flush_sources
    signoff run "$GRADE_CONFIG" --only lock,design,bench -j "$SOURCE_JOBS" --out build/signoff_grade_sources
}

set +e
( set -e; source_lane ) > "$LANE_DIR/sources.log" 2>&1 &
SOURCE_PID=$!
set -e

# A failing layout lane stops the source lane and all that it started
kill_tree() {
    local child
    for child in $(pgrep -P "$1"); do
        kill_tree "$child"
    done
    kill "$1" 2>/dev/null || true
}
stop_lanes() {
    kill_tree "$SOURCE_PID"
}
trap stop_lanes EXIT

# Full-size flow through detailed routing, with the floorplan and scan check
make route
make check-final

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

# The 1.2 GHz grade: its flow through detailed routing with its routed
# checks, and its netlist against the patched RTL
make check-grade
make equivalence-grade

# Constraints and taps on the placed design
signoff run "$CONFIG" --early "$PLACED_DEF"
signoff run "$GRADE_CONFIG" --early build/grade/place/oatmeal_stb.def --out build/signoff_grade_early

# The floorplan check must reject a known bad layout
mkdir -p build/check
python3 tests/cases/turn_macro.py "$PLACED_DEF" "$BAD_FLOORPLAN" u_queue1.u_drain_ram_lane0.u_macro
if python3 scripts/check_floorplan.py --def "$BAD_FLOORPLAN" --config flow/config.mk > build/check/bad_floorplan.log 2>&1; then
    echo "floorplan check passed a bad layout: $BAD_FLOORPLAN"
    exit 1
fi
echo "floorplan check rejects $BAD_FLOORPLAN"
echo "layout lane done after $(( $(date +%s) - START )) s"

# The source lane
set +e
wait "$SOURCE_PID"
SOURCE_STATUS=$?
set -e
trap - EXIT
echo "---- source lane (sign-off of the sources), exit $SOURCE_STATUS, done after $(( $(date +%s) - START )) s"
cat "$LANE_DIR/sources.log"
if [ "$SOURCE_STATUS" -ne 0 ]; then
    echo "source lane failed"
    exit 1
fi

echo "checks passed"
