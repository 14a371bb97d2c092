#!/usr/bin/env bash
# Counter runs on a release's event counters and on the current RTL

set -u

if [ $# -lt 3 ]; then
    echo "usage: release_counters.sh RELEASE WORK_DIR RUN..."
    echo "The runs must fail with the release's rtl/event_counters.sv in a copy of the RTL, and pass on the RTL."
    exit 2
fi
release=$1
work=$2
shift 2
project=$(cd "$(dirname "$0")/../.." && pwd)

fail() {
    echo "FAIL: $1"
    echo "Release counters: FAIL"
    exit 1
}

# Copy the RTL with the release's event counters
release_rtl=$work/release_rtl
rm -rf "$release_rtl"
mkdir -p "$release_rtl" || fail "cannot make $release_rtl"
cp "$project"/rtl/*.sv "$release_rtl"/ || fail "cannot copy the RTL"
git -C "$project" show "$release:rtl/event_counters.sv" > "$release_rtl/event_counters.sv" \
    || fail "rtl/event_counters.sv of $release cannot be read from git"
if cmp -s "$project/rtl/event_counters.sv" "$release_rtl/event_counters.sv"; then
    fail "the event counters of $release equal the current ones"
fi
echo "Release counters: rtl/event_counters.sv of $release in $release_rtl"

# The release fails every run, the current RTL passes every run
status=0
echo "Release counters: RTL of $release"
"$project/tests/bench/run.sh" --rtl "$release_rtl" --preset --expect fail "$work/release" "$@" || status=1
echo "Release counters: current RTL"
"$project/tests/bench/run.sh" --preset --expect pass "$work/current" "$@" || status=1

if [ $status -eq 0 ]; then
    echo "Release counters: PASS, the runs fail on $release and pass on the current RTL"
else
    echo "Release counters: FAIL"
fi
exit $status
