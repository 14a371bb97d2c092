# Layout picture by unit

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_drawing import Design, Library, Picture, macro_label

# Inputs from the command line (-rd)
def_file = input
image_file = output
lef_files = lefs.split()
image_width = int(width)

# Units by instance name prefix, the first match counting
units = [
    ("u_ldpc_core.u_lane", "lanes", "Check-node lanes", 0x1f77b4),
    ("u_ldpc_core.u_fetch", "fetch", "Edge fetch", 0x17becf),
    ("u_ldpc_core.u_code", "fetch", None, None),
    ("u_ldpc_core.", "scheduler", "Scheduler and crossbars", 0x9467bd),
    ("u_llr_banks.", "banks", "LLR banks", 0x2ca02c),
    ("u_intake.", "intake", "Intake", 0xd62728),
    ("u_frame_control.", "frame", "Frame control", 0xe377c2),
    ("u_check_store.", "check", "Check message store", 0xbcbd22),
    ("u_viterbi_core.", "viterbi", "Viterbi core", 0xff7f0e),
    ("u_output_stream.", "output", "Output stream", 0x8c564b),
    ("u_control.", "control", "Control", 0xe6ab02),
    ("u_clk_reset.", "control", None, None),
]

# Cells that serve the layout rather than a unit, by name prefix
spare_prefixes = ("spare_",)
clock_prefixes = ("clkbuf_", "sram_clock_tap_", "hclk_delay")
repair_prefixes = ("rebuffer", "hold", "fanout", "input", "output", "load_slew", "max_cap", "ANTENNA", "scan_lockup")
left_out_masters = re.compile(r"sg13g2_(fill|decap)")


def unit_of(name):
    for prefix, unit, label, colour in units:
        if name.startswith(prefix):
            return unit
    return None


# Read the layout
print("Layout picture: reading %s" % def_file)
library = Library(lef_files)
design = Design(def_file, library, with_nets=True)
macros = design.macros(library)
print("Layout picture: %d instances, %d macros, %d pins, %d nets" % (
    len(design.instances), len(macros), len(design.pins), len(design.nets)))
if design.unplaced:
    print("Layout picture: %d instances are not placed and not drawn, such as %s" % (
        len(design.unplaced), design.unplaced[0]))

# Sort the cells into units, clock tree and repair buffers
cells = {name: master for name, (master, box) in design.instances.items()
         if name not in macros and not left_out_masters.match(master)}
role = {}
unit = {}
for name in cells:
    if name.startswith(spare_prefixes):
        role[name] = "spare"
    elif name.startswith(clock_prefixes):
        role[name] = "clock"
    elif name.startswith(repair_prefixes):
        role[name] = "repair"
    else:
        role[name] = "logic"
    unit[name] = unit_of(name)

# Find each net's driver and loads
drivers = collections.defaultdict(list)
loads = collections.defaultdict(list)
for net, connections in design.nets.items():
    net_unit = unit_of(net)
    driver = None
    for instance, pin in connections:
        master = design.instances.get(instance, (None,))[0]
        if master is not None and pin in library.outputs.get(master, ()):
            driver = instance
    for instance, pin in connections:
        if instance == driver or instance not in cells:
            continue
        loads[driver].append(instance)
        drivers[instance].append(driver)
    # Name an unnamed driver after the unit of its net
    if driver in cells and unit[driver] is None and net_unit is not None:
        unit[driver] = net_unit


# Mark the spares that a change took into use
# Tie cells drive the free spares' inputs, so only a spare gate or flip-flop with a load counts as used.
for name in cells:
    if role[name] == "spare" and loads[name] and not re.match(r"spare_g[0-9]+_tie[0-9]+$", name):
        role[name] = "spare_used"


def vote(names):
    counts = collections.Counter(unit[name] for name in names if name in unit and unit[name] is not None)
    return counts.most_common(1)[0][0] if counts else None


# Give an unnamed cell the unit of most of its loads, then of most of its drivers
# Buffers pass the unit on like any other cell, so that logic behind a repair buffer still finds its unit.
for neighbours in (loads, drivers):
    changed = True
    while changed:
        changed = False
        for name in cells:
            if unit[name] is None:
                found = vote(neighbours[name])
                if found is not None:
                    unit[name] = found
                    changed = True

# Count the cells of each colour
colour_of = {}
for name in cells:
    if role[name] != "logic":
        colour_of[name] = role[name]
    else:
        colour_of[name] = unit[name] if unit[name] is not None else "unassigned"
counts = collections.Counter(colour_of.values())
for key, count in sorted(counts.items(), key=lambda item: -item[1]):
    print("Layout picture: %-10s %6d cells" % (key, count))

# Layers, drawn in this order
picture = Picture()
picture.layer("die", 0xf2f2f2, 0x000000)
legend = []
for prefix, key, label, colour in units:
    if label is not None:
        picture.layer(key, colour)
        legend.append((key, label))
picture.layer("clock", 0x555555)
picture.layer("repair", 0xb0b0b0)
legend.append(("clock", "Clock tree"))
legend.append(("repair", "Repair buffers"))
if counts["spare"]:
    picture.layer("spare", 0x000080)
    legend.append(("spare", "Spare cells"))
if counts["spare_used"]:
    picture.layer("spare_used", 0xffffff, 0x000000)
    legend.append(("spare_used", "Spare cells in use"))
if counts["unassigned"]:
    picture.layer("unassigned", 0xff00ff)
    legend.append(("unassigned", "Unassigned"))
picture.layer("macro", 0xdcdcdc, 0x202020)
picture.layer("pin", 0x000000)
picture.layer("text", 0x000000)

# Draw the outline, cells and macros
picture.polygon("die", design.outline)
for name, key in colour_of.items():
    x0, y0, x1, y1 = design.instances[name][1]
    if key == "spare_used":
        # Draw a used spare as a 24 um square about its centre, since a one-size gate is too small to see
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        x0, y0, x1, y1 = x - 12, y - 12, x + 12, y + 12
    picture.box(key, x0, y0, x1, y1)
for name, box in macros.items():
    x0, y0, x1, y1 = box
    picture.box("macro", x0, y0, x1, y1)
    picture.text("text", macro_label(name), (x0 + x1) / 2, (y0 + y1) / 2 - 20, 48, "centre")

# Draw the pins by group with a label beside each group
# Markers are far larger than the pins, which would not show at this scale.
groups = [
    ("symbol stream", re.compile(r"s_axis_")),
    ("clock, reset, scan", re.compile(r"(clk|rst_n|scan_)")),
    ("decoded stream, AHB-Lite", re.compile(r"(m_axis_|h)")),
]
die_x0, die_y0, die_x1, die_y1 = design.bounds()
marker = 9.0
group_points = collections.defaultdict(list)
for name, (x, y) in design.pins.items():
    group = next((label for label, pattern in groups if pattern.match(name)), "other")
    group_points[group].append((x, y))
    picture.box("pin", x - marker / 2, y - marker / 2, x + marker / 2, y + marker / 2)
for group, points in sorted(group_points.items()):
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    print("Layout picture: %-26s %3d pins, x %.0f to %.0f um, y %.0f to %.0f um" % (
        group, len(points), min(xs), max(xs), min(ys), max(ys)))
    if max(ys) <= die_y0 + 1:
        picture.text("text", group, (min(xs) + max(xs)) / 2, die_y0 - 60, 38, "centre")
    else:
        picture.text("text", group, max(xs) + 20, (min(ys) + max(ys)) / 2 - 15, 38)

# Put the legend in the notch, clear of its pins
corner = design.notch_corner()
if corner is None:
    raise RuntimeError("%s: the outline has no notch" % def_file)
notch_x, notch_y = corner
picture.legend(legend[:6], notch_x + 100, die_y1 - 100, 34, "text")
picture.legend(legend[6:], notch_x + 860, die_y1 - 100, 34, "text")

# Write the picture with room below the south edge for the pin labels
picture.save(image_file, image_width, (die_x0 - 15, die_y0 - 85, die_x1 + 15, die_y1 + 15))
print("Layout picture: %s, %d bytes" % (image_file, os.path.getsize(image_file)))
