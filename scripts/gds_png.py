#!/usr/bin/env python3
# renders a GDS with the kit's layer colours to a small PNG for runs/ and the README
# usage: gds_png.py LAYOUT.gds LAYERS.lyp OUT.png [WIDTH]
import sys

import klayout.lay as lay

gds_path, lyp_path, out_path = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 900

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.load_layer_props(lyp_path)
view.max_hier()
view.zoom_fit()

box = view.cellview(0).cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(out_path, width, height)
print(f"{out_path}: {width} x {height}")
