#!/usr/bin/env python3
# Worst paths of a sign-off run

import argparse
import os
import re
import sys


STAGE = re.compile(r"^\s*(?:(\d+)\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?\s*$")
EDGE = re.compile(r"\s[v^]\s+\S")
INPUT_DELAY = re.compile(r"^\s*-?[\d.]+\s+(-?[\d.]+)\s+[v^]\s+input external delay\s*$")
ARRIVAL = re.compile(r"^\s*(-?[\d.]+)\s+data arrival time\s*$", re.M)


class ReportError(Exception):
    pass


def read_stages(report, start, lines):
    # Find the launch: the start's own clock pin, or the input delay of a port
    launch = None
    for index, line in enumerate(lines):
        delay = INPUT_DELAY.match(line)
        fields = STAGE.match(line)
        if delay:
            launch, time = index, float(delay.group(1))
            break
        if fields and fields.group(4).startswith(start + "/"):
            launch, time = index, float(fields.group(3))
            break
    if launch is None:
        raise ReportError(f"{report}: no launch pin or input delay found for {start}")

    # Read each stage and hold the times to the running sum of delays
    stages = []
    for line in lines[launch + 1:]:
        fields = STAGE.match(line)
        if not fields:
            if EDGE.search(line):
                raise ReportError(f"{report}: unparsed stage line: {line.strip()}")
            continue
        delay = float(fields.group(2))
        if abs(time + delay - float(fields.group(3))) > 0.0005:
            raise ReportError(f"{report}: times do not add up at: {line.strip()}")
        time = float(fields.group(3))
        kind = fields.group(5) if fields.group(1) else "wire"
        stages.append((delay, fields.group(4), kind))
    if not stages:
        raise ReportError(f"{report}: a path from {start} with no stage")
    return stages, time


def read_paths(report):
    with open(report) as handle:
        text = handle.read()
    paths = []
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (.+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        arrival = ARRIVAL.search(block)
        if not (start and end and group and slack and arrival):
            raise ReportError(f"{report}: a path without start, end, group, arrival or slack "
                              f"({block.splitlines()[0]})")
        lines = block[:arrival.start()].splitlines()
        stages, time = read_stages(report, start.group(1), lines)
        if abs(time - float(arrival.group(1))) > 0.0005:
            raise ReportError(f"{report}: the stages of {start.group(1)} end at {time}, "
                              f"the arrival is {arrival.group(1)}")
        paths.append({
            "start": start.group(1),
            "end": stages[-1][1],
            "group": group.group(1).strip(),
            "slack": float(slack.group(1)),
            "stages": stages,
        })
    if len(paths) != text.count("Startpoint: "):
        raise ReportError(f"{report}: {text.count('Startpoint: ')} paths, {len(paths)} read")
    return paths


def describe(path, count):
    longest = sorted(path["stages"], key=lambda stage: -stage[0])[:count]
    parts = [f"{name} {kind} {delay:.3f}" for delay, name, kind in longest]
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold paths of each mode and corner")
    parser.add_argument("timing", help="the sign-off run's timing folder (MODE/CORNER/setup.rpt, hold.rpt)")
    parser.add_argument("--paths", type=int, default=2, help="paths a report")
    parser.add_argument("--stages", type=int, default=3, help="largest stage delays a path")
    arguments = parser.parse_args()

    if not os.path.isdir(arguments.timing):
        print(f"worst_paths: {arguments.timing} is not a folder")
        return 1
    modes = sorted(entry for entry in os.listdir(arguments.timing)
                   if os.path.isdir(os.path.join(arguments.timing, entry)))
    if not modes:
        print(f"worst_paths: no mode folders in {arguments.timing}")
        return 1
    for mode in modes:
        corners = sorted(entry for entry in os.listdir(os.path.join(arguments.timing, mode))
                         if os.path.isdir(os.path.join(arguments.timing, mode, entry)))
        if not corners:
            print(f"worst_paths: no corner folders in {os.path.join(arguments.timing, mode)}")
            return 1
        for corner in corners:
            for check in ("setup", "hold"):
                report = os.path.join(arguments.timing, mode, corner, f"{check}.rpt")
                if not os.path.exists(report):
                    print(f"worst_paths: {report} is missing")
                    return 1
                try:
                    paths = read_paths(report)
                except ReportError as error:
                    print(f"worst_paths: {error}")
                    return 1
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
