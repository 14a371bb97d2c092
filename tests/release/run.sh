#!/usr/bin/env bash
# Register comparison with the release's RTL over every run of the top-level testbench
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: run.sh RELEASE REGISTER_RECORD WORK_DIR [RTL_DIR]"
    echo "REGISTER_RECORD names the release's registers, as synthesis writes it (make release_compare runs this)"
    exit 2
fi
release=$1
record=$2
build=$3
repository=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${4:-$repository/rtl}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/verilog
jobs=${THREADS:-4}
mkdir -p "$build"

# Take the runs from the testbench plusargs of the design description, where a run may chain several tests
runs=$(python3 -c '
import json, re, sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    match = re.fullmatch(r"\+test=(\w+(,\w+)*)", plusargs)
    if not match:
        sys.exit(f"unparsed testbench plusargs in design.json: {plusargs}")
    print(match.group(1))
' "$repository/design.json")
echo "== runs: $(echo $runs)"

echo "== release $release beside $rtl"
python3 "$repository/tests/release/release_shadow.py" "$repository" "$release" "$record" "$build" \
    "$repository/tests/gating_proof/saturating_counters.patch" "$repository/tests/gating_proof/access_crossing.patch"

# List the SRAM models, the gate cell, both designs, the testbench and the shadow
echo "== file list"
file_list=$build/release_compare.f
: > "$file_list"
current=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$repository/design.json")
bench=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$repository/design.json")
for file in \
    "$platform/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$repository/tests/release/gate_cell.sv"; do
    echo "$file" >> "$file_list"
done
for file in $current; do
    echo "$rtl/$(basename "$file")" >> "$file_list"
done
cat "$build/release.f" >> "$file_list"
for file in $bench; do
    echo "$repository/$file" >> "$file_list"
done
echo "$build/release_shadow.sv" >> "$file_list"
while read -r file; do
    [ -r "$file" ] || { echo "$file cannot be read"; exit 1; }
done < "$file_list"

echo "== build on $jobs jobs"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module nav_decoder_tb --Mdir "$build/obj" -o bench -j "$jobs" -I"$repository/tb" \
    -f "$file_list" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# Run from the repository root, where the testbench finds its cases, at the clk period of the design description
status=0
cd "$repository"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
    || { echo "the clk period cannot be read from design.json"; exit 1; }
for run in $runs; do
    run_status=0
    "$build/obj/bench" +verilator+seed+1 +test="$run" +period_ns="$period" > "$build/$run.log" 2>&1 || run_status=$?
    verdicts=$(grep -h "^BENCH \|^RELEASE COMPARE " "$build/$run.log" | tr '\n' ' ')
    echo "== run $run: $verdicts"
    grep -h "^release compare:" "$build/$run.log" | head -4
    if [ $run_status -ne 0 ] || ! grep -q "^RELEASE COMPARE PASS" "$build/$run.log"; then
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "RELEASE COMPARE PASS: every register equals the release's in every run"
else
    echo "RELEASE COMPARE FAIL"
fi
exit $status
