#!/usr/bin/env bash
# Planted faults for the gating proof
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: faults.sh RELEASE WORK_DIR"
    echo "Plants each fault in a copy of rtl/ and runs the proof that must refute it"
    exit 2
fi
release=$1
work=$2
repository=$(cd "$(dirname "$0")/../.." && pwd)

# Faults: the proof that must refute it, the file, and the change
# The sixth lets the frame controller leave FRAME_OUTPUT_WAIT without output_done, so that it can start
# the output stream while the stream is busy. The seventh takes the full flag of FRAMES_DROPPED as the OR
# of its bits, so that the counter stops at 1. Dropping the saturation altogether is left out, because
# that fault shows only after 65,535 dropped frames, far beyond the depth that the proof search reaches.
# Each fault gets a copy of the RTL of its own, so that a verdict speaks for one fault only.
faults=(
    "register_file|register_file.sv|s/^\(    assign register_enable = ~hreset_n | \)write_enable | /\1/"
    "ldpc_core|ldpc_core.sv|s/^\(    assign core_enable = .*\) | ldpc_done;$/\1;/"
    "control|event_counters.sv|s/^\(    assign counter_enable = ~rst_n\) | frame_sent;$/\1;/"
    "nav_decoder|output_stream.sv|s/^\(    assign word_enable = ~rst_n | push\) | skid_valid;$/\1;/"
    "intake_flags_type7|intake.sv|s/beat_first ? ((beat_user\[2:0\] == 3.d7) | beat_last)/beat_first ? beat_last/"
    "output_stream_idle_at_rest|frame_control.sv|s/^\(                if (\)output_done\() begin\)$/\11'b1\2/"
    "control|event_counters.sv|s/^\(    assign frames_dropped_full = \)&frames_dropped;$/\1|frames_dropped;/"
)

rm -rf "$work"
mkdir -p "$work"
caught=0
number=0
for fault in "${faults[@]}"; do
    IFS='|' read -r proof file change <<< "$fault"
    number=$((number + 1))
    rtl=$work/$number.$proof.rtl
    mkdir -p "$rtl"
    cp "$repository"/rtl/*.sv "$rtl/"

    # Plant the fault and show the changed line
    sed -i "$change" "$rtl/$file"
    if cmp -s "$repository/rtl/$file" "$rtl/$file"; then
        echo "$proof: ERROR: the fault in $file could not be planted"
        continue
    fi
    echo "== fault $number, $proof, with $file changed to:"
    diff "$repository/rtl/$file" "$rtl/$file" | sed -n 's/^> /    /p'

    # Run the proof, which must refute the fault
    THREADS=${THREADS:-4} "$repository/tests/gating_proof/run.sh" "$release" "$work/$number.$proof" "$rtl" "$proof" \
        | grep "^$proof\|^GATING PROOF FAIL: .* does not apply"
    if grep -q "^DIFFERS\|^FAILS" "$work/$number.$proof/$proof/verdict" 2> /dev/null; then
        caught=$((caught + 1))
    else
        echo "$proof: the fault was not caught"
    fi
done

if [ $caught -eq ${#faults[@]} ]; then
    echo "Gating proof fault: PASS, all $caught planted faults were caught"
    exit 0
fi
echo "Gating proof fault: FAIL, $caught of ${#faults[@]} planted faults were caught"
exit 1
