# Layout reading and drawing

import re

import pya


class Library:
    """Sizes and output pins of the cells and macros in a set of LEF files."""

    def __init__(self, paths):
        self.size = {}
        self.outputs = {}
        self.blocks = set()
        for path in paths:
            with open(path) as lef:
                text = lef.read()
            for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
                name, body = match.group(1), match.group(2)
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                if size is None:
                    raise RuntimeError("%s: macro %s has no SIZE" % (path, name))
                self.size[name] = (float(size.group(1)), float(size.group(2)))
                self.outputs[name] = set(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", body))
                if re.search(r"CLASS\s+BLOCK", body):
                    self.blocks.add(name)


class Design:
    """Outline, instances, pins and optionally net connections of a DEF file, in microns."""

    def __init__(self, path, library, with_nets=False):
        with open(path) as def_file:
            text = def_file.read()
        self.path = path
        self.scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

        # Outline
        area = re.search(r"^DIEAREA(.*?);", text, re.M).group(1)
        points = [(float(x) / self.scale, float(y) / self.scale)
                  for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
        self.outline = points

        # Instances
        self.instances = {}
        self.unplaced = []
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             statement, re.S)
            if match is None:
                self.unplaced.append(statement.split()[1])
                continue
            name, master, x, y, orientation = match.groups()
            if master not in library.size:
                raise RuntimeError("%s: no LEF for %s of %s" % (path, master, name))
            width, height = library.size[master]
            if orientation in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = float(x) / self.scale, float(y) / self.scale
            self.instances[name.replace("\\", "")] = (master, (x, y, x + width, y + height))

        # Signal pins at their placed points
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = statement.split()[1]
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if place is None:
                raise RuntimeError("%s: pin %s is not placed" % (path, name))
            self.pins[name.replace("\\", "")] = tuple(float(value) / self.scale for value in place.groups())

        # Net connections as (instance, pin) pairs, ports left out
        self.nets = {}
        if with_nets:
            for statement in self.section(text, "NETS"):
                head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
                name = head.split()[1].replace("\\", "")
                self.nets[name] = [(instance.replace("\\", ""), pin)
                                   for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                                   if instance != "PIN"]

    @staticmethod
    def section(text, keyword):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (keyword, keyword), text, re.S | re.M)
        if match is None:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]

    def bounds(self):
        xs = [x for x, y in self.outline]
        ys = [y for x, y in self.outline]
        return min(xs), min(ys), max(xs), max(ys)

    def notch_corner(self):
        """The outline corner that lies inside its bounding box, or None for a rectangle."""
        x0, y0, x1, y1 = self.bounds()
        for x, y in self.outline:
            if x0 < x < x1 and y0 < y < y1:
                return x, y
        return None

    def macros(self, library):
        return {name: box for name, (master, box) in self.instances.items() if master in library.blocks}


def macro_label(name):
    """Short name of a memory instance: the wrapper's name in front of its macro."""
    parts = name.split(".")
    if len(parts) > 1 and parts[-1] == "u_macro":
        return parts[-2]
    return parts[-1]


class Picture:
    """Coloured boxes, polygons and text on layers of their own, saved as a PNG."""

    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = {}
        self.order = []

    def layer(self, key, fill, frame=None, hollow=False):
        index = self.layout.layer(len(self.order) + 1, 0)
        self.layers[key] = index
        self.order.append((key, index, fill, frame if frame is not None else fill, hollow))

    def box(self, key, x0, y0, x1, y1):
        self.top.shapes(self.layers[key]).insert(pya.DBox(x0, y0, x1, y1))

    def polygon(self, key, points):
        self.top.shapes(self.layers[key]).insert(pya.DPolygon([pya.DPoint(x, y) for x, y in points]))

    def region(self, key, region):
        self.top.shapes(self.layers[key]).insert(region)

    def text(self, key, string, x, y, height, align="left"):
        """Text in the view's sans-serif font, its base line at y; align is left, centre or right about x."""
        text = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
        text.size = height
        text.font = 2
        text.halign = {"left": 0, "centre": 1, "right": 2}[align]
        self.top.shapes(self.layers[key]).insert(text)

    def legend(self, entries, x, y, height, text_key):
        """Swatches with their labels, one row per entry from the top row at y downwards."""
        for key, label in entries:
            self.box(key, x, y, x + height, y + height)
            self.text(text_key, label, x + 1.5 * height, y + 0.1 * height, height)
            y -= 1.6 * height

    def save(self, path, width, box):
        x0, y0, x1, y1 = box
        height = int(round(width * (y1 - y0) / (x1 - x0)))
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for key, layer_index, fill, frame, hollow in self.order:
            info = self.layout.get_info(layer_index)
            properties = pya.LayerPropertiesNode()
            properties.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 1 if hollow else 0
            # Give text layers no line width, which leaves out the dot that marks each text's origin
            shapes = self.top.shapes(layer_index)
            text_only = shapes.size() > 0 and all(shape.is_text() for shape in shapes.each())
            properties.width = 0 if text_only else 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        target = pya.DBox(x0, y0, x1, y1)
        view.zoom_box(target)
        view.save_image_with_options(path, width, height, 0, 2, 0, target, False)
