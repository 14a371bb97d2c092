#!/usr/bin/env bash
# Proofs for surviving mutants

set -u
project=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$(mktemp -d)}
misses=0

if ! command -v yosys > /dev/null; then
    echo "Mutant proofs: FAIL, yosys is not on PATH"
    exit 1
fi

# Run one proof and compare its outcome with the expected one
run_case() {
    local name=$1 expected=$2 files=$3 top=$4 cut=$5 solve=$6
    local folder=$work/$name
    python3 "$project/tests/mutants/make_proofs.py" "$folder" "$name" || { misses=$((misses + 1)); return; }
    (cd "$folder" && yosys -q -l proof.log -p "read_slang -DSYNTHESIS $files --top $top; hierarchy -top $top; \
        prep -top $top; flatten; memory_map; opt_clean; async2sync; $cut setundef -undriven -expose; select $top; $solve" > /dev/null 2>&1)
    local properties outcome=none
    properties=$(grep -c "Import proof for assert" "$folder/proof.log")
    if grep -q -e "Induction step proven: SUCCESS" -e "no model found: SUCCESS" "$folder/proof.log"; then
        outcome=proved
    elif grep -q "model found: FAIL" "$folder/proof.log"; then
        outcome=refuted
    fi
    if [ "$outcome" = "$expected" ] && [ "$properties" -gt 0 ]; then
        echo "Case $name: $outcome as expected"
    else
        echo "Case $name: MISS, $outcome where $expected was expected (see $folder/proof.log)"
        misses=$((misses + 1))
    fi
}

mkdir -p "$work"
package=$project/rtl/nav_decoder_pkg.sv
fifo=$project/rtl/edge_fifo.sv
stubs="delete t:sram_1p_512x64 t:edge_fetch t:bank_scheduler t:address_crossbar t:write_crossbar t:check_node_lane;"
induction="sat -tempinduct -prove-asserts -set-assumes -set-init-zero -set-at 1 rst_n 0 -verify -maxsteps 8"

# Bank cycle count: the mutant's term, then a term that does change the count
run_case bank_least proved "clock_pass.sv bank_scheduler.sv" bank_scheduler "" \
    "sat -seq 1 -prove-asserts -verify"
run_case bank_least_wrong_term refuted "clock_pass.sv bank_scheduler.sv" bank_scheduler "" \
    "sat -seq 1 -prove-asserts -verify"

# Stage 3 signs: a legal schedule, then idle steps inside a row
run_case stage3_signs proved "clock_pass.sv $package $fifo check_node_lane.sv" check_node_lane "" "$induction"
run_case stage3_signs_idle_in_row refuted "clock_pass.sv $package $fifo check_node_lane.sv" check_node_lane "" \
    "sat -seq 12 -prove-asserts -set-assumes -set-init-zero -set-at 1 rst_n 0 -verify"

# First-iteration flag: the design, then a frame controller that leaves its decode wait on either core's done
run_case first_iteration proved "clock_pass.sv stubs.sv $package intake.sv frame_control.sv ldpc_core.sv proof_top.sv" \
    proof_top "$stubs" "$induction"
run_case first_iteration_early_done refuted \
    "clock_pass.sv stubs.sv $package intake.sv frame_control.sv ldpc_core.sv proof_top.sv" \
    proof_top "$stubs delete t:intake;" "sat -seq 20 -prove-asserts -set-assumes -set-init-zero -set-at 1 rst_n 0 -verify"

if [ $misses -ne 0 ]; then
    echo "Mutant proofs: $misses cases missed"
    exit 1
fi
echo "Mutant proofs: every case as expected"
