#!/usr/bin/env bash
# Stricter antenna check on good and bad inputs

set -u
project=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$(mktemp -d)}
misses=0

# Run the check on one layout and compare the outcome with the expected one
run_case() {
    local name=$1 gds=$2 top_cell=$3 expected=$4 message=$5
    "$project/scripts/antenna_strict.sh" "$gds" "$top_cell" "$work/$name" 1 > "$work/$name.log" 2>&1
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

# Inverters whose input wires give ratios of 150 and 210, and one more at 400
mkdir -p "$work"
for variant in stand over; do
    python3 "$project/tests/scripts/make_antenna_layout.py" "$work/$variant.gds" $variant || exit 1
done

run_case stand "$work/stand.gds" antenna_case pass "^Antenna strict: PASS"
run_case over "$work/over.gds" antenna_case fail "^FAIL: gate at .*worst ratio 400"
run_case missing "$work/missing.gds" antenna_case fail "^FAIL: no GDS at"
run_case top_cell "$work/stand.gds" nav_decoder fail "^FAIL: klayout ended with status 1"

if [ $misses -ne 0 ]; then
    echo "Antenna strict check: $misses cases missed"
    exit 1
fi
echo "Antenna strict check: every case as expected"
