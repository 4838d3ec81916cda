#!/usr/bin/env python3
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
WIRE_WIDTH = 0.2


def gate_with_contact(cell, layers):
    # one gate of 0.2 um2, its poly led out to a contact and a Metal1 landing
    cell.shapes(layers[ACTIV]).insert(db.DBox(0, 0, 2, 1))
    cell.shapes(layers[GATPOLY]).insert(db.DBox(0.9, -0.3, 1.1, 1.4))
    cell.shapes(layers[GATPOLY]).insert(db.DBox(0.8, 1.4, 1.2, 1.8))
    cell.shapes(layers[CONT]).insert(db.DBox(0.92, 1.52, 1.08, 1.68))
    cell.shapes(layers[METAL1]).insert(db.DBox(0.85, 1.45, 1.15, 1.75))


def via_at(cell, layers, x, y):
    cell.shapes(layers[METAL1]).insert(db.DBox(x - 0.15, y - 0.15, x + 0.15, y + 0.15))
    cell.shapes(layers[VIA1]).insert(db.DBox(x - 0.095, y - 0.095, x + 0.095, y + 0.095))
    cell.shapes(layers[METAL2]).insert(db.DBox(x - 0.15, y - 0.15, x + 0.15, y + 0.15))


def write(path, metal1_length, metal2_length, late_diode=False):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ANTENNA_CASE")
    layers = {spec: layout.layer(*spec) for spec in (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2)}
    gate_with_contact(cell, layers)

    # Metal1 up from the landing, then Metal2 along x from its end
    top = 1.75 + metal1_length
    cell.shapes(layers[METAL1]).insert(db.DBox(0.9, 1.6, 1.1, top))
    via_at(cell, layers, 1.0, top)
    end = 1.0 + metal2_length
    cell.shapes(layers[METAL2]).insert(db.DBox(1.0, top - 0.1, end, top + 0.1))

    # A diode of 1 um2 at the far end of the Metal2 wire. It joins the gate only once
    # Metal2 is etched, so it does not protect the gate while Metal1 is.
    if late_diode:
        via_at(cell, layers, end, top)
        cell.shapes(layers[ACTIV]).insert(db.DBox(end - 0.5, top - 0.5, end + 0.5, top + 0.5))
        cell.shapes(layers[CONT]).insert(db.DBox(end - 0.08, top - 0.08, end + 0.08, top + 0.08))
    layout.write(path)


# ratios to the gate area of 0.2 um2, landings and vias included:
# good about 21, tolerated about 210, bad about 2,000 and late_diode about 1,000 on Metal1
folder = sys.argv[1]
write(f"{folder}/good.gds", 10, 10)
write(f"{folder}/tolerated.gds", 100, 106)
write(f"{folder}/bad.gds", 20, 2000)
write(f"{folder}/late_diode.gds", 1000, 20, late_diode=True)
