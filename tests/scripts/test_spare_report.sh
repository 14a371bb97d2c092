#!/usr/bin/env bash
# Spare-cell report on layouts with spare faults

set -u
project=$(cd "$(dirname "$0")/../.." && pwd)
good_layout=${1:?layout without used spares expected}
work=${2:-$(mktemp -d)}
changed_layout=${3:-}
changed_record=${4:-}
program=${SPARE_PROGRAM:-openroad}
mkdir -p "$work"
misses=0

for variable in CHECK_LEF SPARE_MIX SPARE_GROUPS SPARE_TIE_FANOUT SPARE_BOUND_UM; do
    if [ -z "${!variable:-}" ]; then
        echo "Spare report test: FAIL, $variable is not set"
        exit 1
    fi
done
if [ $# -gt 2 ] && { [ ! -f "$changed_layout" ] || [ ! -f "$changed_record" ]; }; then
    echo "Spare report test: FAIL, a changed layout and its record are both needed ('$changed_layout', '$changed_record')"
    exit 1
fi

# Run the report on one layout with a record of used spares ('-' for none) and a bound ('-' for the plan's)
# The verdict must be the expected one and the report must hold every pattern.
run_case() {
    local name=$1 expected=$2 layout=$3 record=$4 bound=$5
    shift 5
    [ "$record" = - ] && record=
    [ "$bound" = - ] && bound=$SPARE_BOUND_UM
    echo "Case $name: running the report on $layout${record:+ with $record}"
    SPARE_USED=$record SPARE_BOUND_UM=$bound CHECK_DATABASE=$layout CHECK_REPORT="$work/$name.txt" \
        "$program" -no_splash -no_init -exit "$project/scripts/spare_report.tcl" > "$work/$name.log" 2>&1
    local status=$?
    if [ ! -f "$work/$name.txt" ]; then
        echo "Case $name: MISS, status $status without a report (see $work/$name.log)"
        misses=$((misses + 1))
        return
    fi
    local verdict
    verdict=$(tail -1 "$work/$name.txt")
    if [ "$expected" = PASS ] && { [ $status -ne 0 ] || [ "$verdict" != "Spare cells: PASS" ]; }; then
        echo "Case $name: MISS, expected a pass, got status $status and '$verdict' (see $work/$name.txt)"
        misses=$((misses + 1))
        return
    fi
    if [ "$expected" = FAIL ] && { [ $status -eq 0 ] || [[ "$verdict" != "Spare cells: FAIL ("* ]]; }; then
        echo "Case $name: MISS, expected a failure, got status $status and '$verdict' (see $work/$name.txt)"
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
    echo "Case $name: $verdict"
}

# Check the layout itself first, so that every failure below comes from a planted fault
run_case clean PASS "$good_layout" - - "^Used spares: none"

# Build the faulty layout
echo "Spare report test: removing spare_g05 and opening spare_g01_nand2_1_0/A in a copy of $good_layout"
CHECK_DATABASE=$good_layout BROKEN_DEF="$work/broken.def" \
    "$program" -no_splash -no_init -exit "$project/tests/scripts/break_spares.tcl" > "$work/broken.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$work/broken.def" ]; then
    echo "Spare report test: FAIL, the faulty layout was not built (see $work/broken.log)"
    exit 1
fi
grep "^Broken layout" "$work/broken.log"

run_case broken FAIL "$work/broken.def" - - \
    "^    groups missing: .*spare_g05" \
    "^    sg13g2_nand2_1: [0-9]* found, [0-9]* planned" \
    "^    spare_g01_nand2_1_0/A$"
run_case missing FAIL "$work/no_such.def" - - "^FAIL: CHECK_DATABASE: .* cannot be read"

# Build the changed layout and its records
echo "Spare report test: wiring spare_g01_inv_1_0, spare_g01_sdfrbpq_1_0 and spare_g01_inv_1_1 into a copy of $good_layout"
changed="$work/changed"
CHECK_DATABASE=$good_layout CHANGED_OUTPUT=$changed \
    "$program" -no_splash -no_init -exit "$project/tests/scripts/use_spares.tcl" > "$work/changed.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$changed/changed.odb" ] || [ ! -s "$changed/used.tsv" ]; then
    echo "Spare report test: FAIL, the changed layout was not built (see $work/changed.log)"
    exit 1
fi
grep "^Changed layout" "$work/changed.log"
awk 'NR != 3' "$changed/used.tsv" > "$changed/left_off.tsv"
awk -F '\t' -v OFS='\t' 'NR == 2 { $5 = "sg13g2_buf_2" } NR == 3 { $7 = sprintf("%.2f", $7 + 1) } { print }' \
    "$changed/used.tsv" > "$changed/faulty.tsv"
cat "$changed/unused.tsv" >> "$changed/faulty.tsv"
printf 'test\tmissing\tnand\tspare_g99_nand2_1_0\tsg13g2_nand2_1\t99\t0.00\t0.00\n' >> "$changed/faulty.tsv"
awk -F '\t' -v OFS='\t' 'NR == 3 { NF = 7 } { print }' "$changed/used.tsv" > "$changed/unparsed.tsv"

run_case changed PASS "$changed/changed.odb" "$changed/used.tsv" - \
    "^  spare_g01_inv_1_0 .* change_inverted (1)$" \
    "^  spare_g01_inv_1_1 .* change_restored (1)$" \
    "^  spare_g01_sdfrbpq_1_0 .* 2 of 5 .* change_registered (1)$"
run_case changed_bound PASS "$changed/changed.odb" "$changed/used.tsv" 100 \
    "^  sg13g2_inv_1 .* OVER " \
    "^  Registers beyond the bound of 100 um from a free spare: [1-9][0-9]*, reported and not counted"
run_case unchanged_bound FAIL "$good_layout" - 100 "^  Registers beyond the bound of 100 um: [1-9]"
run_case left_off FAIL "$changed/changed.odb" "$changed/left_off.tsv" - \
    "^  Spares that drive a load but are not in the record: 1$" \
    "^    spare_g01_inv_1_1/Y drives change_restored: "
run_case faulty_record FAIL "$changed/unmarked.odb" "$changed/faulty.tsv" - \
    "^    spare_g01_inv_1_1: at (.*), recorded at (.*)$" \
    "^    spare_g01_inv_1_0: dont_touch is not set$" \
    "^    spare_g02_nand2_1_0: its output drives nothing$" \
    "^    spare_g01_inv_1_0: sg13g2_buf_2 in the record, sg13g2_inv_1 in the layout$" \
    "^    spare_g99_nand2_1_0: not in the layout$"
run_case misused FAIL "$changed/misused.odb" "$changed/used.tsv" - \
    "^  Used spares on the clock tree: 1$" \
    "^    spare_g01_inv_1_0/A on " \
    "^  Used spares on a scan path: 3$" \
    "^    spare_g01_sdfrbpq_1_0/SCD on change_inverted$" \
    "^    spare_g01_inv_1_1/Y drives change_restored: .*/SCD"
run_case no_record FAIL "$changed/changed.odb" - - \
    "^    spare_g01_inv_1_0/A on " \
    "^    spare_g01_inv_1_0/Y drives change_inverted: spare_g01_sdfrbpq_1_0/D$"
run_case changed_def FAIL "$changed/changed.def" "$changed/used.tsv" - \
    "^  Used spares without dont_touch: 1$" \
    "^    .*changed.def is a DEF, which does not carry dont_touch"
run_case unparsed FAIL "$changed/changed.odb" "$changed/unparsed.tsv" - "^SPARE_USED: line 3: 7 fields, 8 expected$"
run_case no_record_file FAIL "$changed/changed.odb" "$changed/no_such.tsv" - "^FAIL: SPARE_USED: .* cannot be read$"

# Leave the last used spare out of a changed layout's own record
if [ -n "$changed_layout" ]; then
    echo "Spare report test: leaving the last line out of $changed_record"
    omitted=$(tail -1 "$changed_record" | cut -f 4)
    head -n -1 "$changed_record" > "$work/changed_left_off.tsv"
    run_case changed_left_off FAIL "$changed_layout" "$work/changed_left_off.tsv" - \
        "^  Spares that drive a load but are not in the record: 1$" \
        "^    $omitted/[A-Z]* drives "
fi

if [ $misses -ne 0 ]; then
    echo "Spare report test: FAIL, $misses misses"
    exit 1
fi
echo "Spare report test: PASS"
