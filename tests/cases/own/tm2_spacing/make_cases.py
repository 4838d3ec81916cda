#!/usr/bin/env python3
import sys

import klayout.db as db


def write(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TM2_CASE")
    metal = layout.layer(134, 0)
    for left, bottom, right, top_edge in boxes:
        top.shapes(metal).insert(db.DBox(left, bottom, right, top_edge))
    layout.write(path)


# exempt cases: 6 um from a wide strap, 3 um over a run of 40 um, and two lines of 4 um
passing = [
    (0, 0, 10, 200), (16, 20, 18, 120),
    (100, 0, 110, 200), (113, 20, 115, 60),
    (200, 0, 204, 200), (207, 0, 211, 200),
    (300, 0, 305, 200), (308, 0, 313, 200),
]

# a wide strap 3 um from a thin line over 100 um, and two wide straps 4 um apart over 60 um
failing = [
    (0, 0, 10, 200), (13, 20, 15, 120),
    (100, 0, 110, 60), (114, 0, 124, 60),
]

folder = sys.argv[1]
write(f"{folder}/pass.gds", passing)
write(f"{folder}/fail.gds", failing)
