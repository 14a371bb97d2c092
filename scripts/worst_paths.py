#!/usr/bin/env python3
# Worst paths of a sign-off run

import argparse
import os
import re
import sys


STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?")


def read_paths(path):
    with open(path) as handle:
        text = handle.read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"Startpoint: (\S+)(?: \((.*?)\))?", block)
        end = re.search(r"Endpoint: (\S+)\s*(?:\((.*?)\))?", block, re.S)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not (start and end and group and slack):
            raise ValueError(f"{path}: a path without start, end, group or slack")
        arrival = block.split("data arrival time")[0].splitlines()
        launch = 0
        for index, line in enumerate(arrival):
            if "input external delay" in line or re.search(re.escape(start.group(1)) + r"/CLK\b", line):
                launch = index
        stages = []
        for line in arrival[launch + 1:]:
            fields = STAGE.match(line)
            if fields:
                cell = fields.group(4) or "wire"
                stages.append((float(fields.group(1)), fields.group(3), cell))
        paths.append({
            "start": start.group(1),
            "end": end.group(1),
            "group": group.group(1),
            "slack": float(slack.group(1)),
            "stages": stages,
        })
    return paths


def describe(path, count):
    longest = sorted(path["stages"], key=lambda stage: -stage[0])[:count]
    parts = [f"{name} {cell} {delay:.3f}" for delay, name, cell in longest]
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold paths of each mode and corner")
    parser.add_argument("timing", help="the sign-off run's timing folder (MODE/CORNER/setup.rpt, hold.rpt)")
    parser.add_argument("--paths", type=int, default=2, help="paths a report")
    parser.add_argument("--stages", type=int, default=3, help="largest stage delays a path")
    arguments = parser.parse_args()

    modes = sorted(entry for entry in os.listdir(arguments.timing)
                   if os.path.isdir(os.path.join(arguments.timing, entry)))
    if not modes:
        print(f"worst_paths: no mode folders in {arguments.timing}")
        return 1
    for mode in modes:
        corners = sorted(os.listdir(os.path.join(arguments.timing, mode)))
        for corner in corners:
            for check in ("setup", "hold"):
                report = os.path.join(arguments.timing, mode, corner, f"{check}.rpt")
                if not os.path.exists(report):
                    print(f"worst_paths: {report} is missing")
                    return 1
                paths = read_paths(report)
                if not paths:
                    print(f"worst_paths: {report} holds no path")
                    return 1
                paths.sort(key=lambda path: path["slack"])
                print(f"{mode} {corner} {check}: {len(paths)} paths in the report")
                for path in paths[:arguments.paths]:
                    print(f"  {path['slack']:+.3f} ns  {path['group']}  {path['start']} -> {path['end']}")
                    print(f"      largest stages: {describe(path, arguments.stages)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
