#!/usr/bin/env python3
"""Faulty copies of a GDS for the layer comparison"""

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from gds_compare import read_layer_properties

SITE_WIDTH = 480


def layer_number(layer_names, wanted):
    for layer, name in layer_names.items():
        if name == wanted:
            return layer
    sys.exit(f"GDS faults: FAIL, the layer properties name no {wanted}")


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def held_layers(layout, cell):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()
            if not cell.bbox_per_layer(index).empty()}


# Find the first placement of a cell whose layers, its children's included, pass a test
def first_placement(layout, top, accept):
    for instance in top.each_inst():
        if accept(held_layers(layout, instance.cell)):
            return instance
    sys.exit("GDS faults: FAIL, no placement of the kind wanted")


def placement_name(layout, instance):
    if not instance.prop_id:
        return "(unnamed)"
    return " ".join(str(value) for _, value in layout.properties(instance.prop_id))


def plant_box(layout, top, layer, label, output):
    centre = top.bbox().center()
    box = db.Box(centre.x - 500, centre.y - 500, centre.x + 500, centre.y + 500)
    top.shapes(layout.layer(*layer)).insert(box)
    layout.write(output)
    print(f"GDS faults: {label} {layer[0]}/{layer[1]} box {box.to_dtype(layout.dbu)} um in the top cell, {output}")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: make_gds_faults.py SOURCE.gds LAYER_PROPERTIES.lyp FOLDER")
    source, properties, folder = sys.argv[1:]
    layer_names = read_layer_properties(properties)
    activ = layer_number(layer_names, "Activ.drawing")
    metal1 = layer_number(layer_names, "Metal1.drawing")
    metal2 = layer_number(layer_names, "Metal2.drawing")
    via1 = layer_number(layer_names, "Via1.drawing")

    # Plant an Activ rectangle in the top cell
    layout, top = read(source)
    plant_box(layout, top, activ, "Activ.drawing", os.path.join(folder, "planted_activ.gds"))

    # Move a standard cell by one site
    layout, top = read(source)
    instance = first_placement(layout, top, lambda layers: activ in layers)
    before = instance.dcplx_trans
    instance.transform(db.Trans(SITE_WIDTH, 0))
    output = os.path.join(folder, "moved_placement.gds")
    layout.write(output)
    print(f"GDS faults: {instance.cell.name} {placement_name(layout, instance)} moved from {before} to "
          f"{instance.dcplx_trans}, {output}")

    # Add a Metal1 rectangle to a standard cell
    layout, top = read(source)
    cell = first_placement(layout, top, lambda layers: activ in layers).cell
    cell.shapes(layout.layer(*metal1)).insert(db.Box(0, 0, 160, 160))
    output = os.path.join(folder, "changed_cell.gds")
    layout.write(output)
    print(f"GDS faults: Metal1.drawing box added to cell {cell.name}, {output}")

    # Plant a Metal2 rectangle and move a via, both changes of the metal layers alone
    layout, top = read(source)
    instance = first_placement(layout, top, lambda layers: via1 in layers and layers <= {metal1, via1, metal2})
    before = instance.dcplx_trans
    instance.transform(db.Trans(0, SITE_WIDTH))
    print(f"GDS faults: via {instance.cell.name} moved from {before} to {instance.dcplx_trans}")
    plant_box(layout, top, metal2, "Metal2.drawing", os.path.join(folder, "planted_metal.gds"))


if __name__ == "__main__":
    main()
