#!/usr/bin/env bash
# ============================================================================
# flush_seeds.sh    The patched testbench's flush_cases run over seeds and
#                   core periods
# ============================================================================
#
# Usage: scripts/flush_seeds.sh BENCH OUT_DIR "PERIODS" "SEEDS" [JOBS]
#
# Runs +test=flush_cases of a testbench that sign-off has built (BENCH, the
# bench/obj/bench of a sign-off run, which is the patched testbench and RTL
# of that run) once for each core period (ns) and seed, JOBS at a time,
# from the project's root as sign-off does. Seed 1 is the testbench's
# default seed, the one that sign-off runs. A run passes only when it exits
# cleanly and its last BENCH line is BENCH PASS; a missing bench, a missing
# log or a run without a BENCH line fails. The table goes to
# OUT_DIR/summary.txt; the exit code is 1 if any run failed.

set -u

if [ $# -lt 4 ]; then
    echo "usage: $0 BENCH OUT_DIR PERIODS SEEDS [JOBS]"
    exit 2
fi

cd "$(dirname "$0")/.."
BENCH_BIN=$1
OUT_DIR=$2
PERIODS=$3
SEEDS=$4
JOBS=${5:-4}
RUN_TIMEOUT=600

if [ ! -x "$BENCH_BIN" ]; then
    echo "no bench at $BENCH_BIN"
    exit 1
fi
BENCH=$(realpath "$BENCH_BIN")
rm -rf "$OUT_DIR"
mkdir -p "$OUT_DIR/logs"
OUT_DIR=$(realpath "$OUT_DIR")
echo "bench $BENCH, MD5 $(md5sum < "$BENCH" | cut -c1-32)" | tee "$OUT_DIR/bench.txt"

# Runs
run_one() {
    local period=$1 seed=$2 log
    log="$OUT_DIR/logs/p${period}_s${seed}.log"
    timeout "$RUN_TIMEOUT" "$BENCH" +verilator+seed+1 +test=flush_cases \
        +seed="$seed" +period_ns="$period" > "$log" 2>&1
    echo "$period $seed $?"
}
export -f run_one
export OUT_DIR RUN_TIMEOUT BENCH

for period in $PERIODS; do
    for seed in $SEEDS; do
        echo "$period $seed"
    done
done | xargs -P "$JOBS" -n 2 bash -c 'run_one "$0" "$1"' > "$OUT_DIR/status.txt"

failed=0
total=0
: > "$OUT_DIR/summary.txt"
for period in $PERIODS; do
    for seed in $SEEDS; do
        total=$((total + 1))
        log="$OUT_DIR/logs/p${period}_s${seed}.log"
        status=$(awk -v p="$period" -v s="$seed" '$1 == p && $2 == s { print $3 }' "$OUT_DIR/status.txt")
        last=$(grep -h '^BENCH' "$log" 2>/dev/null | tail -n 1)
        if [ "${status:-x}" = "0" ] && [ "$last" = "BENCH PASS" ]; then
            verdict=PASS
        else
            verdict=FAIL
            failed=$((failed + 1))
            [ -z "$last" ] && last="no BENCH line (exit ${status:-none})"
        fi
        printf '%-4s period %-6s seed %-3s %s\n' "$verdict" "$period" "$seed" "$last" >> "$OUT_DIR/summary.txt"
    done
done
cat "$OUT_DIR/summary.txt"
echo "$((total - failed)) of $total runs passed"
[ "$failed" -eq 0 ] && [ "$total" -gt 0 ]
