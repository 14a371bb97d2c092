#!/usr/bin/env bash
# Period check on the project and on a copy with a changed period
set -u

project=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
mkdir -p "$work"

# Check the project's own files
echo "Period check test: the project's files must pass"
python3 "$project/scripts/check_period.py" "$project/design.json" "$project/constraints/nav_decoder.sdc" || exit 1

# Change the clk period of a copy of the design description
echo "Period check test: a design description with another clk period must fail"
python3 - "$project/design.json" "$work/design.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
design["clocks"][0]["period_ns"] = round(design["clocks"][0]["period_ns"] + 1.0, 3)
json.dump(design, open(sys.argv[2], "w"), indent=2)
PY
if python3 "$project/scripts/check_period.py" "$work/design.json" "$project/constraints/nav_decoder.sdc"; then
  echo "Period check test: FAIL, the changed period passed"
  exit 1
fi
echo "Period check test: PASS"
