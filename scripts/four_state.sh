#!/usr/bin/env bash
# Four-state reset simulation of the RTL

set -u

if [ $# -lt 1 ]; then
    echo "usage: four_state.sh WORK_DIR [PLUSARG...]"
    echo "FOUR_STATE_SIMULATE names the command that runs a four-state simulation: COMMAND FILE_LIST TOP [PLUSARG...]"
    exit 2
fi
work=$1
shift
project=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
harness=$project/tests/scripts/four_state_tb.sv

fail() {
    echo "FAIL: $1"
    echo "Four-state: FAIL"
    exit 1
}

# Simulator command
[ -n "${FOUR_STATE_SIMULATE:-}" ] || fail "FOUR_STATE_SIMULATE names no simulator command"
[ -x "${FOUR_STATE_SIMULATE%% *}" ] || command -v "${FOUR_STATE_SIMULATE%% *}" > /dev/null \
    || fail "${FOUR_STATE_SIMULATE%% *} cannot be run"
mkdir -p "$work" || fail "cannot make $work"

# RTL in the order of the design description
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$project/design.json") \
    || fail "the RTL file list cannot be read from design.json"

# The kit's models of the macros and of the clock gate cell, in their functional form
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

# File list
file_list=$work/four_state.f
echo "+define+FUNCTIONAL" > "$file_list"
for file in $models; do
    [ -r "$file" ] || fail "$file cannot be read"
    echo "$file" >> "$file_list"
done
for file in $rtl; do
    [ -r "$project/$file" ] || fail "$project/$file cannot be read"
    echo "$project/$file" >> "$file_list"
done
[ -r "$harness" ] || fail "$harness cannot be read"
echo "$harness" >> "$file_list"
echo "Four-state: $(wc -l < "$file_list") lines in $file_list"

# Run
echo "Four-state: running four_state_tb $*"
$FOUR_STATE_SIMULATE "$file_list" four_state_tb "$@" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"
grep -q "^FOUR-STATE PASS$" "$work/run.log" || fail "the simulation did not report a pass"
echo "Four-state: PASS"
