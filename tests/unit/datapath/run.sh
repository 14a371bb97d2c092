#!/usr/bin/env bash
# Datapath unit bench: cases, build, and runs with back-pressure, busy ports and clk resets
set -euo pipefail

repository=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$repository/build/datapath_unit}
seed=${SEED:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

echo "== cases, seed $seed"
python3 "$repository/tests/unit/datapath/make_cases.py" --seed "$seed" "$build/cases"

echo "== build"
verilator --binary --timing -j 8 --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module datapath_unit_tb --Mdir "$build/obj" -o datapath_unit_tb \
    "$repository/rtl/nav_decoder_pkg.sv" \
    "$repository/rtl/sram_2p_512x16.sv" \
    "$repository/rtl/crc24q.sv" \
    "$repository/rtl/intake.sv" \
    "$repository/rtl/llr_banks.sv" \
    "$repository/rtl/frame_control.sv" \
    "$repository/rtl/output_stream.sv" \
    "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$repository/tests/unit/datapath/datapath_unit_tb.sv" > "$build/build.log" 2>&1 \
    || { echo "build failed, see $build/build.log"; exit 1; }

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
    # shellcheck disable=SC2086
    "$build/obj/datapath_unit_tb" +cases="$build/cases" $arguments +verilator+rand+reset+2 +verilator+seed+"$index" \
        > "$build/run$index.log" 2>&1 || true
    grep -E "^(part|clk reset|ERROR|PASS|FAIL)" "$build/run$index.log" | head -20
    if ! grep -q "^PASS" "$build/run$index.log"; then
        echo "run $index failed, see $build/run$index.log"
        status=1
    fi
done
[ $status -eq 0 ] && echo "all ${#runs[@]} runs passed"
exit $status
