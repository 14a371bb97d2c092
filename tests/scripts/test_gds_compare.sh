#!/usr/bin/env bash
# GDS layer comparison on faulty copies of the changed GDS

set -u
project=$(cd "$(dirname "$0")/../.." && pwd)
reference=${1:?reference GDS expected}
changed=${2:?changed GDS expected}
properties=${3:?layer properties expected}
layer_map=${4:?layer map expected}
work=${5:?work folder expected}
python=${PYTHON:-python3}
mkdir -p "$work"
misses=0

# Run the comparison; it must end with the verdict given and its report must hold every pattern
run_case() {
    local name=$1 verdict=$2 reference_gds=$3 changed_gds=$4 map=$5
    shift 5
    echo "Case $name: comparing $changed_gds with $reference_gds, $verdict expected"
    "$python" "$project/scripts/gds_compare.py" "$reference_gds" "$changed_gds" --layer-properties "$properties" \
        --layer-map "$map" --report "$work/$name.txt" > "$work/$name.log" 2>&1
    local status=$?
    local last
    last=$(tail -1 "$work/$name.log")
    echo "Case $name: status $status, $last"
    if [ "$verdict" = PASS ] && { [ $status -ne 0 ] || [[ $last != "GDS compare: PASS"* ]]; }; then
        echo "Case $name: MISS, the comparison did not pass (see $work/$name.log)"
        misses=$((misses + 1))
        return
    fi
    if [ "$verdict" = FAIL ] && { [ $status -ne 1 ] || [[ $last != "GDS compare: FAIL"* ]]; }; then
        echo "Case $name: MISS, the comparison did not fail (see $work/$name.log)"
        misses=$((misses + 1))
        return
    fi
    local pattern
    for pattern in "$@"; do
        if grep -q -- "$pattern" "$work/$name.log"; then
            echo "Case $name: found $(grep -m1 -- "$pattern" "$work/$name.log" | cut -c1-150)"
        else
            echo "Case $name: MISS, no line matching '$pattern' in $work/$name.log"
            misses=$((misses + 1))
        fi
    done
}

# Build the faulty copies
echo "GDS compare test: writing faulty copies of $changed to $work"
if ! "$python" "$project/tests/scripts/make_gds_faults.py" "$changed" "$properties" "$work"; then
    echo "GDS compare test: FAIL, the faulty copies were not written"
    exit 1
fi

# Cut a copy of the changed GDS short
head -c $(($(stat -c %s "$changed") / 2)) "$changed" > "$work/truncated.gds"
echo "GDS compare test: first half of $changed in $work/truncated.gds"

# Remove the TopVia2 entries from a copy of the layer map
grep -v "^TopVia2 " "$layer_map" > "$work/no_topvia2.map"
echo "GDS compare test: layer map without TopVia2 in $work/no_topvia2.map"

run_case self PASS "$reference" "$reference" "$layer_map" "^No layer differs$" "PASS, no layer differs"
run_case planted_metal PASS "$reference" "$work/planted_metal.gds" "$layer_map" \
    "^Metal2.drawing .* top shapes" "^Via1.drawing .* via placements" "PASS, [0-9]* metal and via layers differ"
run_case planted_activ FAIL "$reference" "$work/planted_activ.gds" "$layer_map" \
    "^Activ.drawing .*base .* 0 *1 .* 1.000  top shapes" "FAIL, base layers differ: Activ.drawing 1/0"
run_case moved_placement FAIL "$reference" "$work/moved_placement.gds" "$layer_map" \
    "^Placements of base cells only in A (1," "^Placements of base cells only in B (1," \
    "^Activ.drawing .* cell placements" \
    "FAIL, base layers differ: .*; placements of base cells only in A: 1; placements of base cells only in B: 1"
run_case changed_cell FAIL "$reference" "$work/changed_cell.gds" "$layer_map" \
    "^Cells that differ" "^Metal1.drawing .* cells" "FAIL, cells that differ: 1 (sg13g2_"
run_case missing_map_entry FAIL "$reference" "$reference" "$work/no_topvia2.map" \
    "FAIL, TopVia2: no entry in the layer map"
run_case truncated_file FAIL "$reference" "$work/truncated.gds" "$layer_map" \
    "FAIL, B .*truncated.gds cannot be read: Unexpected end-of-file"
run_case missing_file FAIL "$reference" "$work/no_such.gds" "$layer_map" "FAIL, B .*no_such.gds cannot be read"

if [ $misses -ne 0 ]; then
    echo "GDS compare test: FAIL, $misses misses"
    exit 1
fi
echo "GDS compare test: PASS"
