#!/usr/bin/env bash
# Scan shift simulation in Poppy

set -u

if [ $# -ne 3 ]; then
    echo "usage: scan_shift.sh NETLIST SCAN_REPORT WORK_DIR"
    exit 2
fi
netlist=$1
report=$2
work=$3
project=$(cd "$(dirname "$0")/.." && pwd)
harness=$project/tests/scripts/scan_shift_tb.sv

fail() {
    echo "FAIL: $1"
    echo "Scan shift: FAIL"
    exit 1
}

# Inputs
for file in "$netlist" "$report" "$harness"; do
    [ -r "$file" ] || fail "$file cannot be read"
done
mkdir -p "$work" || fail "cannot make $work"

# Read the chain lengths from the scan report
# A chain line gives the chain's ports and flop count; the member lines under it name its flops.
declare -A length
declare -A members
chain=""
line_number=0
while IFS= read -r line; do
    line_number=$((line_number + 1))
    if [[ $line =~ ^chain\ ([0-9]+)\ scan_in\[([0-9]+)\]\ scan_out\[([0-9]+)\]\ flops\ ([0-9]+)\ latches\ ([0-9]+)$ ]]; then
        chain=${BASH_REMATCH[1]}
        [ "${BASH_REMATCH[2]}" = "$chain" ] && [ "${BASH_REMATCH[3]}" = "$chain" ] \
            || fail "$report:$line_number: chain $chain is not stitched from scan_in[$chain] to scan_out[$chain]"
        [ -z "${length[$chain]:-}" ] || fail "$report:$line_number: chain $chain is given twice"
        length[$chain]=${BASH_REMATCH[4]}
        members[$chain]=0
    elif [[ -n $chain && $line =~ ^\ \ [^\ ]+\ [^\ ]+$ ]]; then
        members[$chain]=$((members[$chain] + 1))
    else
        fail "$report:$line_number: line not understood: $line"
    fi
done < "$report"
plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
    [ -n "${length[$chain]:-}" ] || fail "$report gives no chain $chain"
    [ "${members[$chain]}" = "${length[$chain]}" ] \
        || fail "chain $chain: the report counts ${length[$chain]} flops and lists ${members[$chain]}"
    echo "Chain $chain: ${length[$chain]} flops"
    plusargs+=("+chain$chain=${length[$chain]}")
done
[ ${#length[@]} -eq 8 ] || fail "$report gives ${#length[@]} chains, 8 expected"

# List the kit's cell and SRAM models, the netlist and the harness
# The SRAM models are taken in their functional form. Their outputs reach only functional flop inputs, which the
# shift does not select.
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
file_list=$work/scan_shift.f
echo "+define+FUNCTIONAL" > "$file_list"
for file in \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$netlist" \
    "$harness"; do
    [ -r "$file" ] || fail "$file cannot be read"
    echo "$file" >> "$file_list"
done
echo "Scan shift: $(wc -l < "$file_list") lines in $file_list"

# Shift from X
# Every flop starts unknown, so a chain passes only when each of its flops is shifted through.
echo "Scan shift: running $netlist"
start=$(date +%s)
"$project/tools/simulate.sh" "$file_list" scan_shift_tb "${plusargs[@]}" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
echo "Scan shift: simulation took $(($(date +%s) - start)) s"
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"
grep -q "^SCAN SHIFT PASS$" "$work/run.log" || fail "the simulation did not report a pass"
echo "Scan shift: PASS"
