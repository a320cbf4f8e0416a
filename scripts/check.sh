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

# Sign-off of the sources, testbench, coverage and mutants
signoff run "$CONFIG" --only lock,design,bench,coverage,mutants --out build/signoff_sources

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

# Combine-flush ECO on the kit-update ECO: the patched sources and bench,
# the ECO with its checks, and its netlist against the patched RTL. The
# patched RTL's coverage and mutants run in its whole sign-off, which keeps
# this script near its 30 minutes.
make flush-sources
signoff run "$FLUSH_CONFIG" --only lock,design,bench --out build/signoff_flush_sources
make check-flush-eco
make equivalence-flush
make four-state-flush

# The 1.2 GHz grade: the patched bench at 833 ps, the grade's flow through
# detailed routing with its routed checks, and its netlist against the
# patched RTL
signoff run "$GRADE_CONFIG" --only lock,design,bench --out build/signoff_grade_sources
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

echo "checks passed"
