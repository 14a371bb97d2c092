#!/usr/bin/env bash
# Stage balance check on good and bad inputs

set -u
project=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$(mktemp -d)}
openroad=${OPENROAD_EXE:-openroad}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram
misses=0

# Run the check on one small netlist and compare the outcome with the expected one
run_case() {
    local name=$1 expected=$2 message=$3 sdc=$4
    CHECK_LEF="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef" \
    CHECK_LIBERTY="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib" \
    CHECK_NETLIST=$work/$name/nav_decoder.v CHECK_TOP=nav_decoder CHECK_SDC=$sdc \
        "$openroad" -no_init -exit "$project/scripts/stage_balance.tcl" > "$work/$name.log" 2>&1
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

# Small netlists
mkdir -p "$work"
for variant in balanced unbalanced untimed; do
    tclsh "$project/tests/scripts/make_balance_netlist.tcl" "$work/$variant" $variant || exit 1
done

run_case balanced pass "^Stage balance: PASS" "$work/balanced/nav_decoder.sdc"
run_case unbalanced fail "^FAIL: the stage spread exceeds" "$work/unbalanced/nav_decoder.sdc"
run_case untimed fail "^FAIL: stage 5 has 2 endpoints without an arrival" "$work/untimed/nav_decoder.sdc"
run_case balanced fail "^FAIL: CHECK_SDC: .* cannot be read" "$work/missing.sdc"

if [ $misses -ne 0 ]; then
    echo "Stage balance check: $misses cases missed"
    exit 1
fi
echo "Stage balance check: every case as expected"
