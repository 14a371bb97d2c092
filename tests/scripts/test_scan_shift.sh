#!/usr/bin/env bash
# Scan shift check on good and bad inputs

set -u
project=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$(mktemp -d)}
misses=0

# Run the check on one small netlist and compare the outcome with the expected one
run_case() {
    local name=$1 expected=$2 message=$3 report=${4:-$work/$1/scan_chains.txt}
    "$project/tools/scan_shift.sh" "$work/$name/nav_decoder.v" "$report" "$work/$name/run" > "$work/$name.log" 2>&1
    local status=$?
    local outcome=pass
    [ $status -eq 0 ] || outcome=fail
    if [ $outcome = "$expected" ] && grep -q "$message" "$work/$name.log"; then
        echo "Case $name: $outcome as expected ($(grep -m1 "$message" "$work/$name.log"))"
    else
        echo "Case $name: MISS, $outcome with status $status, '$message' expected (see $work/$name.log)"
        misses=$((misses + 1))
    fi
}

# Small stitched netlists, one without a fault and one for each planted fault
mkdir -p "$work"
for fault in none length inversion gate reset; do
    tclsh "$project/tests/scripts/make_scan_netlist.tcl" "$work/$fault" $fault || exit 1
done

# A report with a line that the check does not know
mkdir -p "$work/garbled"
cp "$work/none/nav_decoder.v" "$work/garbled/"
sed 's/^chain 4 .*/chain 4 has five flops/' "$work/none/scan_chains.txt" > "$work/garbled/scan_chains.txt"

run_case none pass "^SCAN SHIFT PASS"
run_case length fail "^Chain 5: length 12, 36 bits compared, [1-9][0-9]* wrong"
run_case inversion fail "^Chain 3: length 9, 27 bits compared, 27 wrong"
run_case gate fail "^Chain 1: length 6, 18 bits compared, [1-9][0-9]* wrong"
run_case reset fail "^SCAN SHIFT FAIL: 7 of 8 chains"
run_case garbled fail "^FAIL: .*scan_chains.txt:[0-9]*: line not understood"

if [ $misses -ne 0 ]; then
    echo "Scan shift check: $misses cases missed"
    exit 1
fi
echo "Scan shift check: every case as expected"
