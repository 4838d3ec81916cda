#!/usr/bin/env python3
import os
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN = 4.0
BANK = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LINK = "RM_IHPSG13_1P_512x16_c2_bm_bist"
BANK_SIZE = (784.48, 191.34)


def write(path, design, core_width, core_height, components):
    rows = int(core_height // ROW_HEIGHT)
    sites = int(core_width // SITE_WIDTH)
    die_width = sites * SITE_WIDTH + 2 * MARGIN
    die_height = rows * ROW_HEIGHT + 2 * MARGIN
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {round(die_width * 1000)} {round(die_height * 1000)} ) ;"]
    for row in range(rows):
        orient = "FS" if row % 2 else "N"
        lines.append(f"ROW ROW_{row} CoreSite {round(MARGIN * 1000)} {round((MARGIN + row * ROW_HEIGHT) * 1000)}"
                     f" {orient} DO {sites} BY 1 STEP {round(SITE_WIDTH * 1000)} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y in components:
        lines.append(f"- {name} {master} + FIXED ( {round((MARGIN + x) * 1000)} {round((MARGIN + y) * 1000)} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def channel(path, core_width, core_height, stacked=False):
    width, height = BANK_SIZE
    if stacked:
        places = [(0, i * height) for i in range(4)] + [(0, 4 * height)]
    else:
        places = [(0, 0), (core_width - width, 0), (0, core_height - height),
                  (core_width - width, core_height - height), (width, core_height / 2 - height / 2)]
    components = [(f"bank{i}", BANK, x, y) for i, (x, y) in enumerate(places[:4])]
    components.append(("link", LINK, *places[4]))
    write(path, "sga_channel", core_width, core_height, components)


def top(path, gap, spine=400.0, band=860.0):
    width, height = 1600.0, 800.0
    core_width = 2 * width + spine
    core_height = 2 * height + gap + band
    components = []
    for column, x in enumerate((0.0, width + spine)):
        for level, y in enumerate((0.0, height + gap)):
            components.append((f"u_channel{2 * column + level}", "sga_channel", x, y))
    write(path, "sga_top", core_width, core_height, components)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
# 600,410 um2 of banks and 45,310 of link macro at 52% need a core near 1,576 x 788 um
channel(f"{folder}/channel_good.def", 1576.0, 788.0)
channel(f"{folder}/channel_sparse.def", 1800.0, 900.0)
channel(f"{folder}/channel_square.def", 1300.0, 960.0, stacked=True)
top(f"{folder}/top_good.def", 20.0)
top(f"{folder}/top_wide_channel.def", 60.0)
top(f"{folder}/top_tall.def", 20.0, band=1500.0)
