#!/usr/bin/env bash
# Register activity of the workload run

set -u

if [ $# -lt 3 ]; then
    echo "usage: register_activity.sh ROUTED_DEF WORK_DIR THREADS"
    echo "Runs the testbench's workload on an instrumented copy of the RTL in Verilator, traces the design and"
    echo "measures each register block of the routed layout. KEEP_TRACE=1 keeps the trace."
    exit 2
fi
routed_def=$1
work=$2
threads=$3
project=$(cd "$(dirname "$0")/.." && pwd)
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "FAIL: $1"
    echo "Register activity: FAIL"
    exit 1
}

[ -r "$routed_def" ] || fail "$routed_def cannot be read"
command -v verilator > /dev/null || fail "verilator is not installed"
mkdir -p "$work" || fail "cannot make $work"
routed_def=$(cd "$(dirname "$routed_def")" && pwd)/$(basename "$routed_def")
work=$(cd "$work" && pwd)
cd "$project" || fail "cannot enter $project"

# Copy the RTL with its update conditions traced
echo "Register activity: instrumenting the RTL"
rm -rf "$work/rtl"
python3 scripts/register_activity.py instrument --out "$work/rtl" || fail "the RTL cannot be instrumented"

# Build the testbench as the sign-off runs it, with the trace module as a second top
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
    || fail "the bench file list cannot be read from design.json"
file_list=$work/activity.f
{
    echo "+define+FUNCTIONAL"
    for file in "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        scripts/activity_clock_gate.sv; do
        echo "$file"
    done
    cat "$work/rtl/files.f"
    for file in $bench scripts/activity_dump.sv; do
        echo "$file"
    done
} > "$file_list"
while read -r file; do
    case $file in +*) continue ;; esac
    [ -r "$file" ] || fail "$file cannot be read"
done < "$file_list"
echo "Register activity: building the testbench in Verilator"
verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -j "$threads" \
    --Mdir "$work/obj" -o workload -f "$file_list" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "the testbench does not build, see $work/build.log"; }

# Run the workload at the clk period of the design description
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
    || fail "the clk period cannot be read from design.json"
echo "Register activity: running +test=workload at $period ns"
"$work/obj/workload" +test=workload +period_ns="$period" +activity_vcd="$work/workload.vcd" \
    > "$work/workload.log" 2>&1 || fail "the workload run failed, see $work/workload.log"
grep -E "^run workload" "$work/workload.log"
[ "$(tail -n 5 "$work/workload.log" | grep -c '^BENCH PASS')" -eq 1 ] \
    || fail "the workload run did not end with BENCH PASS, see $work/workload.log"

# Measure the registers of the routed layout in the trace, which must hold the whole run
simulated=$(sed -n 's/^run workload: .* errors, \([0-9.]*\) us simulated$/\1/p' "$work/workload.log")
[ -n "$simulated" ] || fail "the run's simulated time is not in $work/workload.log"
cycles=$(python3 -c "print(round($simulated * 1000 / $period))")
python3 scripts/register_activity.py measure --def "$routed_def" --vcd "$work/workload.vcd" --expect-cycles "$cycles" \
    --out "$work/register_activity.tsv" --gates-out "$work/clock_gates.tsv" \
    --units-out "$work/units.tsv"
status=$?
[ "${KEEP_TRACE:-0}" = 1 ] || rm -f "$work/workload.vcd"
[ $status -eq 0 ] || fail "the trace cannot be measured"
