#!/usr/bin/env bash
# ============================================================================
# wait_fault.sh    The testbench's wait after a reset must fail on a planted
#                  fault in the grade's flush_cases run
# ============================================================================
#
# Usage: scripts/wait_fault.sh [JOBS]
#
# Writes a sign-off configuration that is the grade's with its faults
# replaced by tests/cases/flush_wait_turns.patch (the two commit readies take
# turns after each core reset from the testbench's random rounds of
# test_flush_at_reset on), runs sign-off's faults check on it, and passes
# only when that check passes (the run test=flush_cases fails with the fault
# and passes without it) and the faulty run's log ends on the wait's own
# message. Needs make flush-sources. Output in build/wait_fault.

set -u
cd "$(dirname "$0")/.."

JOBS=${1:-4}
OUT=build/wait_fault
CONFIG=$OUT/oatmeal_stb_1g2_wait.toml
FAULT=tests/cases/flush_wait_turns.patch
MESSAGE="BENCH FAIL ready outputs not high 400 cycles after reset"

for f in signoff/oatmeal_stb_1g2.toml "$FAULT" build/flush/sources.done; do
    if [ ! -e "$f" ]; then
        echo "FAIL  missing $f"
        exit 1
    fi
done
rm -rf "$OUT"
mkdir -p "$OUT"

# The grade's configuration without its [[fault]] tables, and the one fault
python3 - "$CONFIG" "$FAULT" <<'EOF'
import re
import sys

config, fault = sys.argv[1:3]
text = open("signoff/oatmeal_stb_1g2.toml").read()
parts = re.split(r"(?m)^(?=\[)", text)
kept = [part for part in parts if not part.startswith("[[fault]]")]
if len(kept) == len(parts):
    sys.exit("FAIL  no [[fault]] table found in signoff/oatmeal_stb_1g2.toml")
body = "".join(kept).rstrip() + "\n"
body += f'\n[[fault]]\npatch = "{fault}"\nfails = "bench:run/test=flush_cases"\n'
open(config, "w").write(body)
EOF
[ -s "$CONFIG" ] || exit 1

signoff run "$CONFIG" --only faults -j "$JOBS" --out "$OUT/signoff" > "$OUT/signoff.log" 2>&1
status=$?
cat "$OUT/signoff.log"

log=$OUT/signoff/faults/$(basename "$FAULT" .patch)/run/bench/run.test=flush_cases.log
if [ ! -s "$log" ]; then
    echo "FAIL  no log of the faulty flush_cases run"
    exit 1
fi
last=$(grep '^BENCH' "$log" | tail -n 1)
echo "faulty run: $last"
if ! grep -q "^PASS  faults" "$OUT/signoff.log"; then
    echo "FAIL  the faults check did not pass (exit $status)"
    exit 1
fi
case "$last" in
    "$MESSAGE"*)
        echo "PASS  the wait after a reset fails on $FAULT"
        ;;
    *)
        echo "FAIL  the faulty run failed elsewhere than the wait after a reset"
        exit 1
        ;;
esac
