# Congestion picture and overflow by region

import collections
import csv
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_drawing import Design, Library, Picture, macro_label

# Inputs from the command line (-rd)
def_file = input
lef_files = lefs.split()
heat_map_file = heatmap
report_file = report
log_file = log
summary_file = summary
image_file = output
image_width = int(width)

# Read the layout
library = Library(lef_files)
design = Design(def_file, library)
macros = design.macros(library)
die_x0, die_y0, die_x1, die_y1 = design.bounds()
corner = design.notch_corner()
if corner is None:
    raise RuntimeError("%s: the outline has no notch" % def_file)
notch_x, notch_y = corner


def micron_region(x0, y0, x1, y1):
    return pya.Region(pya.Box(*(int(round(value * 1000)) for value in (x0, y0, x1, y1))))


outline = pya.Region(pya.Polygon([pya.Point(int(round(x * 1000)), int(round(y * 1000))) for x, y in design.outline]))

# Regions of the L
# The corridor lies between the bank column and the Viterbi column below the notch. The notch corner box reaches
# 150 um either side of the inner corner, 150 um below it and 250 um above it, which holds the density screen and
# the symbol stream pins.
banks = [box for name, box in macros.items() if re.search(r"u_bank\d", name)]
viterbi_column = [box for name, box in macros.items() if re.search(r"u_check\.|u_trace\.", name)]
if not banks or not viterbi_column:
    raise RuntimeError("%s: the banks or the Viterbi column's macros are missing" % def_file)
corridor_west = max(box[2] for box in banks)
corridor_east = min(box[0] for box in viterbi_column)
corner_box = (notch_x - 150, notch_y - 150, notch_x + 150, notch_y + 250)
regions = ["west part", "corridor", "notch corner", "east part", "notch"]


# A gcell belongs to the notch only if it lies wholly in it. A gcell across the notch's edge counts where its
# lower-left corner lies, since the router still uses its part inside the outline.
def region_of(x0, y0, x1, y1):
    if x0 >= notch_x and y0 >= notch_y:
        return "notch"
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    if x >= notch_x and y >= notch_y:
        x, y = x0, y0
    if corner_box[0] <= x < corner_box[2] and corner_box[1] <= y < corner_box[3]:
        return "notch corner"
    if y >= notch_y or x < corridor_west:
        return "west part"
    if x < corridor_east:
        return "corridor"
    return "east part"


def inside(x, y, boxes):
    return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes)


# Read the overflow report
with open(report_file) as report:
    text = report.read()
entries = re.findall(r"violation type: (Horizontal|Vertical) congestion\n.*?\n"
                     r"\s*comment: capacity:(\d+) usage:(\d+) (?:congestion|overflow):(\d+)\n"
                     r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
expected = text.count("violation type:")
if len(entries) != expected:
    raise RuntimeError("%s: read %d of %d entries" % (report_file, len(entries), expected))

# Hold the report to the router's own total, since the router writes no report when nothing overflows
with open(log_file) as log_input:
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", log_input.read(), re.M)
if not totals:
    raise RuntimeError("%s: no final congestion report" % log_file)
router_total = int(totals[-1])

# Sum the overflow by region and direction
overflow = collections.Counter()
edges = collections.Counter()
overflow_boxes = []
for direction, capacity, usage, excess, x0, y0, x1, y1 in entries:
    x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
    region = region_of(x0, y0, x1, y1)
    overflow[region, direction] += int(excess)
    edges[region] += 1
    overflow_boxes.append((x0, y0, x1, y1))

# Read the heat map, leaving out the macros and the notch, whose blocked gcells show as full
gcells = []
with open(heat_map_file) as heat_map:
    rows = csv.reader(heat_map)
    header = next(rows)
    if len(header) != 5 or not header[0].startswith("x0"):
        raise RuntimeError("%s: unexpected header %s" % (heat_map_file, header))
    for row in rows:
        x0, y0, x1, y1, value = (float(field) for field in row)
        if region_of(x0, y0, x1, y1) == "notch" or inside((x0 + x1) / 2, (y0 + y1) / 2, macros.values()):
            continue
        gcells.append((x0, y0, x1, y1, value))
if not gcells:
    raise RuntimeError("%s: no gcells inside the outline" % heat_map_file)

# Find each region's fullest gcells
peak = collections.defaultdict(float)
full = collections.Counter()
for x0, y0, x1, y1, value in gcells:
    region = region_of(x0, y0, x1, y1)
    peak[region] = max(peak[region], value)
    if value >= 100:
        full[region] += 1

# Write the summary
# Peak use is the heat map's highest gcell in the region, and full gcells are those at 100% or more. The notch has
# no gcells of the block, so any overflow there is a wire that the router took across the obstruction.
total = sum(overflow.values())
if total != router_total:
    raise RuntimeError("%s gives %d tracks of overflow, the router %d" % (report_file, total, router_total))
row = "%-14s %10s %10s %10s %12s %10s %12s"
lines = ["Global-route congestion of %s" % def_file, "Overflow from %s" % report_file,
         row % ("Region", "H overflow", "V overflow", "Overflow", "Gcell edges", "Peak use", "Full gcells")]
for region in regions + ["all"]:
    chosen = regions if region == "all" else [region]
    horizontal = sum(overflow[name, "Horizontal"] for name in chosen)
    vertical = sum(overflow[name, "Vertical"] for name in chosen)
    peak_use = max(peak[name] for name in chosen)
    full_count = sum(full[name] for name in chosen)
    lines.append(row % (region, horizontal, vertical, horizontal + vertical, sum(edges[name] for name in chosen),
                        "-" if region == "notch" else "%.0f%%" % peak_use, "-" if region == "notch" else full_count))
lines.append("Corridor x %.1f to %.1f um; notch corner box (%.1f, %.1f) to (%.1f, %.1f) um" % (
    corridor_west, corridor_east, *corner_box))
with open(summary_file, "w") as summary_output:
    summary_output.write("\n".join(lines) + "\n")
print("\n".join(lines))

# Layers, drawn in this order
picture = Picture()
picture.layer("die", 0xf4f4f4, 0x000000)
shades = [
    (70, 85, "use_70", 0xfdd49e, "70 to 85%"),
    (85, 95, "use_85", 0xfc8d59, "85 to 95%"),
    (95, 100, "use_95", 0xd7301f, "95 to 100%"),
    (100, 1e9, "use_100", 0x7f0000, "100% or more"),
]
for low, high, key, colour, label in shades:
    picture.layer(key, colour)
picture.layer("overflow", 0x000000)
picture.layer("macro", 0xdcdcdc, 0x202020)
picture.layer("region", 0x1f3fbf, 0x1f3fbf, hollow=True)
picture.layer("text", 0x000000)
picture.layer("region_text", 0x1f3fbf)

# Draw the outline, the gcells by use and the overflowing edges
picture.polygon("die", design.outline)
shapes = collections.defaultdict(pya.Region)
for x0, y0, x1, y1, value in gcells:
    for low, high, key, colour, label in shades:
        if low <= value < high:
            shapes[key].insert(micron_region(x0, y0, x1, y1))
# Overflowing gcells are drawn at least 12 um wide, since a gcell is about two pixels
for x0, y0, x1, y1 in overflow_boxes:
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    half = max(6.0, (x1 - x0) / 2)
    shapes["overflow"].insert(micron_region(x - half, y - half, x + half, y + half))
for key, region in shapes.items():
    picture.region(key, region.merged())

# Draw the macros
for name, box in macros.items():
    x0, y0, x1, y1 = box
    picture.box("macro", x0, y0, x1, y1)
    picture.text("text", macro_label(name), (x0 + x1) / 2, (y0 + y1) / 2 - 20, 48, "centre")

# Draw the corridor and the notch corner box
picture.region("region", micron_region(corridor_west, die_y0, corridor_east, notch_y) & outline)
picture.region("region", micron_region(*corner_box) & outline)
picture.text("region_text", "corridor", (corridor_west + corridor_east) / 2, die_y0 - 45, 34, "centre")
picture.text("region_text", "notch corner", notch_x + 20, corner_box[3] - 40, 34)

# Put the legend and the totals in the notch
legend = [(key, label) for low, high, key, colour, label in shades] + [("overflow", "overflow in the report")]
picture.legend(legend, notch_x + 100, die_y1 - 100, 34, "text")
picture.text("text", "Overflow %d tracks on %d gcell edges" % (total, len(entries)), (notch_x + die_x1) / 2,
             die_y1 - 520, 34, "centre")

# Write the picture with room below the south edge for the corridor's label
picture.save(image_file, image_width, (die_x0 - 15, die_y0 - 70, die_x1 + 15, die_y1 + 15))
print("Congestion picture: %s, %d bytes" % (image_file, os.path.getsize(image_file)))
