#!/usr/bin/env bash
# Gating proof against the release RTL
set -uo pipefail

if [ $# -lt 2 ]; then
    echo "usage: run.sh RELEASE WORK_DIR [RTL_DIR [UNIT...]]"
    echo "Proves each unit of RTL_DIR (rtl/ by default) equal to its counterpart at commit RELEASE"
    exit 2
fi
release=$1
work=$2
repository=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${3:-$repository/rtl}
shift $(( $# < 3 ? $# : 3 ))
jobs=${THREADS:-4}
here=$repository/tests/gating_proof
export TMPDIR=/tmp

# Units, the units and macros cut out of each, and the search budget in seconds
# Every unit that changed since the release is proved on its own. ldpc_core keeps the edge fetch and
# the bank scheduler, whose gates rest on the core's state, and nav_decoder keeps the output stream,
# the event counters, the intake and the frame control, whose gates rest on one another.
units="
sram_2p_512x16    -                                                                        120
sram_1p_512x64    -                                                                        120
intake            -                                                                        300
frame_control     -                                                                        120
clk_access        -                                                                        120
register_file     -                                                                        120
settings_crossing sync_2ff                                                                 120
traceback         -                                                                        300
viterbi_core      traceback,sram_1p_512x64,acs_unit,branch_metric,path_metric_store       300
ldpc_core         check_node_lane,address_crossbar,write_crossbar,sram_1p_512x64          300
nav_decoder       ldpc_core,viterbi_core,sram_1p_512x64,sram_2p_512x16,register_file,settings_crossing,clk_access 600
"
selected="$*"

rm -rf "$work"
mkdir -p "$work/release" "$work/current"

# Take the release RTL from git and the current RTL from RTL_DIR, in the order of each design.json
echo "== release $release beside $rtl"
release_files=$(git -C "$repository" show "$release:design.json" \
    | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))') || exit 1
for file in $release_files; do
    git -C "$repository" show "$release:$file" > "$work/release/$(basename "$file")" || exit 1
done
current_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
    "$repository/design.json")
for file in $current_files; do
    cp "$rtl/$(basename "$file")" "$work/current/" || exit 1
done
release_list=$(for file in $release_files; do printf '%s ' "$work/release/$(basename "$file")"; done)
current_list=$(for file in $current_files; do printf '%s ' "$work/current/$(basename "$file")"; done)

# Prove one unit: both designs with gates read as enables, a miter over every port and register bit,
# and property-directed reachability on it
prove_unit() {
    local unit=$1 cut=$2 budget=$3
    local dir=$work/$unit
    mkdir -p "$dir"
    local boxes=""
    if [ "$cut" != "-" ]; then
        for module in ${cut//,/ }; do
            boxes="$boxes $module\$*"
        done
    fi
    for side in release current; do
        local files
        if [ $side = release ]; then files=$release_list; else files=$current_list; fi
        yosys -q -l "$dir/$side.log" -p "read_slang --keep-hierarchy -D SYNTHESIS $here/proof_cells.sv $files --top $unit; \
            hierarchy -top $unit; ${boxes:+blackbox $boxes;} proc; flatten; delete t:\$check; memory -nomap; memory_map; \
            opt_clean; write_json $dir/$side.flat.json" > /dev/null 2>&1 \
            || { echo "$unit: ERROR: the $side RTL did not read (see $dir/$side.log)"; return 1; }
        python3 "$here/gates_to_enables.py" "$dir/$side.flat.json" "$dir/$side.json" > "$dir/$side.enables" \
            || { cat "$dir/$side.enables"; return 1; }
    done
    yosys -q -l "$dir/miter.log" -p "read_json $dir/release.json; rename $unit release; \
        read_json $dir/current.json; rename $unit current; async2sync; \
        miter -equiv -flatten release current miter; hierarchy -top miter; \
        setundef -zero; setundef -undriven -zero; setundef -init -zero; \
        techmap; opt -fast; dffunmap; abc -g AND; opt_clean; write_aiger $dir/miter.aig" > /dev/null 2>&1 \
        || { echo "$unit: ERROR: no miter (see $dir/miter.log)"; return 1; }
    local start=$SECONDS
    timeout $((budget + 120)) yosys-abc -c "read_aiger $dir/miter.aig; print_stats; pdr -T $budget" \
        > "$dir/pdr.log" 2>&1
    local seconds=$((SECONDS - start))
    local size verdict
    size=$(head -1 "$dir/miter.aig" | awk '{print $4 " latches, " $6 " and gates"}')
    if grep -q "^Property proved" "$dir/pdr.log"; then
        verdict=PROVED
    elif grep -q "was asserted in frame" "$dir/pdr.log"; then
        verdict="DIFFERS in frame $(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' "$dir/pdr.log")"
    elif grep -q "Property UNDECIDED" "$dir/pdr.log"; then
        verdict="UNDECIDED after $budget s"
    else
        verdict="FAILED TO RUN"
    fi
    echo "$unit: $verdict ($seconds s, $size; $(tr '\n' ' ' < "$dir/current.enables" | sed 's/gates_to_enables: //g'))"
    echo "$verdict" > "$dir/verdict"
}
export -f prove_unit
export work here release_list current_list

# Run the units on THREADS jobs
echo "== units on $jobs jobs"
echo "$units" | awk 'NF == 3' | while read -r unit cut budget; do
    if [ -z "$selected" ] || [[ " $selected " == *" $unit "* ]]; then
        echo "$unit $cut $budget"
    fi
done > "$work/units.txt"
xargs -P "$jobs" -L 1 bash -c 'prove_unit "$0" "$1" "$2"' < "$work/units.txt" | tee "$work/summary.txt"

# Only a proof of every unit passes
proved=0
total=0
while read -r unit cut budget; do
    total=$((total + 1))
    if [ "$(cat "$work/$unit/verdict" 2> /dev/null)" = PROVED ]; then
        proved=$((proved + 1))
    fi
done < "$work/units.txt"
if [ $proved -eq "$total" ]; then
    echo "GATING PROOF PASS: $proved of $total units proved equal to release $release"
    exit 0
fi
echo "GATING PROOF FAIL: $proved of $total units proved equal to release $release"
exit 1
