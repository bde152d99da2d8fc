#!/usr/bin/env python3
# Layout picture from instance boxes

import argparse
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("boxes")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

# colours by unit
COLOURS = {
    "die": 0x000000,
    "core": 0x808080,
    "macro": 0x505050,
    "u_sample_path": 0x3070d0,
    "u_sample_path.u_resampler": 0x70b0f0,
    "u_sample_path.u_coef_bank": 0x102080,
    "u_sample_fifo": 0xe0a020,
    "u_subband_path": 0x30a050,
    "u_subband_path.u_histogram": 0x106020,
    "u_subband_path.u_buffer": 0x90d040,
    "u_axi_regs": 0xc04040,
    "occ_samp": 0x000000,
    "occ_sub": 0x000000,
    "aclk_select": 0x000000,
    "other": 0xc0c0c0,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {unit: layout.layer(index, 0) for index, unit in enumerate(COLOURS, start=1)}

# draw every box on its unit's layer
with open(arguments.boxes) as boxes:
    for line in boxes:
        unit, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        shape = db.Box(x0, y0, x1, y1)
        if unit in ("die", "core"):
            top.shapes(layers[unit]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)], 4000))
        else:
            top.shapes(layers[unit]).insert(shape)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)
for unit, colour in COLOURS.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % (list(COLOURS).index(unit) + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if unit == "macro" else 0
    properties.width = 2 if unit == "macro" else 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
bbox = top.bbox()
height = int(arguments.width * bbox.height() / bbox.width())
view.save_image(arguments.picture, arguments.width, height)
print("layout_picture: wrote %s (%d x %d)" % (arguments.picture, arguments.width, height))
