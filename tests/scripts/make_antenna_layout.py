#!/usr/bin/env python3
# Antenna test layouts

import argparse
import os

import klayout.db as db

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_GDS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

# Gate area of sg13g2_inv_1 in its layout, um2
GATE_AREA = 0.2418
WIRE_WIDTH = 0.3

# Cumulative metal ratio of each inverter's input net, by variant
RATIOS = {
    "stand": [150, 210],
    "over": [150, 210, 400],
}

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("variant", choices=sorted(RATIOS))
arguments = parser.parse_args()

# Copy the inverter's layout under a new top cell
library = db.Layout()
library.read(CELL_GDS)
layout = db.Layout()
layout.dbu = library.dbu
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(library.cell("sg13g2_inv_1"))
top = layout.create_cell("antenna_case")

# Measure the Metal1 of the input pin
pin_x = 0.4675
pin_y = 1.685
pin_point = db.Box(db.DBox(pin_x, pin_y, pin_x + 0.001, pin_y + 0.001).to_itype(layout.dbu))
metal1 = db.Region(inverter.begin_shapes_rec(layout.layer(8, 0)))
metal1_area = metal1.interacting(db.Region(pin_point)).area() * layout.dbu ** 2

via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)

# Place one inverter per ratio, each with a Metal2 wire on its input
for index, ratio in enumerate(RATIOS[arguments.variant]):
    origin_y = 10.0 * index
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, origin_y)))
    via_y = origin_y + pin_y
    top.shapes(via1).insert(db.DBox(pin_x - 0.095, via_y - 0.095, pin_x + 0.095, via_y + 0.095))

    # Size the wire so that Metal1 and Metal2 together reach the ratio
    wire_area = ratio * GATE_AREA - metal1_area
    length = wire_area / WIRE_WIDTH
    start_x = pin_x - WIRE_WIDTH / 2
    top.shapes(metal2).insert(db.DBox(start_x, via_y - WIRE_WIDTH / 2, start_x + length, via_y + WIRE_WIDTH / 2))
    print(f"Antenna case {index}: input wire {length:.1f} um, planned ratio {ratio}")

layout.write(arguments.output)
print(f"Antenna case layout written to {arguments.output}")
