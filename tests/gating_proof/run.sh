#!/usr/bin/env bash
# Gating proof against the release RTL
set -uo pipefail

if [ $# -lt 2 ]; then
    echo "usage: run.sh RELEASE WORK_DIR [RTL_DIR [UNIT_OR_PROPERTY...]]"
    echo "Proves each unit of RTL_DIR (rtl/ by default) equal to its counterpart at commit RELEASE with"
    echo "the patches of later function changes applied, and the properties of the current RTL that the unit proofs"
    echo "assume"
    exit 2
fi
release=$1
work=$2
repository=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${3:-$repository/rtl}
shift $(( $# < 3 ? $# : 3 ))
jobs=${THREADS:-4}
here=$repository/tests/gating_proof
release_patches="$here/saturating_counters.patch $here/access_crossing.patch"
export TMPDIR=/tmp

# Units, the units and macros cut out of each, the search budget in seconds, and the assumed properties
# Every unit that changed since the release is proved on its own. ldpc_core keeps the edge fetch and
# the bank scheduler, whose gates rest on the core's state. An assumption is PROPERTY@PREFIX, where the
# prefix leads from the property's inputs to the miter's ports: in_ for the unit's inputs, in_box_ for
# the outputs of a box, and gate_register_ for the registers of the current design.
cut_top=ldpc_core,viterbi_core,sram_1p_512x64,sram_2p_512x16,control,intake
units="
sram_2p_512x16    -                                                                        120 -
sram_1p_512x64    -                                                                        120 -
intake            -                                                                        300 -
frame_control     -                                                                        120 -
clk_access        -                                                                        120 -
register_file     -                                                                        120 -
settings_crossing sync_2ff                                                                 120 -
control           register_file,settings_crossing,clk_access                               120 output_events_with_sent@in_
traceback         -                                                                        300 -
viterbi_core      traceback,sram_1p_512x64,acs_unit,branch_metric,path_metric_store       300 -
ldpc_core         check_node_lane,address_crossbar,write_crossbar,sram_1p_512x64          300 -
nav_decoder       $cut_top 600 intake_flags_type7@in_box_u_intake_,output_stream_idle_at_rest@gate_register_u_output_stream_
"

# Properties of the current RTL that the units assume: the unit, its cuts, the properties proved together,
# the budget, and the properties assumed in turn
# A box is equal in both designs at every pin, by its own proof, so its property needs one design. The
# idle output stream needs four more properties of nav_decoder to be inductive, and they are proved with it.
top_claims=output_stream_idle_at_rest@register_u_output_stream_,output_stream_fetch_ahead@register_u_output_stream_
top_claims=$top_claims,output_stream_words@register_u_output_stream_,output_handshake@register_u_
top_claims=$top_claims,frame_control_flags_type7@register_u_frame_control_
properties="
intake            -        intake_flags_type7@                                             120 -
output_stream     -        output_events_with_sent@                                        120 -
nav_decoder       $cut_top $top_claims 600 intake_flags_type7@box_u_intake_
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

# Give the release the function changes since: the saturating error counters of release 2.2 and the access
# crossing of release 3.0
# A patch that does not apply in full, or was applied already, stops the run.
for release_patch in $release_patches; do
    echo "== release $release with $(basename "$release_patch")"
    if ! patch --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch -p2 -d "$work/release" \
        -i "$release_patch" > "$work/release_patch.log" 2>&1; then
        cat "$work/release_patch.log"
        echo "GATING PROOF FAIL: $(basename "$release_patch") does not apply to release $release"
        exit 1
    fi
done
patch_names=$(for release_patch in $release_patches; do printf '%s ' "$(basename "$release_patch")"; done)

# Read one design of a unit, with the cut modules as boxes and its gates read as enables
read_side() {
    local unit=$1 cut=$2 side=$3 dir=$4
    local boxes="" files
    if [ "$cut" != "-" ]; then
        for module in ${cut//,/ }; do
            boxes="$boxes $module\$*"
        done
    fi
    if [ "$side" = release ]; then files=$release_list; else files=$current_list; fi
    yosys -q -l "$dir/$side.log" -p "read_slang --keep-hierarchy -D SYNTHESIS $here/proof_cells.sv $files --top $unit; \
        hierarchy -top $unit; ${boxes:+blackbox $boxes;} proc; flatten; delete t:\$check; memory -nomap; memory_map; \
        opt_clean; write_json $dir/$side.flat.json" > /dev/null 2>&1 \
        || { echo "$unit: ERROR: the $side RTL did not read (see $dir/$side.log)"; return 1; }
    python3 "$here/gates_to_enables.py" "$dir/$side.flat.json" "$dir/$side.json" > "$dir/$side.enables" \
        || { cat "$dir/$side.enables"; return 1; }
}

# Wrap a unit or a miter with properties from properties.sv, each an assumption or a claim to prove
# Each item is MODE:PROPERTY@PREFIX, and PREFIX leads from a property input to the port of the unit or
# miter that carries it.
wrap_properties() {
    local kind=$1 design=$2 dir=$3
    shift 3
    local items="" reads="" item mode property prefix
    for item in "$@"; do
        mode=${item%%:*}
        property=${item#*:}
        prefix=${property#*@}
        property=${property%@*}
        if [ ! -f "$dir/$property.json" ]; then
            yosys -q -l "$dir/$property.log" -p "read_slang $here/properties.sv --top $property; \
                hierarchy -top $property; proc; opt_clean; write_json $dir/$property.json" > /dev/null 2>&1 \
                || { echo "ERROR: property $property did not read (see $dir/$property.log)"; return 1; }
            reads="$reads read_json $dir/$property.json;"
        fi
        items="$items $mode:$dir/$property.json:$prefix"
    done
    python3 "$here/wrap_property.py" "$kind" "$design" "$dir/proof_top.v" $items > "$dir/wrap.log" \
        || { cat "$dir/wrap.log"; return 1; }
    echo "$reads read_verilog $dir/proof_top.v; hierarchy -top proof_top; proc; flatten" > "$dir/wrap.ys"
}

# Run property-directed reachability on an AIGER file, and give its verdict
run_pdr() {
    local dir=$1 budget=$2
    if [ "$(head -1 "$dir/miter.aig" | awk '{print $5}')" != 1 ]; then
        echo "FAILED TO RUN: the proof model has more than one output"
        return
    fi
    timeout $((budget + 120)) yosys-abc -c "read_aiger $dir/miter.aig; print_stats; pdr -T $budget" \
        > "$dir/pdr.log" 2>&1
    if grep -q "^Property proved" "$dir/pdr.log"; then
        echo PROVED
    elif grep -q "was asserted in frame" "$dir/pdr.log"; then
        echo "DIFFERS in frame $(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' "$dir/pdr.log")"
    elif grep -q "Property UNDECIDED" "$dir/pdr.log"; then
        echo "UNDECIDED after $budget s"
    else
        echo "FAILED TO RUN"
    fi
}

# Prove one unit: both designs with gates read as enables, a miter over every port and register bit,
# and property-directed reachability on it, under the assumptions named
prove_unit() {
    local unit=$1 cut=$2 budget=$3 assumptions=$4
    local dir=$work/$unit
    mkdir -p "$dir"
    read_side "$unit" "$cut" release "$dir" || return 1
    read_side "$unit" "$cut" current "$dir" || return 1
    local wrap="hierarchy -top miter" outputs="" note="" item
    if [ "$assumptions" != "-" ]; then
        local items=()
        for item in ${assumptions//,/ }; do
            items+=("assume:$item")
        done
        wrap_properties miter "$dir/current.json" "$dir" "${items[@]}" || return 1
        wrap=$(cat "$dir/wrap.ys")
        outputs=-make_outputs
        note=" assuming $(echo "$assumptions" | sed 's/@[^,]*//g; s/,/, /g')"
    fi
    yosys -q -l "$dir/miter.log" -p "read_json $dir/release.json; rename $unit release; \
        read_json $dir/current.json; rename $unit current; async2sync; \
        miter -equiv -flatten $outputs release current miter; $wrap; \
        setundef -zero; setundef -undriven -zero; setundef -init -zero; \
        techmap; opt -fast; dffunmap; abc -g AND; opt_clean; write_aiger $dir/miter.aig" > /dev/null 2>&1 \
        || { echo "$unit: ERROR: no miter (see $dir/miter.log)"; return 1; }
    local start=$SECONDS verdict size
    verdict=$(run_pdr "$dir" "$budget")
    local seconds=$((SECONDS - start))
    size=$(head -1 "$dir/miter.aig" | awk '{print $4 " latches, " $6 " and gates"}')
    echo "$unit: $verdict ($seconds s, $size$note; $(tr '\n' ' ' < "$dir/current.enables" | sed 's/gates_to_enables: //g'))"
    echo "$verdict" > "$dir/verdict"
}

# Prove a property of one unit of the current RTL, with its gates read as enables, under the assumptions named
prove_property() {
    local unit=$1 cut=$2 claims=$3 budget=$4 assumptions=$5
    local property=${claims%%@*}
    local dir=$work/$property
    mkdir -p "$dir"
    read_side "$unit" "$cut" current "$dir" || return 1
    local items=() item note=""
    for item in ${claims//,/ }; do
        items+=("assert:$item")
    done
    if [ "$assumptions" != "-" ]; then
        for item in ${assumptions//,/ }; do
            items+=("assume:$item")
        done
        note=", assuming $(echo "$assumptions" | sed 's/@[^,]*//g; s/,/, /g')"
    fi
    wrap_properties unit "$dir/current.json" "$dir" "${items[@]}" || return 1
    yosys -q -l "$dir/miter.log" -p "read_json $dir/current.json; $(cat "$dir/wrap.ys"); async2sync; \
        setundef -zero; setundef -undriven -zero; setundef -init -zero; \
        techmap; opt -fast; dffunmap; abc -g AND; opt_clean; write_aiger $dir/miter.aig" > /dev/null 2>&1 \
        || { echo "$property: ERROR: no proof model (see $dir/miter.log)"; return 1; }
    local start=$SECONDS verdict size
    verdict=$(run_pdr "$dir" "$budget")
    local seconds=$((SECONDS - start))
    verdict=${verdict/DIFFERS/FAILS}
    size=$(head -1 "$dir/miter.aig" | awk '{print $4 " latches, " $6 " and gates"}')
    echo "$(echo "$claims" | sed 's/@[^,]*//g; s/,/ and /g') of $unit: $verdict ($seconds s, $size$note)"
    echo "$verdict" > "$dir/verdict"
}

# Run one job of the list: a unit proof or a property proof
prove_job() {
    if [ "$1" = property ]; then
        prove_property "$2" "$3" "$4" "$5" "$6"
    else
        prove_unit "$2" "$3" "$4" "$5"
    fi
}
export -f read_side wrap_properties run_pdr prove_unit prove_property prove_job
export work here release_list current_list

# Run the units and properties on THREADS jobs
echo "== units and properties on $jobs jobs"
{
    echo "$units" | awk 'NF == 4' | while read -r unit cut budget assumption; do
        if [ -z "$selected" ] || [[ " $selected " == *" $unit "* ]]; then
            echo "unit $unit $cut $budget $assumption"
        fi
    done
    echo "$properties" | awk 'NF == 5' | while read -r unit cut property budget assumptions; do
        if [ -z "$selected" ] || [[ " $selected " == *" ${property%%@*} "* ]]; then
            echo "property $unit $cut $property $budget $assumptions"
        fi
    done
} > "$work/jobs.txt"
xargs -P "$jobs" -L 1 bash -c 'prove_job "$0" "$1" "$2" "$3" "$4" "$5"' < "$work/jobs.txt" | tee "$work/summary.txt"

# Only a proof of every unit and every property passes
proved=0
total=0
while read -r kind first second rest; do
    total=$((total + 1))
    name=$first
    if [ "$kind" = property ]; then name=$(echo "$rest" | awk '{print $1}' | sed 's/@.*//'); fi
    if [ "$(cat "$work/$name/verdict" 2> /dev/null)" = PROVED ]; then
        proved=$((proved + 1))
    fi
done < "$work/jobs.txt"
if [ "$total" -gt 0 ] && [ $proved -eq "$total" ]; then
    echo "GATING PROOF PASS: $proved of $total units and properties proved, units equal to release $release" \
        "with ${patch_names% }"
    exit 0
fi
echo "GATING PROOF FAIL: $proved of $total units and properties proved, units equal to release $release" \
    "with ${patch_names% }"
exit 1
