#!/usr/bin/env bash
# Four-state check with an unknown output planted

set -u
project=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$(mktemp -d)}
misses=0

# Run the check on the RTL and compare the outcome with the expected one
run_case() {
    local name=$1 expected=$2 message=$3
    shift 3
    "$project/scripts/four_state.sh" "$work/$name" "$@" > "$work/$name.log" 2>&1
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

# The RTL as it is, then each control output forced unknown after the register accesses
mkdir -p "$work"
run_case clean pass "^FOUR-STATE PASS"
for output in s_axis_tready m_axis_tvalid m_axis_tlast hreadyout hresp scan_out; do
    run_case "forced_$output" fail "unknown control output .* $output x" "+force_unknown=$output"
done

# A copy of the project whose output unit leaves m_axis_tvalid out of its reset
copy=$work/project_copy
rm -rf "$copy"
mkdir -p "$copy/tests"
cp -r "$project/rtl" "$project/scripts" "$project/design.json" "$copy/"
cp -r "$project/tests/scripts" "$copy/tests/"
sed -i '0,/m_axis_tvalid <= 1.b0;/s//m_axis_tvalid <= m_axis_tvalid;/' "$copy/rtl/output_stream.sv"
if cmp -s "$project/rtl/output_stream.sv" "$copy/rtl/output_stream.sv"; then
    echo "Case no_valid_reset: MISS, the reset of m_axis_tvalid was not found in rtl/output_stream.sv"
    misses=$((misses + 1))
else
    project=$copy run_case no_valid_reset fail "unknown control output .* m_axis_tvalid x"
fi

# No simulator named
FOUR_STATE_SIMULATE="" run_case no_simulator fail "^FAIL: FOUR_STATE_SIMULATE names no simulator command"

if [ $misses -ne 0 ]; then
    echo "Four-state check: $misses cases missed"
    exit 1
fi
echo "Four-state check: every case as expected"
