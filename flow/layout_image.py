# Layout picture

import pya

# Inputs from the command line (-rd)
gds_file = input
image_file = output
width = int(width)

# Routing layers and their colours; the cells' own layers, Metal5 with its supply straps, and TopMetal1 are left out
shown = {
    (10, 0): 0x4060ff,   # Metal2
    (30, 0): 0x20b040,   # Metal3
    (50, 0): 0xe08020,   # Metal4
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, 0)
layout = view.cellview(index).layout()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    colour = shown.get((info.layer, info.datatype))
    if colour is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Write the picture with the layout's aspect ratio
box = layout.top_cell().dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image_with_options(image_file, width, height, 0, 0, 0, box, False)
print("Layout picture: " + image_file)
