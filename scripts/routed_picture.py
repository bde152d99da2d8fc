#!/usr/bin/env python3
# Routed layout picture from the GDS

import argparse
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# metal layers of sky130 (GDS layer, datatype) and their colours
METALS = [
    ("met2", (69, 20), 0x3050e0),
    ("met3", (70, 20), 0x20a060),
    ("met4", (71, 20), 0xe03030),
    ("met5", (72, 20), 0xb0b0b0),
]

print(f"routed_picture: reading {arguments.gds}")
layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), 0)
view.clear_layers()

# Draw the signal metals and the grid. The met1 rails of the rows would cover the rest.
for name, (layer, datatype), colour in METALS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 2
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

# the macro outlines show through as boundaries
properties = lay.LayerPropertiesNode()
properties.source = "235/4@1"
properties.name = "outline"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)

view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(arguments.width * box.height() / box.width())
print(f"routed_picture: writing {arguments.picture} at {arguments.width} x {height}")
view.save_image(arguments.picture, arguments.width, height)
