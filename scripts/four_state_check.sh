#!/usr/bin/env bash
# ============================================================================
# four_state_check.sh    Unknown outputs after reset, in four-state simulation
# ============================================================================

set -u

cd "$(dirname "$0")/.."
ROOT=$(pwd -P)

# Paths in the file lists are absolute, because build/ is a symbolic link
CHECK_DIR=${FOUR_STATE_DIR:-$ROOT/build/four_state}
RTL_DIR=${FOUR_STATE_RTL:-$ROOT/rtl}
BAD_RTL_DIR=$CHECK_DIR/rtl_reset_dropped
BAD_FILE=oatmeal_stb_l2_link.sv
BAD_REGISTER=reading_q
RUN_TIMEOUT=300

if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "FOUR_STATE_SIM is not set, run 'make four-state'"
    exit 1
fi

rm -rf "$CHECK_DIR"
mkdir -p "$CHECK_DIR"

# File lists: RTL, cell and macro models, testbench
write_list() {
    local rtl_dir=$1
    python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' design.json |
        sed "s|^rtl/|$rtl_dir/|"
    ls "$ROOT"/models/*.sv
    echo "$ROOT/tests/cases/four_state_tb.sv"
}

if ! write_list "$RTL_DIR" > "$CHECK_DIR/design.f"; then
    echo "no file list from design.json"
    exit 1
fi

mkdir -p "$BAD_RTL_DIR"
cp "$RTL_DIR"/*.sv "$BAD_RTL_DIR"/
if ! python3 tests/cases/drop_reset.py "$RTL_DIR/$BAD_FILE" "$BAD_RTL_DIR/$BAD_FILE" "$BAD_REGISTER"; then
    exit 1
fi
write_list "$BAD_RTL_DIR" > "$CHECK_DIR/reset_dropped.f"

# A run passes only when the simulator exits cleanly and the last line is
# FOUR STATE PASS, so a run cut short fails too
run() {
    local list=$1 name=$2
    shift 2
    local log=$CHECK_DIR/$name.log
    # shellcheck disable=SC2086
    timeout "$RUN_TIMEOUT" $FOUR_STATE_SIM "$list" "$@" > "$log" 2>&1
    local status=$?
    [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "FOUR STATE PASS" ]
}

# Real design: joint reset, then each reset alone
failed=0
for second in none core l2; do
    start=$(date +%s)
    if run "$CHECK_DIR/design.f" "reset_$second" "+second_reset=$second"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
        grep -m 5 -E 'unknown$|ERROR|error' "$CHECK_DIR/reset_$second.log"
    fi
    printf '%-4s joint reset, then %-4s  %3d s  %s\n' "$verdict" "$second" "$(( $(date +%s) - start ))" \
        "$(grep -m 1 'output samples' "$CHECK_DIR/reset_$second.log")"
done

# Bad input: the check must see the register that lost its reset, and fail
# on unknown outputs rather than for another reason
run "$CHECK_DIR/reset_dropped.f" reset_dropped +second_reset=none
first_unknown=$(grep -m 1 'unknown$' "$CHECK_DIR/reset_dropped.log")
if [ -n "$first_unknown" ] && [ "$(tail -n 1 "$CHECK_DIR/reset_dropped.log")" = "FOUR STATE FAIL" ]; then
    echo "PASS four-state check rejects RTL without the reset of $BAD_REGISTER: $first_unknown"
else
    echo "FAIL four-state check did not report RTL without the reset of $BAD_REGISTER," \
        "see $CHECK_DIR/reset_dropped.log"
    failed=$((failed + 1))
fi

echo "$((4 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
