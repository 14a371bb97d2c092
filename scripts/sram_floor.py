#!/usr/bin/env python3
"""SRAM clock advance table from the slow and fast corner facts of sram_floor.tcl."""

import argparse
import math
import sys


def read_facts(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if len(lines) < 3 or lines[0][0] != "period" or lines[1][0] != "memory":
        sys.exit(f"SRAM floor: FAIL, {path} is not a facts file")
    period = float(lines[0][1])
    rows = {}
    for fields in lines[2:]:
        if len(fields) != 7:
            sys.exit(f"SRAM floor: FAIL, cannot read '{' '.join(fields)}' in {path}")
        name, role, pin, advance, read, setup, hold = fields
        rows[pin] = {
            "memory": name,
            "role": role,
            "advance": float(advance),
            "read": float(read),
            "setup": float(setup),
            "hold": float(hold),
        }
    if len({row["memory"] for row in rows.values()}) != 8:
        sys.exit(f"SRAM floor: FAIL, {path} does not hold eight memories")
    return period, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--step", type=float, default=0.2)
    arguments = parser.parse_args()

    period, slow = read_facts(arguments.slow)
    _, fast = read_facts(arguments.fast)
    if set(slow) != set(fast):
        sys.exit("SRAM floor: FAIL, the two corners list different clock pins")

    # Move every clock pin's advance by the same amount, as a delay at the register tree's root does
    # Read slack gains what the advance gains and input setup slack loses it; fast-corner input hold gains it scaled by
    # the pin's own ratio of fast to slow advance. The 5% derates on the added delay are left out.
    least = min(row["advance"] for row in slow.values())

    def sides(advance):
        shift = advance - least
        reads = [row["read"] + shift for row in slow.values() if not math.isnan(row["read"])]
        setups = [row["setup"] - shift for row in slow.values()]
        holds = [fast[pin]["hold"] + shift * fast[pin]["advance"] / slow[pin]["advance"] for pin in slow]
        return min(reads), min(setups), min(holds)

    print(f"Clock pins: {len(slow)}, least advance now {least:.3f} ns at slow, clk period {period:.3f} ns")
    print("| Advance, slow (ns) | Worst read slack, slow | Worst input setup slack, slow | Worst input hold slack, fast |")
    print("|---|---|---|---|")
    steps = int(round(1.2 / arguments.step))
    for index in range(steps + 1):
        advance = 0.6 + index * arguments.step
        read, setup, hold = sides(advance)
        print(f"| {advance:.2f} | {read:+.3f} | {setup:+.3f} | {hold:+.3f} |")

    # Least period at which both sides fit, the fast-corner hold kept
    best = None
    for index in range(0, 201):
        advance = 0.5 + index * 0.01
        read, setup, hold = sides(advance)
        if hold < 0:
            continue
        floor = period - min(read, setup)
        if best is None or floor < best[0]:
            best = (floor, advance, read, setup, hold)
    if best is None:
        sys.exit("SRAM floor: FAIL, no advance from 0.5 to 2.5 ns keeps the fast-corner input hold")
    floor, advance, read, setup, hold = best
    print(f"Least period with both sides met: {floor:.3f} ns, at an advance of {advance:.2f} ns "
          f"(read {read:+.3f}, input setup {setup:+.3f}, fast hold {hold:+.3f} at {period:.3f} ns)")

    # Worst pin of each side now
    for side, key, corner in (("read", "read", slow), ("input setup", "setup", slow), ("input hold, fast", "hold", fast)):
        pins = [pin for pin in corner if not math.isnan(corner[pin][key])]
        pin = min(pins, key=lambda name: corner[name][key])
        print(f"Worst {side} now: {corner[pin][key]:+.3f} ns at {pin} ({corner[pin]['role']}), "
              f"advance {slow[pin]['advance']:.3f} ns slow, {fast[pin]['advance']:.3f} ns fast")


if __name__ == "__main__":
    main()
