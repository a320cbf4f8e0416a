#!/usr/bin/env bash
# ============================================================================
# check_routed.sh    Checks of the routed design and their bad cases
# ============================================================================

# Arguments: final folder, flow reports, flow results, work folder. The
# layout tool command and its open check come in LAYOUT_TCL and WIRING_CHECK.
# PORT_WINDOW_PS bounds the port registers' clock window, 45 ps unless a
# speed grade gives its own (41.6 ps at 833 ps).
set -uo pipefail
cd "$(dirname "$0")/.."

final=$1
reports=$2
results=$3
work=$4
sdc=constraints/oatmeal_stb.sdc
window=${PORT_WINDOW_PS:-45.0}
cases=$work/cases
mkdir -p "$cases"

flow_check() {
    python3 scripts/check_flow.py --sdc "$sdc" --reports "$reports" \
        --layout-tool "$LAYOUT_TCL" --wiring-check "$WIRING_CHECK" --fresh-drc "$@"
}

target_check() {
    python3 scripts/check_layout_targets.py --netlist "$final/oatmeal_stb.v" \
        --spef "$results/6_final.spef" --sdc "$sdc" --layout-tool "$LAYOUT_TCL" --window-ps "$window" "$@"
}

# A bad case must be rejected by the check that it aims at
expect_failure() {
    local label=$1 key=$2
    shift 2
    if "$@" > "$cases/$label.log" 2>&1; then
        echo "FAIL  bad case $label passed, see $cases/$label.log"
        status=1
    elif ! grep -q "^FAIL  $key" "$cases/$label.log"; then
        echo "FAIL  bad case $label not rejected by $key, see $cases/$label.log"
        status=1
    else
        echo "pass  bad case $label rejected: $(grep -m1 "^FAIL  $key" "$cases/$label.log" | cut -c7-)"
    fi
}

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

status=0
flow_check --layout "$final/oatmeal_stb.odb" --work "$work/flow" || status=1
echo
target_check --def "$final/oatmeal_stb.def" --work "$work/targets" || status=1
echo

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

python3 tests/cases/add_drc_marker.py "$reports/5_route_drc.rpt" "$cases/5_route_drc_short.rpt" || exit 1
expect_failure drc_short flow:drc flow_check --layout "$final/oatmeal_stb.odb" --work "$cases/drc_short" \
    --drc-report "$cases/5_route_drc_short.rpt"

python3 tests/cases/cut_net.py "$final/oatmeal_stb.def" "$cases/net_cut.def" > /dev/null || exit 1
expect_failure net_cut flow:routing flow_check --layout "$cases/net_cut.def" --work "$cases/net_cut"

python3 tests/cases/swap_slvt.py "$final/oatmeal_stb.def" "$cases/slvt_swapped.def" > /dev/null || exit 1
expect_failure slvt_swapped layout:slvt_share target_check --def "$cases/slvt_swapped.def" --work "$cases/slvt_swapped"

expect_failure clock_slew layout:clock_slew target_check --def "$final/oatmeal_stb.def" --work "$cases/clock_slew" --slew-limit 20
expect_failure clock_window layout:clock_window:clk_l2 target_check --def "$final/oatmeal_stb.def" --work "$cases/clock_window" --window-ps 2
rm -f "$cases"/*.def

exit $status
