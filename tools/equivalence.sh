#!/usr/bin/env bash
# ============================================================================
# equivalence.sh    Routed netlist proved equal to the RTL
# ============================================================================

# Arguments: build folder, routed netlist, threads, wall budget in s, and
# optionally the work folder, the RTL folder and the synthesized netlist
set -euo pipefail
cd "$(dirname "$0")/.."

project=$(pwd)
build=$(realpath "$1")
netlist=$(realpath "$2")
threads=$3
budget=$4
work=$build/${5:-equivalence}
rtl_dir=${6:-rtl}
synth_netlist=${7:-$build/synth/oatmeal_stb.v}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
scan_outputs=(scan_core_out scan_l2_out)

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with every input one folder below.
inputs=$work/inputs
rm -rf "$work"
mkdir -p "$inputs/synth"

# Synthesis with stages
rtl_files=$(ls "$rtl_dir"/*.sv | sort)
gatesyn tools/synth_stages.tcl "$inputs/stages" "$inputs/synth" constraints/oatmeal_stb.sdc \
    "$threads" $rtl_files > "$work/synth.log" 2>&1
if ! cmp -s "$inputs/synth/oatmeal_stb.v" "$synth_netlist"; then
    echo "note: the netlist of the stages run differs from $synth_netlist"
fi

# Reference without the scan outputs
libs=()
for vt in LVT RVT SLVT; do
    libs+=(--lib "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           --lib "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           --lib "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           --lib "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           --lib "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=(--lib "$lib_dir/fakeregfile_64x64.lib")
removed=()
for port in "${scan_outputs[@]}"; do
    removed+=(--remove-port "$port")
done
gatesyn ref --top oatmeal_stb "${libs[@]}" "${removed[@]}" --findings "$work/findings.txt" \
    -o "$inputs/reference.v" $rtl_files > "$work/reference.log" 2>&1

# Routed netlist without the scan outputs
python3 "$project/scripts/netlist_without_ports.py" "$netlist" "$inputs/netlist.v" "${scan_outputs[@]}"

# Job and proof
sed -e "s|@LIB_DIR@|$lib_dir|g" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    tools/eqcheck_job.yaml > "$work/job.yaml"
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "eqcheck exit $status after $(( $(date +%s) - start )) s, log $work/run.log"
tail -5 run.log
exit $status
