#!/usr/bin/env bash
# ============================================================================
# run_bench.sh    Build the testbench and run every listed test
# ============================================================================

set -u

cd "$(dirname "$0")/.."

BENCH_DIR=build/bench
RUN_LIST=${1:-tb/runs.txt}
RUN_TIMEOUT=120

# Build
mkdir -p "$BENCH_DIR"
if ! verilator --binary --timing -j 2 --top-module oatmeal_stb_tb -Wno-fatal \
        -Mdir "$BENCH_DIR" -o oatmeal_stb_tb \
        tb/*.sv rtl/*.sv models/*.sv > "$BENCH_DIR/build.log" 2>&1; then
    tail -n 20 "$BENCH_DIR/build.log"
    echo "build failed, see $BENCH_DIR/build.log"
    exit 1
fi

if [ ! -s "$RUN_LIST" ]; then
    echo "no runs in $RUN_LIST"
    exit 1
fi

# Runs: a run passes only when it exits cleanly and its last line is BENCH PASS
passed=0
failed=0
index=0
while read -r line; do
    [ -z "$line" ] && continue
    index=$((index + 1))
    log="$BENCH_DIR/run_$index.log"

    # shellcheck disable=SC2086
    timeout "$RUN_TIMEOUT" "$BENCH_DIR/oatmeal_stb_tb" +verilator+quiet $line +period_ns=0.9 > "$log" 2>&1
    status=$?
    last=$(tail -n 1 "$log")

    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
        passed=$((passed + 1))
        verdict="PASS"
    else
        failed=$((failed + 1))
        verdict="FAIL"
    fi
    printf '%-4s %-28s %s\n' "$verdict" "$line" "$(grep -m 1 'BENCH FAIL' "$log")"
    grep '^FIGURE' "$log" | sed 's/^/     /'
done < "$RUN_LIST"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
