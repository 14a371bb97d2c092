#!/usr/bin/env python3
# Antenna marker report

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Cumulative ratio that each metal rule compares with the limit
METAL_RATIO = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
RULES = (["Ant.a", "Ant.c"] + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"] + ["Ant.g", "Ant.h", "Ant.i"])

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--limit", type=float, default=200.0)
parser.add_argument("--standing", type=float, default=220.0)
parser.add_argument("--list", type=int, default=20)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}")
    print("Antenna strict: FAIL")
    sys.exit(1)


try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {arguments.report}: {error}")

# Every rule of the deck must have reported
categories = [category.findtext("name").strip("'") for category in root.iter("category")
              if category.find("name") is not None]
missing = [rule for rule in RULES if rule not in categories]
unknown = [name for name in categories if name not in RULES]
if missing:
    fail(f"the report has no category for {', '.join(missing)}")
if unknown:
    fail(f"the report has categories that this script does not judge: {', '.join(unknown)}")

# Read each marker's rule, place and ratios
markers = {rule: [] for rule in RULES}
items = root.find("items")
if items is None:
    fail("the report has no item list")
for item in items.iter("item"):
    rule = item.findtext("category", "").strip("'")
    if rule not in markers:
        fail(f"a marker of an unknown rule '{rule}'")
    place = None
    ratios = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        shape = re.fullmatch(r"(polygon|box): \((.*)\)", text)
        ratio = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
        if shape:
            points = [tuple(float(number) for number in point.split(",")) for point in shape.group(2).split(";")]
            place = (min(x for x, _ in points), min(y for _, y in points))
        elif ratio:
            ratios[ratio.group(1)] = float(ratio.group(2))
        else:
            fail(f"unparsed value in a marker of {rule}: '{text}'")
    if place is None:
        fail(f"a marker of {rule} has no shape")
    markers[rule].append((place, ratios))

# Judge each marker
# A metal rule's marker may stand up to the standing ratio; a marker of any other rule fails.
failures = {}
gates = {}
for rule in RULES:
    found = markers[rule]
    if not found:
        continue
    metal = rule[len("Ant.b_"):] if rule.startswith("Ant.b_") else None
    if metal is None:
        print(f"{rule:18s} {len(found):6d} markers, none may stand")
        for place, _ in found:
            failures.setdefault(place, (rule, None))
        continue
    ratio_name = METAL_RATIO[metal]
    ratios = []
    for place, values in found:
        if ratio_name not in values:
            fail(f"a marker of {rule} at {place} has no {ratio_name}")
        ratio = values[ratio_name]
        ratios.append(ratio)
        gates[place] = max(ratio, gates.get(place, 0.0))
        if ratio > arguments.standing and place not in failures:
            failures[place] = (rule, ratio)
    over = sum(1 for ratio in ratios if ratio > arguments.standing)
    print(f"{rule:18s} {len(found):6d} markers, worst ratio {max(ratios):8.1f}, {over} over {arguments.standing:g}")

total = sum(len(found) for found in markers.values())
print(f"Antenna strict: {total} markers on {len(gates)} gates over the limit of {arguments.limit:g}")

# List the failing gates, each with its lowest failing rule and its worst ratio
if failures:
    ranked = sorted(failures.items(), key=lambda entry: -gates.get(entry[0], 0.0))
    for place, (rule, ratio) in ranked[:arguments.list]:
        figure = f"worst ratio {gates[place]:.1f}" if ratio is not None else "no margin"
        print(f"FAIL: gate at ({place[0]:.2f}, {place[1]:.2f}) um, from {rule}, {figure}")
    if len(failures) > arguments.list:
        print(f"FAIL: {len(failures) - arguments.list} more gates")
    print(f"Antenna strict: FAIL, {len(failures)} gates beyond what may stand")
    sys.exit(1)
print(f"Antenna strict: PASS, every marker at a ratio of {arguments.standing:g} or less")
