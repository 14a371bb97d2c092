#!/usr/bin/env python3
"""GDS comparison by layer"""

import argparse
import collections
import re
import sys
import time
from xml.etree import ElementTree

try:
    import klayout.db as db
except ImportError as error:
    sys.exit(f"GDS compare: FAIL, KLayout's Python module cannot be loaded: {error}")

METAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
LISTED_PLACEMENTS = 10


class CompareError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []

    def say(self, line="", show=True):
        if show:
            print(line, flush=True)
        self.lines.append(line)

    def progress(self, message):
        self.say(f"GDS compare: {message}")

    def write(self, path):
        with open(path, "w") as output:
            output.write("\n".join(self.lines) + "\n")


def read_layer_properties(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"layer properties {path} cannot be read: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name is None or source is None:
            continue
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if not match:
            raise CompareError(f"layer properties {path}: source '{source}' of {name} is not a layer/datatype pair")
        names.setdefault((int(match[1]), int(match[2])), name.strip())
    if not names:
        raise CompareError(f"layer properties {path} name no layer")
    return names


def read_layer_map(path):
    try:
        with open(path) as source:
            lines = source.readlines()
    except OSError as error:
        raise CompareError(f"layer map {path} cannot be read: {error}")
    entries = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise CompareError(f"layer map {path} line {number} is not understood: {text}")
        entries.append((fields[0], fields[1], int(fields[2]), int(fields[3])))
    if not entries:
        raise CompareError(f"layer map {path} holds no entry")
    return entries


# Take the metal and via layer numbers from the layer properties, and hold the flow's layer map to them
def changeable_layers(layer_names, map_entries, map_path):
    numbers = {}
    for name in METAL_LAYERS + VIA_LAYERS:
        in_properties = {layer for (layer, _), full_name in layer_names.items() if full_name.split(".")[0] == name}
        in_map = {entry[2] for entry in map_entries if entry[0] == name}
        if len(in_properties) != 1:
            raise CompareError(f"{name}: the layer properties give layer numbers {sorted(in_properties)}, not one")
        if not in_map:
            raise CompareError(f"{name}: no entry in the layer map {map_path}")
        if in_map != in_properties:
            raise CompareError(f"{name}: layer {sorted(in_map)} in the layer map, {sorted(in_properties)} in the "
                               "layer properties")
        numbers[in_properties.pop()] = name
    for name, purpose, layer, datatype in map_entries:
        if (layer, datatype) not in layer_names:
            raise CompareError(f"layer map entry {name} {purpose} {layer}/{datatype} has no layer properties entry")
    return numbers


class Side:
    def __init__(self, path, label, report):
        start = time.time()
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CompareError(f"{label} {path} cannot be read: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{label} {path} holds {len(tops)} top cells ({', '.join(c.name for c in tops)})")
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                raise CompareError(f"{label} {path} holds layer '{info}' without a GDS layer number")
            self.layers[(info.layer, info.datatype)] = index
        self.names = {index: self.layout.cell(index).name for index in range(self.layout.cells())}
        self.cells = {name: index for index, name in self.names.items()}
        report.progress(f"read {label}, {path}: top cell {self.top.name}, {self.layout.cells()} cells, "
                        f"{len(self.layers)} layers, {self.top.child_instances():,} placements in the top cell "
                        f"({time.time() - start:.1f} s)")

    def shapes(self, cell_index, layer):
        if layer not in self.layers:
            return None
        return self.layout.cell(cell_index).shapes(self.layers[layer])

    # Count shapes by layer in every cell but the top, its children's shapes included
    def flat_counts(self):
        counts = {}
        for index in self.layout.each_cell_bottom_up():
            if index == self.top.cell_index():
                continue
            cell = self.layout.cell(index)
            total = collections.Counter()
            for layer, layer_index in self.layers.items():
                size = cell.shapes(layer_index).size()
                if size:
                    total[layer] += size
            for instance in cell.each_inst():
                elements = instance.cell_inst.size()
                for layer, size in counts[instance.cell_index].items():
                    total[layer] += size * elements
            counts[index] = total
        return {self.names[index]: total for index, total in counts.items()}


def shape_keys(shapes):
    keys = collections.Counter()
    if shapes is None:
        return keys
    for shape in shapes.each():
        if shape.is_box():
            key = ("box", shape.box)
        elif shape.is_path():
            key = ("path", shape.path)
        elif shape.is_text():
            key = ("text", shape.text)
        elif shape.is_polygon() or shape.is_simple_polygon():
            polygon = shape.polygon
            key = ("box", polygon.bbox()) if polygon.is_box() else ("polygon", polygon)
        else:
            raise CompareError(f"shape of an unexpected kind: {shape}")
        keys[key] += 1
    return keys


# Key each placement by cell name and transformation, so that cell numbers of the two files do not matter
def placement_keys(side, cell_index):
    keys = collections.Counter()
    for instance in side.layout.cell(cell_index).each_inst():
        array = instance.cell_inst
        name = side.names[array.cell_index]
        array.cell_index = 0
        keys[(name, array)] += 1
    return keys


def placement_names(side, wanted):
    names = collections.defaultdict(list)
    for instance in side.top.each_inst():
        array = instance.cell_inst
        cell_name = side.names[array.cell_index]
        array.cell_index = 0
        if (cell_name, array) in wanted and instance.prop_id:
            names[(cell_name, array)] += [str(value) for _, value in side.layout.properties(instance.prop_id)]
    return names


def xor_area(side_a, side_b, cell_a, cell_b, layer, window):
    regions = []
    for side, cell in ((side_a, cell_a), (side_b, cell_b)):
        if layer not in side.layers or cell is None:
            regions.append(db.Region())
            continue
        if window is None:
            region = db.Region(side.layout.cell(cell).shapes(side.layers[layer]))
        else:
            region = db.Region(db.RecursiveShapeIterator(side.layout, side.layout.cell(cell), side.layers[layer],
                                                         window, False)) & window
        regions.append(region)
    return (regions[0] ^ regions[1]).area() * side_a.layout.dbu ** 2


class LayerRow:
    def __init__(self):
        self.shapes = [0, 0]
        self.only = [0, 0]
        self.xor = 0.0
        self.where = set()
        self.windows = []

    def differs(self):
        return self.only[0] or self.only[1] or self.xor > 0


def layer_kind(layer, changeable):
    if layer[0] not in changeable:
        return "base"
    return "via" if changeable[layer[0]] in VIA_LAYERS else "metal"


def layer_table(report, rows, layers, changeable, layer_names, show=True):
    report.say(f"{'Layer':<22} {'GDS':>7}  {'Kind':<5} {'Shapes A':>10} {'Shapes B':>10} {'Only A':>8} "
               f"{'Only B':>8} {'XOR um2':>10}  Differs in", show)
    for layer in layers:
        row = rows[layer]
        where = ", ".join(sorted(row.where)) or "-"
        report.say(f"{layer_names[layer]:<22} {layer[0]:>3}/{layer[1]:<3}  {layer_kind(layer, changeable):<5} "
                   f"{row.shapes[0]:>10,} {row.shapes[1]:>10,} {row.only[0]:>8,} {row.only[1]:>8,} "
                   f"{row.xor:>10.3f}  {where}", show)


def compare(arguments, report):
    layer_names = read_layer_properties(arguments.layer_properties)
    map_entries = read_layer_map(arguments.layer_map)
    changeable = changeable_layers(layer_names, map_entries, arguments.layer_map)
    report.progress(f"{len(layer_names)} layers named in {arguments.layer_properties}")
    report.progress("changeable layers " + ", ".join(f"{name} {number}" for number, name in changeable.items())
                    + f", every datatype, matching {arguments.layer_map}")

    sides = [Side(arguments.reference, "A", report), Side(arguments.changed, "B", report)]
    side_a, side_b = sides
    failures = []
    if side_a.layout.dbu != side_b.layout.dbu:
        raise CompareError(f"database units differ: {side_a.layout.dbu} and {side_b.layout.dbu} um")
    if side_a.top.name != side_b.top.name:
        failures.append(f"top cells {side_a.top.name} and {side_b.top.name} differ in name")

    layers = sorted(set(side_a.layers) | set(side_b.layers))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in layers if (layer, datatype) not in layer_names]
    if unnamed:
        raise CompareError(f"layers {', '.join(unnamed)} have no layer properties entry")
    rows = {layer: LayerRow() for layer in layers}

    # Sort cells into routing cells, which hold metal and via layers alone, and the rest
    start = time.time()
    flat = [side.flat_counts() for side in sides]
    routing = set()
    for name in set(side_a.cells) | set(side_b.cells):
        holds = [set(counts[name]) for counts in flat if name in counts]
        if holds and all(layers_held and all(layer[0] in changeable for layer in layers_held)
                         for layers_held in holds):
            routing.add(name)
    report.progress(f"{len(routing)} cells hold metal and via layers alone and are compared as routing "
                    f"({time.time() - start:.1f} s)")

    # Compare the top cell's own shapes
    start = time.time()
    top_keys = [{}, {}]
    for layer in layers:
        for number, side in enumerate(sides):
            top_keys[number][layer] = shape_keys(side.shapes(side.top.cell_index(), layer))
            rows[layer].shapes[number] += sum(top_keys[number][layer].values())
        for number in (0, 1):
            difference = top_keys[number][layer] - top_keys[1 - number][layer]
            if difference:
                rows[layer].only[number] += sum(difference.values())
                rows[layer].where.add("top shapes")
                rows[layer].windows += [geometry.bbox() for (kind, geometry) in difference if kind != "text"]
    report.progress(f"top cell shapes compared on {len(layers)} layers ({time.time() - start:.1f} s)")

    # Compare the top cell's placements
    start = time.time()
    placements = [placement_keys(side, side.top.cell_index()) for side in sides]
    for number, side in enumerate(sides):
        elements = collections.Counter()
        for (name, array), count in placements[number].items():
            elements[name] += count * array.size()
        for name, count in elements.items():
            for layer, size in flat[number][name].items():
                rows[layer].shapes[number] += size * count
    placement_differences = [placements[0] - placements[1], placements[1] - placements[0]]
    for number, side in enumerate(sides):
        for (name, array), count in placement_differences[number].items():
            placed = array.dup()
            placed.cell_index = side.cells[name]
            for layer, size in flat[number][name].items():
                rows[layer].only[number] += size * count * array.size()
                rows[layer].where.add("via placements" if name in routing else "cell placements")
                rows[layer].windows.append(placed.bbox_per_layer(side.layout, side.layers[layer]))
    report.progress(f"{sum(placements[0].values()):,} and {sum(placements[1].values()):,} placements compared, "
                    f"{sum(placement_differences[0].values()):,} only in A, "
                    f"{sum(placement_differences[1].values()):,} only in B ({time.time() - start:.1f} s)")

    # Measure the XOR where shapes or placements differ; elsewhere both files hold the same shapes
    start = time.time()
    for layer in layers:
        if rows[layer].windows:
            window = db.Region()
            for box in rows[layer].windows:
                window.insert(box)
            window.merge()
            rows[layer].xor = xor_area(side_a, side_b, side_a.top.cell_index(), side_b.top.cell_index(), layer,
                                       window)
    report.progress(f"XOR measured on {sum(1 for row in rows.values() if row.windows)} layers "
                    f"({time.time() - start:.1f} s)")

    # Compare every other cell
    start = time.time()
    changed_cells = {}
    only_cells = [sorted(set(side_a.cells) - set(side_b.cells) - {side_a.top.name}),
                  sorted(set(side_b.cells) - set(side_a.cells) - {side_b.top.name})]
    common = sorted((set(side_a.cells) & set(side_b.cells)) - {side_a.top.name, side_b.top.name})
    for name in common:
        cells = [side_a.cells[name], side_b.cells[name]]
        differences = {}
        for layer in layers:
            keys = [shape_keys(side.shapes(cell, layer)) for side, cell in zip(sides, cells)]
            only = [sum((keys[0] - keys[1]).values()), sum((keys[1] - keys[0]).values())]
            if only[0] or only[1]:
                area = xor_area(side_a, side_b, cells[0], cells[1], layer, None)
                differences[layer] = (only, area)
                rows[layer].where.add("cells")
                rows[layer].only[0] += only[0]
                rows[layer].only[1] += only[1]
        children = [placement_keys(side, cell) for side, cell in zip(sides, cells)]
        children_only = [sum((children[0] - children[1]).values()), sum((children[1] - children[0]).values())]
        if differences or children_only[0] or children_only[1]:
            changed_cells[name] = (differences, children_only)
    report.progress(f"{len(common)} cells in both files compared, {len(changed_cells)} differ, "
                    f"{len(only_cells[0])} only in A, {len(only_cells[1])} only in B ({time.time() - start:.1f} s)")

    # Report
    report.say()
    report.say(f"A: {side_a.path}")
    report.say(f"B: {side_b.path}")
    differing = [layer for layer in layers if rows[layer].differs()]
    report.say()
    if differing:
        report.say("Layers that differ")
        layer_table(report, rows, differing, changeable, layer_names)
    else:
        report.say("No layer differs")

    placed_base = [[key for key in difference if key[0] not in routing] for difference in placement_differences]
    for number, label in enumerate("AB"):
        if not placed_base[number]:
            continue
        names = placement_names(sides[number], set(placed_base[number]))
        report.say()
        report.say(f"Placements of base cells only in {label} ({len(placed_base[number])}, "
                   f"the first {LISTED_PLACEMENTS} listed)")
        for name, array in sorted(placed_base[number], key=str)[:LISTED_PLACEMENTS]:
            instance = " ".join(names.get((name, array), [])) or "(unnamed)"
            report.say(f"  {name} {instance} at {array.trans.to_dtype(side_a.layout.dbu)}")
        failures.append(f"placements of base cells only in {label}: {len(placed_base[number])}")

    if changed_cells:
        report.say()
        report.say("Cells that differ")
        for name, (differences, children_only) in changed_cells.items():
            detail = [f"{layer_names[layer]} {layer[0]}/{layer[1]} only A {only[0]}, only B {only[1]}, "
                      f"XOR {area:.3f} um2" for layer, (only, area) in differences.items()]
            if children_only[0] or children_only[1]:
                detail.append(f"placements only A {children_only[0]}, only B {children_only[1]}")
            report.say(f"  {name}: " + "; ".join(detail))
        failures.append(f"cells that differ: {len(changed_cells)} ({', '.join(list(changed_cells)[:5])})")

    for number, label in enumerate("AB"):
        if only_cells[number]:
            report.say()
            report.say(f"Cells only in {label}: {', '.join(only_cells[number])}")
            base_cells = [name for name in only_cells[number] if name not in routing]
            if base_cells:
                failures.append(f"cells holding base layers only in {label} ({', '.join(base_cells[:5])})")

    base_layers = [layer for layer in differing if layer[0] not in changeable]
    if base_layers:
        failures.insert(0, "base layers differ: " + ", ".join(f"{layer_names[layer]} {layer[0]}/{layer[1]}"
                                                               for layer in base_layers))

    # Keep the table of every layer to the report file
    report.say("", show=False)
    report.say("All layers", show=False)
    layer_table(report, rows, layers, changeable, layer_names, show=False)
    report.say()
    if arguments.report:
        report.progress(f"every layer is listed in {arguments.report}")
    if failures:
        return False, "FAIL, " + "; ".join(failures)
    if differing:
        return True, (f"PASS, {len(differing)} metal and via layers differ, and every base layer, cell placement "
                      "and cell is equal")
    return True, "PASS, no layer differs"


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("reference", help="GDS of the released layout (A)")
    parser.add_argument("changed", help="GDS of the changed layout (B)")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--layer-map", required=True, help="the flow's GDS layer map")
    parser.add_argument("--report", help="file that receives the report")
    arguments = parser.parse_args()

    report = Report()
    start = time.time()
    try:
        passed, verdict = compare(arguments, report)
    except CompareError as error:
        passed, verdict = False, f"FAIL, {error}"
    except Exception as error:
        passed, verdict = False, f"FAIL, the comparison stopped: {type(error).__name__}: {error}"
    report.progress(f"{time.time() - start:.1f} s in all")
    report.progress(verdict)
    if arguments.report:
        report.write(arguments.report)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
