#!/usr/bin/env python3
# renders the boxes that layout_boxes.tcl dumps to a small PNG for runs/
# usage: layout_png.py BOXES OUT.png
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, out_path = sys.argv[1:]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("LAYOUT")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "macro", "cell"], 1)}
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.DBox(*map(float, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

# die hollow, macros and blocks grey, standard cells blue
styles = {1: (0x000000, 1), 2: (0x909090, 0), 3: (0x2060c0, 0)}
for number, (colour, pattern) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(out_path, 900, 600)
print(f"wrote {out_path}")
