#!/usr/bin/env bash
# Stricter antenna check of a GDS

set -u

if [ $# -lt 3 ]; then
    echo "usage: antenna_strict.sh GDS TOP_CELL WORK_DIR [THREADS]"
    exit 2
fi
gds=$1
top_cell=$2
work=$3
threads=${4:-4}
project=$(cd "$(dirname "$0")/.." && pwd)
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
    echo "FAIL: $1"
    echo "Antenna strict: FAIL"
    exit 1
}

# Check the inputs
[ -f "$gds" ] || fail "no GDS at $gds"
[ -f "$decks/antenna.drc" ] || fail "no antenna deck at $decks/antenna.drc"
command -v klayout > /dev/null || fail "klayout cannot be run"
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work/antenna.lyrdb" "$work/antenna.log"

# Make the stricter deck from the kit's
# A net's metal counts only up to the layer at which diffusion first joins it, so a driver that only a higher metal
# reaches protects nothing below that metal. The script folder is fixed, so that the deck finds its rule values.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/antenna_strict.drc" \
    || fail "cannot write $work/antenna_strict.drc"
for change in '"d" => diode, var =>' "put('has_diode', 0)" "area(d) > 0.16 ? 0 : area(#{var})"; do
    grep -qF "$change" "$work/antenna_strict.drc" || fail "the kit's deck has changed: '$change' was not made"
done

# Run the deck
echo "Antenna strict: $gds, top cell $top_cell, $threads threads"
start=$(date +%s)
klayout -b -r "$work/antenna_strict.drc" -rd input="$gds" -rd topcell="$top_cell" \
    -rd report="$work/antenna.lyrdb" -rd threads="$threads" > "$work/antenna.log" 2>&1
status=$?
echo "Antenna strict: deck finished in $(( $(date +%s) - start )) s with status $status"
[ $status -eq 0 ] || { tail -20 "$work/antenna.log"; fail "klayout ended with status $status"; }
grep -q "Executing rule Ant.i" "$work/antenna.log" || fail "the deck stopped before its last rule"

# Count the markers
python3 "$project/scripts/antenna_report.py" "$work/antenna.lyrdb"
