#!/usr/bin/env bash
# Spare-cell report on a layout with spare faults

set -u
project=$(cd "$(dirname "$0")/../.." && pwd)
good_def=${1:?good DEF expected}
work=${2:-$(mktemp -d)}
mkdir -p "$work"
misses=0

for variable in CHECK_LEF SPARE_MIX SPARE_GROUPS SPARE_TIE_FANOUT SPARE_BOUND_UM; do
    if [ -z "${!variable:-}" ]; then
        echo "Spare report test: FAIL, $variable is not set"
        exit 1
    fi
done

# Run the report on one DEF; it must fail and its report must hold every pattern
run_case() {
    local name=$1 def=$2
    shift 2
    echo "Case $name: running the report on $def"
    CHECK_DATABASE=$def CHECK_REPORT="$work/$name.txt" \
        openroad -no_splash -no_init -exit "$project/scripts/spare_report.tcl" > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        echo "Case $name: MISS, the report passed (see $work/$name.log)"
        misses=$((misses + 1))
        return
    fi
    if [ ! -f "$work/$name.txt" ] || ! grep -q "^Spare cells: FAIL (" "$work/$name.txt"; then
        echo "Case $name: MISS, status $status without a verdict (see $work/$name.log)"
        misses=$((misses + 1))
        return
    fi
    local pattern
    for pattern in "$@"; do
        if grep -q -- "$pattern" "$work/$name.txt"; then
            echo "Case $name: found $(grep -m1 -- "$pattern" "$work/$name.txt" | sed 's/^ *//')"
        else
            echo "Case $name: MISS, no line matching '$pattern' in $work/$name.txt"
            misses=$((misses + 1))
        fi
    done
    echo "Case $name: $(tail -1 "$work/$name.txt")"
}

# Build the faulty layout
echo "Spare report test: removing spare_g05 and opening spare_g01_nand2_1_0/A in a copy of $good_def"
CHECK_DATABASE=$good_def BROKEN_DEF="$work/broken.def" \
    openroad -no_splash -no_init -exit "$project/tests/scripts/break_spares.tcl" > "$work/broken.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$work/broken.def" ]; then
    echo "Spare report test: FAIL, the faulty layout was not built (see $work/broken.log)"
    exit 1
fi
grep "^Broken layout" "$work/broken.log"

run_case broken "$work/broken.def" \
    "^    groups missing: .*spare_g05" \
    "^    sg13g2_nand2_1: [0-9]* found, [0-9]* planned" \
    "^    spare_g01_nand2_1_0/A$"
run_case missing "$work/no_such.def" "^FAIL: CHECK_DATABASE: .* cannot be read"

if [ $misses -ne 0 ]; then
    echo "Spare report test: FAIL, $misses misses"
    exit 1
fi
echo "Spare report test: PASS"
