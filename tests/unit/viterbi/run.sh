#!/usr/bin/env bash
# Viterbi core unit bench: cases and runs for 32 and 16 ACS units
set -euo pipefail

if [ -z "${UNIT_SIMULATE:-}" ]; then
    echo "usage: UNIT_SIMULATE=COMMAND run.sh [WORK_DIR]"
    echo "COMMAND runs a four-state simulation: COMMAND FILE_LIST TOP [PLUSARG...] (make unit_tests sets it)"
    exit 2
fi
repository=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$repository/build/viterbi_unit}
seed=${SEED:-1}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$build"

status=0
for units in 32 16; do
    work=$build/acs$units
    mkdir -p "$work"
    echo "== $units ACS units: package, cases, file list"

    # Set the ACS count in a copy of the package
    sed "s/localparam int ACS_UNITS = [0-9]*;/localparam int ACS_UNITS = $units;/" \
        "$repository/rtl/nav_decoder_pkg.sv" > "$work/nav_decoder_pkg.sv"
    grep -q "localparam int ACS_UNITS = $units;" "$work/nav_decoder_pkg.sv"

    python3 "$repository/tests/unit/viterbi/make_cases.py" --acs-units "$units" --seed "$seed" "$work/cases.txt"

    # List the RTL, the kit's models of the clock gate cell and the SRAMs, and the bench
    file_list=$work/viterbi_unit.f
    echo "+define+FUNCTIONAL" > "$file_list"
    for file in \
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
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$repository/tests/unit/viterbi/viterbi_unit_tb.sv"; do
        [ -r "$file" ] || { echo "$file cannot be read"; exit 1; }
        echo "$file" >> "$file_list"
    done

    echo "== $units ACS units: run"
    if ! $UNIT_SIMULATE "$file_list" viterbi_unit_tb +cases="$work/cases.txt" 2>&1 | tee "$work/run.log"; then
        status=1
    fi
    grep -q "^viterbi unit bench, $units ACS units: [0-9]* passed, 0 failed$" "$work/run.log" || status=1
done
exit $status
