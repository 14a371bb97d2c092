#!/usr/bin/env bash
# Datapath unit bench: cases, file list, and runs with back-pressure, busy ports and clk resets
set -euo pipefail

if [ -z "${UNIT_SIMULATE:-}" ]; then
    echo "usage: UNIT_SIMULATE=COMMAND run.sh [WORK_DIR]"
    echo "COMMAND runs a four-state simulation: COMMAND FILE_LIST TOP [PLUSARG...] (make unit_tests sets it)"
    exit 2
fi
repository=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$repository/build/datapath_unit}
seed=${SEED:-1}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$build"

echo "== cases, seed $seed"
python3 "$repository/tests/unit/datapath/make_cases.py" --seed "$seed" "$build/cases"

# List the RTL, the kit's models of the clock gate cell and the SRAM in their functional form, and the bench
echo "== file list"
file_list=$build/datapath_unit.f
echo "+define+FUNCTIONAL" > "$file_list"
for file in \
    "$repository/rtl/nav_decoder_pkg.sv" \
    "$repository/rtl/clock_gate.sv" \
    "$repository/rtl/sram_2p_512x16.sv" \
    "$repository/rtl/crc24q.sv" \
    "$repository/rtl/intake.sv" \
    "$repository/rtl/llr_banks.sv" \
    "$repository/rtl/frame_control.sv" \
    "$repository/rtl/output_stream.sv" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$repository/tests/unit/datapath/datapath_unit_tb.sv"; do
    [ -r "$file" ] || { echo "$file cannot be read"; exit 1; }
    echo "$file" >> "$file_list"
done

# Runs: plain, no stalls at all, heavy stalls, settings changes at every idle cycle, and clk resets
runs=(
    "+seed=1"
    "+seed=2 +gap=0 +ready=100 +busy=0 +grant=100 +settings=0"
    "+seed=3 +gap=70 +ready=20 +busy=80 +grant=20"
    "+seed=4 +settings=1000 +ready=30"
    "+seed=5 +reset_at=3000"
    "+seed=6 +reset_at=12000 +ready=40 +busy=60"
    "+seed=7 +reset_at=21000 +gap=50"
)
status=0
index=0
for arguments in "${runs[@]}"; do
    index=$((index + 1))
    echo "== run $index: $arguments"
    run_status=0
    # shellcheck disable=SC2086
    $UNIT_SIMULATE "$file_list" datapath_unit_tb +cases="$build/cases" $arguments \
        > "$build/run$index.log" 2>&1 || run_status=$?
    grep -E "^(part|clk reset|ERROR|PASS|FAIL)" "$build/run$index.log" | head -20 || true
    if [ $run_status -ne 0 ] || ! grep -q "^PASS" "$build/run$index.log"; then
        echo "run $index failed with status $run_status, see $build/run$index.log"
        status=1
    fi
done
[ $status -eq 0 ] && echo "all ${#runs[@]} runs passed"
exit $status
