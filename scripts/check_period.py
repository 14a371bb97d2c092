#!/usr/bin/env python3
"""Clock periods of the design description against the functional constraints."""

import json
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_period.py DESIGN_JSON SDC")
    design_file, sdc_file = sys.argv[1:]

    # Read each clock's period and target from the design description
    with open(design_file) as handle:
        clocks = {clock["port"]: clock for clock in json.load(handle)["clocks"]}

    # Read the period variables of the constraints
    with open(sdc_file) as handle:
        text = handle.read()
    failures = 0
    for port in ("clk", "hclk"):
        found = re.findall(rf"^set {port}_period ([0-9.]+)\s*$", text, re.M)
        if len(found) != 1:
            print(f"Period check: FAIL, {sdc_file} sets {port}_period {len(found)} times, not once")
            failures += 1
            continue
        if port not in clocks:
            print(f"Period check: FAIL, {design_file} has no clock {port}")
            failures += 1
            continue
        constraint = float(found[0])
        period = clocks[port].get("period_ns")
        target = clocks[port].get("target_ns")
        print(f"Period check: {port} {constraint:.3f} ns in the constraints, period {period} and target {target} "
              f"in the design description")
        if period != constraint or target != constraint:
            print(f"Period check: FAIL, {port} differs between the two")
            failures += 1
    if failures:
        sys.exit(1)
    print("Period check: PASS")


if __name__ == "__main__":
    main()
