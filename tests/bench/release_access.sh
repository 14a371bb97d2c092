#!/usr/bin/env bash
# Access field runs on a release's RTL and on the current RTL

set -u

if [ $# -lt 3 ]; then
    echo "usage: release_access.sh RELEASE WORK_DIR RUN..."
    echo "With the code access field check bound in, the runs must fail on the RTL of RELEASE and pass on the"
    echo "current RTL."
    exit 2
fi
release=$1
work=$2
shift 2
project=$(cd "$(dirname "$0")/../.." && pwd)

fail() {
    echo "FAIL: $1"
    echo "Release access: FAIL"
    exit 1
}

# Take the release's RTL from git
release_rtl=$work/release_rtl
rm -rf "$release_rtl"
mkdir -p "$work" || fail "cannot make $work"
git -C "$project" archive --format=tar "$release" rtl | tar -x -C "$work" \
    || fail "rtl/ of $release cannot be read from git"
mv "$work/rtl" "$release_rtl" || fail "cannot move the release's RTL to $release_rtl"
if diff -q -r "$project/rtl" "$release_rtl" > /dev/null; then
    fail "the RTL of $release equals the current RTL"
fi
echo "Release access: RTL of $release in $release_rtl"

# The release fails every run, the current RTL passes every run
status=0
echo "Release access: RTL of $release"
"$project/tests/bench/run.sh" --rtl "$release_rtl" --fields --expect fail "$work/release" "$@" || status=1
echo "Release access: current RTL"
"$project/tests/bench/run.sh" --fields --expect pass "$work/current" "$@" || status=1

if [ $status -eq 0 ]; then
    echo "Release access: PASS, the runs fail on $release and pass on the current RTL"
else
    echo "Release access: FAIL"
fi
exit $status
