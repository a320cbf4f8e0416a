#!/usr/bin/env bash
# ============================================================================
# wait_fault.sh    Planted fault for the wait after a reset
# ============================================================================
#
# Usage: scripts/wait_fault.sh [JOBS] [FAULT]
#
# The fault is planted alone in copies of the grade's configuration (core
# clock 0.833 ns) and release 1.1's (0.9 ns), which read the same patched RTL
# and testbench. Each copy must pass sign-off's faults check, and its faulty
# flush_cases run must end on the wait's own message. Needs make
# flush-sources.

set -u
cd "$(dirname "$0")/.."

JOBS=${1:-4}
FAULT=${2:-tests/cases/flush_wait_turns.patch}
OUT=${WAIT_FAULT_OUT:-build/wait_fault}
MESSAGE="BENCH FAIL ready outputs not high 400 cycles after reset"

for f in signoff/oatmeal_stb_1g2.toml signoff/oatmeal_stb_flush.toml build/flush/sources.done; do
    if [ ! -e "$f" ]; then
        echo "FAIL  missing $f"
        exit 1
    fi
done
if [ ! -s "$FAULT" ] || ! head -n 1 "$FAULT" | grep -q "deliberate test bug"; then
    echo "FAIL  $FAULT is missing, empty or not a planted fault"
    exit 1
fi
rm -rf "$OUT"
mkdir -p "$OUT"

# One period: configuration copy, faults check, faulty run's log
run_period() {
    local source=$1 period=$2
    local name out config status log cmd last
    name=$(basename "$source" .toml)
    out=$OUT/$name
    config=$out/${name}_wait.toml
    mkdir -p "$out"

    python3 - "$source" "$config" "$FAULT" <<'EOF'
import re
import sys

source, config, fault = sys.argv[1:4]
text = open(source).read()
parts = re.split(r"(?m)^(?=\[)", text)
kept = [part for part in parts if not part.startswith("[[fault]]")]
if len(kept) == len(parts):
    sys.exit(f"FAIL  no [[fault]] table found in {source}")
body = "".join(kept).rstrip() + "\n"
body += f'\n[[fault]]\npatch = "{fault}"\nfails = "bench:run/test=flush_cases"\n'
open(config, "w").write(body)
EOF
    [ -s "$config" ] || return 1

    echo "---- $name at $period ns"
    SECONDS=0
    signoff run "$config" --only faults -j "$JOBS" --out "$out/signoff" > "$out/signoff.log" 2>&1
    status=$?
    cat "$out/signoff.log"
    echo "$name: sign-off took $SECONDS s"

    log=$out/signoff/faults/$(basename "$FAULT" .patch)/run/bench/run.test=flush_cases.log
    cmd=$log.cmd
    if [ ! -s "$log" ] || [ ! -s "$cmd" ]; then
        echo "FAIL  $name: no log of the faulty flush_cases run"
        return 1
    fi
    last=$(grep '^BENCH' "$log" | tail -n 1)
    echo "$name: faulty run: $last"
    if ! grep -q "^PASS  faults" "$out/signoff.log"; then
        echo "FAIL  $name: the faults check did not pass (exit $status)"
        return 1
    fi
    if ! grep -q -- "+period_ns=$period\$" "$cmd"; then
        echo "FAIL  $name: the faulty run was not made at $period ns"
        return 1
    fi
    case "$last" in
        "$MESSAGE"*)
            echo "PASS  $name: the wait after a reset fails on $FAULT at $period ns"
            ;;
        *)
            echo "FAIL  $name: the faulty run failed elsewhere than the wait after a reset"
            return 1
            ;;
    esac
}

# Both periods
failed=0
run_period signoff/oatmeal_stb_1g2.toml 0.833 || failed=1
run_period signoff/oatmeal_stb_flush.toml 0.9 || failed=1

if [ "$failed" -ne 0 ]; then
    echo "FAIL  wait fault: a period failed"
    exit 1
fi
echo "PASS  wait fault at 0.833 and 0.9 ns"
