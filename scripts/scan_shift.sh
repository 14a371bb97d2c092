#!/usr/bin/env bash
# Scan shift simulation

set -u

if [ $# -ne 3 ]; then
    echo "usage: scan_shift.sh NETLIST SCAN_REPORT WORK_DIR"
    exit 2
fi
netlist=$1
report=$2
work=$3
project=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_liberty=${SCAN_LIBERTY:-$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
macro_liberty=${SCAN_MACRO_LIBERTY:-"$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"}
models=$project/tests/scripts/scan_cell_models.sv
harness=$project/tests/scripts/scan_shift_tb.sv

fail() {
    echo "FAIL: $1"
    echo "Scan shift: FAIL"
    exit 1
}

# Inputs
for file in "$netlist" "$report" "$cell_liberty" $macro_liberty "$models" "$harness"; do
    [ -r "$file" ] || fail "$file cannot be read"
done
mkdir -p "$work" || fail "cannot make $work"

# Chain lengths from the scan report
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

# Cell models from Liberty, but for the clock gates and latches, which have models of their own
own_cells=$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' "$models" | tr '\n' ' ')
echo "Scan shift: cell models from $cell_liberty"
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $cell_liberty; delete $own_cells; write_verilog -noattr $work/cells.v" \
    2>> "$work/cells.log" || fail "the cell models could not be written (see $work/cells.log)"

# Macros as empty shells, since their outputs feed only functional flop inputs, which the shift does not select
echo "Scan shift: macro shells from $macro_liberty"
read_macros=""
for liberty in $macro_liberty; do
    read_macros="$read_macros read_liberty -lib $liberty;"
done
yosys -q -l "$work/macros.log" -p "$read_macros write_verilog -noattr -blackboxes $work/macros.v" \
    2>> "$work/macros.log" || fail "the macro shells could not be written (see $work/macros.log)"

# Build
echo "Scan shift: building $netlist"
verilator --binary --timing -j 8 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --Mdir "$work/obj" -o scan_shift \
    "$work/cells.v" "$work/macros.v" "$models" "$netlist" "$harness" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "the netlist did not build (see $work/build.log)"; }

# Shift from a random start
echo "Scan shift: running"
"$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"
grep -q "^SCAN SHIFT PASS$" "$work/run.log" || fail "the simulation did not report a pass"
echo "Scan shift: PASS"
