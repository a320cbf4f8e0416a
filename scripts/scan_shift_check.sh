#!/usr/bin/env bash
# ============================================================================
# scan_shift_check.sh    Shift through every scan chain of the routed netlist
# ============================================================================

set -u

cd "$(dirname "$0")/.."
ROOT=$(pwd -P)

# Paths in the file list are absolute, because build/ is a symbolic link
CHECK_DIR=${SCAN_SHIFT_DIR:-$ROOT/build/scan_shift}
NETLIST=${SCAN_SHIFT_NETLIST:-$ROOT/build/final/oatmeal_stb.v}
CHAIN_TABLE=${SCAN_SHIFT_CHAINS:-$ROOT/build/scan/chains_final.txt}
BAD_TABLE=$CHECK_DIR/chains_length_off.txt
BAD_CHAIN=5
CHAINS=17
LIB_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
RUN_TIMEOUT=600

if [ -z "${SCAN_SHIFT_SIM:-}" ]; then
    echo "SCAN_SHIFT_SIM is not set, run 'make scan-shift'"
    exit 1
fi

for file in "$NETLIST" "$CHAIN_TABLE"; do
    if [ ! -s "$file" ]; then
        echo "missing $file, run 'make route' first"
        exit 1
    fi
done

rm -rf "$CHECK_DIR"
mkdir -p "$CHECK_DIR"

# Cell models
# Functions come from the kit's typical Liberty of each threshold voltage,
# because the kit's Verilog covers RVT alone. The clock gate has no function
# there, so its own model is used, and flops update with nonblocking
# assignments, which keeps the zero-delay clock tree free of shift races.
libraries=()
for group in AO OA INVBUF SIMPLE SEQ; do
    for vt in RVT LVT SLVT; do
        libraries+=("$LIB_DIR"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
    done
done
read_commands=""
for library in "${libraries[@]}"; do
    if [ ! -s "$library" ]; then
        echo "missing Liberty $library"
        exit 1
    fi
    read_commands+="read_liberty -ignore_miss_func $library; "
done
if ! yosys -q -p "$read_commands write_verilog -noattr $CHECK_DIR/cells.v" > "$CHECK_DIR/cells.log" 2>&1; then
    tail -n 5 "$CHECK_DIR/cells.log"
    echo "cell models not written, see $CHECK_DIR/cells.log"
    exit 1
fi

cat > "$CHECK_DIR/netlist.f" <<LIST
$CHECK_DIR/cells.v
$ROOT/models/icgx1.sv
$ROOT/models/fakeregfile_64x64.sv
$NETLIST
$ROOT/tests/cases/scan_shift_tb.sv
LIST

# Length and polarity of each chain, as plusargs
table_arguments() {
    awk -v chains="$CHAINS" '
        NR == 1 { next }
        $1 != rows || $(NF - 1) !~ /^[0-9]+$/ || ($NF != "inverting" && $NF != "non-inverting") { bad = 1; exit }
        { printf "+length_%d=%d +invert_%d=%d\n", $1, $(NF - 1), $1, $NF == "inverting"; rows++ }
        END { if (bad || rows != chains) exit 1 }' "$1"
}

# A run passes only when the simulator exits cleanly and the last line is
# SCAN SHIFT PASS, so a build failure or a run cut short fails too
run() {
    local table=$1 name=$2
    local log=$CHECK_DIR/$name.log
    local arguments
    if ! arguments=$(table_arguments "$table"); then
        echo "$table does not list $CHAINS chains" > "$log"
        return 1
    fi
    # shellcheck disable=SC2086
    timeout "$RUN_TIMEOUT" $SCAN_SHIFT_SIM "$CHECK_DIR/netlist.f" $arguments > "$log" 2>&1
    local status=$?
    [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "SCAN SHIFT PASS" ]
}

# Routed netlist against the final chain table
failed=0
start=$(date +%s)
if run "$CHAIN_TABLE" final; then
    echo "PASS $CHAINS chains shift as $CHAIN_TABLE lists them ($(( $(date +%s) - start )) s)"
else
    echo "FAIL scan shift on the routed netlist, see $CHECK_DIR/final.log"
    grep -E '^chain|ERROR|error|does not' "$CHECK_DIR/final.log" | grep -v ' 0 wrong$' | head -n 20
    failed=$((failed + 1))
fi

# Bad input: a table with one chain a flop too long must be rejected
if ! python3 tests/cases/chain_length_off.py "$CHAIN_TABLE" "$BAD_TABLE" "$BAD_CHAIN"; then
    exit 1
fi
run "$BAD_TABLE" length_off
first_mismatch=$(grep -m 1 "^chain $BAD_CHAIN:" "$CHECK_DIR/length_off.log")
if [ -n "$first_mismatch" ] && [ "$(tail -n 1 "$CHECK_DIR/length_off.log")" = "SCAN SHIFT FAIL" ]; then
    echo "PASS scan shift check rejects a table with chain $BAD_CHAIN one flop too long: $first_mismatch"
else
    echo "FAIL scan shift check did not report chain $BAD_CHAIN one flop too long," \
        "see $CHECK_DIR/length_off.log"
    failed=$((failed + 1))
fi

echo "$((2 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
