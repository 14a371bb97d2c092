#!/usr/bin/env bash
# Register fanout check on good and bad inputs

set -u
project=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$(mktemp -d)}
openroad=${OPENROAD_EXE:-openroad}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
misses=0

# Run the check on one small netlist and compare the outcome with the expected one
run_case() {
    local name=$1 expected=$2 message=$3
    CHECK_LEF="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef" \
    CHECK_LIBERTY="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    CHECK_NETLIST=$work/$name/nav_decoder.v CHECK_TOP=nav_decoder \
        "$openroad" -no_init -exit "$project/scripts/register_fanout.tcl" > "$work/$name.log" 2>&1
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

# Small netlists: 24 loads, 30 loads, and a datapath group whose registers were renamed
mkdir -p "$work"
for variant in limit over renamed; do
    tclsh "$project/tests/scripts/make_fanout_netlist.tcl" "$work/$variant" $variant || exit 1
done

run_case limit pass "worst 24 loads, 0 over"
run_case over fail "^FAIL: datapath registers with more than 24 loads: 1"
run_case renamed fail "^FAIL: no register matches u_ldpc_core.u_scheduler"

if [ $misses -ne 0 ]; then
    echo "Register fanout check: $misses cases missed"
    exit 1
fi
echo "Register fanout check: every case as expected"
