#!/usr/bin/env python3
# renders the boxes that layout_boxes.tcl dumps to a small PNG for runs/, and, given a
# global router's congestion report, its overflowed gcells in red (drawn 30 um wide at
# least, so that single gcells show at this scale)
# usage: layout_png.py BOXES OUT.png [CONGESTION.rpt]
import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, out_path = sys.argv[1:3]
congestion_path = sys.argv[3] if len(sys.argv) > 3 else None

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("LAYOUT")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "macro", "cell", "overflow"], 1)}
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.DBox(*map(float, corners)))

if congestion_path:
    found = 0
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(congestion_path) as report:
        for match in pattern.finditer(report.read()):
            x0, y0, x1, y1 = map(float, match.groups())
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            half = max(15.0, (x1 - x0) / 2)
            top.shapes(layers["overflow"]).insert(db.DBox(cx - half, cy - half, cx + half, cy + half))
            found += 1
    print(f"{found} overflowed gcells from {congestion_path}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

# die hollow, macros and blocks grey, standard cells blue, overflow red
styles = {1: (0x000000, 1), 2: (0x909090, 0), 3: (0x2060c0, 0), 4: (0xe02020, 0)}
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
