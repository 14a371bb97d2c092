#!/usr/bin/env bash
# Viterbi core unit bench: build and run for 32 and 16 ACS units
set -euo pipefail

repository=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$repository/build/viterbi_unit}
seed=${SEED:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

status=0
for units in 32 16; do
    work=$build/acs$units
    mkdir -p "$work"
    echo "== $units ACS units: package, cases, build"

    # Set the ACS count in a copy of the package
    sed "s/localparam int ACS_UNITS = [0-9]*;/localparam int ACS_UNITS = $units;/" \
        "$repository/rtl/nav_decoder_pkg.sv" > "$work/nav_decoder_pkg.sv"
    grep -q "localparam int ACS_UNITS = $units;" "$work/nav_decoder_pkg.sv"

    python3 "$repository/tests/unit/viterbi/make_cases.py" --acs-units "$units" --seed "$seed" "$work/cases.txt"

    verilator --binary --timing -j 8 --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique \
        --top-module viterbi_unit_tb --Mdir "$work/obj" -o viterbi_unit_tb \
        "$work/nav_decoder_pkg.sv" \
        "$repository/rtl/acs_unit.sv" \
        "$repository/rtl/branch_metric.sv" \
        "$repository/rtl/path_metric_store.sv" \
        "$repository/rtl/traceback.sv" \
        "$repository/rtl/viterbi_core.sv" \
        "$repository/rtl/llr_banks.sv" \
        "$repository/rtl/sram_1p_512x64.sv" \
        "$repository/rtl/sram_2p_512x16.sv" \
        "$repository/rtl/clock_gate.sv" \
        "$repository/tests/scripts/scan_cell_models.sv" \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$repository/tests/unit/viterbi/viterbi_unit_tb.sv" > "$work/build.log" 2>&1 \
        || { echo "build failed, see $work/build.log"; exit 1; }

    echo "== $units ACS units: run"
    if ! "$work/obj/viterbi_unit_tb" +cases="$work/cases.txt" +verilator+rand+reset+2 +verilator+seed+"$seed" \
        | tee "$work/run.log"; then
        status=1
    fi
done
exit $status
