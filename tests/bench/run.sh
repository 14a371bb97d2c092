#!/usr/bin/env bash
# Testbench runs on RTL or a netlist, outside the sign-off command

set -u

usage() {
    echo "usage: run.sh [--rtl DIR | --netlist FILE] [--preset] [--fields] [--verilator] [--expect pass|fail] WORK_DIR RUN..."
    echo "  --rtl DIR       RTL files of that folder in place of the checkout's rtl/"
    echo "  --netlist FILE  a netlist in place of the RTL, with the kit's cell models"
    echo "  --preset        bind in the counter preset and pass +preset to each run"
    echo "  --fields        bind in the check of the code access fields (RTL only)"
    echo "  --verilator     build with Verilator, as the sign-off command does, in place of the simulator"
    echo "  --expect fail   every run must reach its end and fail (default: every run must pass)"
}

project=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$project/rtl
netlist=""
preset=0
fields=0
verilator=0
expect=pass
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl_dir=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --preset) preset=1; shift ;;
        --fields) fields=1; shift ;;
        --verilator) verilator=1; shift ;;
        --expect) expect=$2; shift 2 ;;
        -*) usage; exit 2 ;;
        *) break ;;
    esac
done
if [ $# -lt 2 ] || { [ "$expect" != pass ] && [ "$expect" != fail ]; }; then
    usage
    exit 2
fi
work=$1
shift
runs=("$@")

fail() {
    echo "FAIL: $1"
    echo "Bench runs: FAIL"
    exit 1
}

mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/*.log
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/verilog

# Design, bench and period from the design description
design_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$project/design.json") || fail "the RTL file list cannot be read from design.json"
bench_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
    "$project/design.json") || fail "the bench file list cannot be read from design.json"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
    "$project/design.json") || fail "the clk period cannot be read from design.json"

# List the models, the design, the bench and the preset
# The SRAM models are taken in their functional form. Verilator takes the project's clock gate model, since it
# gives a latch the new value where a flip-flop on the same edge must see the old one.
file_list=$work/files.f
echo "+define+FUNCTIONAL" > "$file_list"
if [ $verilator -eq 1 ]; then
    models="$platform/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$project/tests/release/gate_cell.sv"
else
    models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
fi
for file in $models; do
    echo "$file" >> "$file_list"
done
if [ -n "$netlist" ]; then
    [ $verilator -eq 0 ] || fail "a netlist runs in the simulator only"
    echo "$netlist" >> "$file_list"
else
    for file in $design_files; do
        echo "$rtl_dir/$(basename "$file")" >> "$file_list"
    done
fi
for file in $bench_files; do
    echo "$project/$file" >> "$file_list"
done
if [ $preset -eq 1 ]; then
    if [ -n "$netlist" ]; then
        python3 "$project/tests/bench/netlist_preset.py" "$netlist" "$work/counter_preset.sv" \
            || fail "no counter preset could be written for $netlist"
        echo "$work/counter_preset.sv" >> "$file_list"
    else
        echo "$project/tests/bench/counter_preset.sv" >> "$file_list"
    fi
fi
if [ $fields -eq 1 ]; then
    [ -z "$netlist" ] || fail "the field check binds to the RTL's clk_access and takes no netlist"
    echo "$project/tb/access_fields_check.sv" >> "$file_list"
fi
while read -r file; do
    [ "${file:0:1}" = "+" ] || [ -r "$file" ] || fail "$file cannot be read"
done < "$file_list"
echo "Bench runs: $(($(wc -l < "$file_list") - 1)) files in $file_list"

# Build once for Verilator
if [ $verilator -eq 1 ]; then
    echo "Bench runs: building with Verilator on ${THREADS:-4} jobs"
    start=$(date +%s)
    grep -v "^+define" "$file_list" > "$work/verilator.f"
    verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
        --top-module nav_decoder_tb --Mdir "$work/obj" -o bench -j "${THREADS:-4}" -I"$project/tb" \
        -f "$work/verilator.f" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the build failed"; }
    echo "Bench runs: built in $(($(date +%s) - start)) s"
fi

# Run from the repository root, where the bench finds its cases
cd "$project" || fail "cannot enter $project"
plusargs=(+period_ns="$period")
[ $preset -eq 1 ] && plusargs+=(+preset)
status=0
for run in "${runs[@]}"; do
    log=$work/$run.log
    echo "Bench runs: $run started at $(date +%H:%M:%S)"
    start=$(date +%s)
    if [ $verilator -eq 1 ]; then
        "$work/obj/bench" +verilator+seed+1 +test="$run" "${plusargs[@]}" > "$log" 2>&1
    else
        "$project/tools/simulate.sh" "$file_list" nav_decoder_tb +test="$run" "${plusargs[@]}" > "$log" 2>&1
    fi
    run_status=$?
    seconds=$(($(date +%s) - start))

    # Report the run's figures and errors
    grep -h "sends of frame\|frames received,\|counters preset to" "$log" | sed 's/^/  /'
    grep -h "^ERROR" "$log" | sed 's/^/  /'
    verdict=$(tail -n 40 "$log" | grep -h "^BENCH \(PASS\|FAIL\)$" | tail -1)
    echo "Bench runs: $run ended with ${verdict:-no verdict} after $seconds s (status $run_status)"

    # Judge the run against the expected outcome
    if [ "$expect" = pass ]; then
        if [ "$verdict" != "BENCH PASS" ] || grep -q "^ERROR" "$log"; then
            echo "Bench runs: $run should pass"
            status=1
        fi
    else
        if [ "$verdict" != "BENCH FAIL" ] || ! grep -q "^ERROR" "$log"; then
            echo "Bench runs: $run should fail"
            status=1
        elif ! grep -q "half ownership checked" "$log"; then
            echo "Bench runs: $run failed before its end, so its failure proves nothing"
            status=1
        elif [ $preset -eq 1 ] && ! grep -q "counters preset to" "$log"; then
            echo "Bench runs: $run failed without its preset"
            status=1
        fi
    fi
    if [ $fields -eq 1 ] && ! grep -q "^access fields check: bound" "$log"; then
        echo "Bench runs: $run ran without the field check"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "Bench runs: PASS, every run ${expect}ed as expected"
else
    echo "Bench runs: FAIL"
fi
exit $status
