#!/usr/bin/env python3
import os
import sys

NAME = "tm2_spacing"
TOP_METAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


try:
    import klayout.db as db
except ImportError:
    fail("no klayout module in this Python (run it with $PYTHON_EXE)")

if len(sys.argv) < 2:
    fail("no layout given")

violations = 0
for path in sys.argv[1:]:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    # TopMetal2 and its lines wider than 5 um, inductors aside as in the kit's deck
    metal = db.Region(top.begin_shapes_rec(layout.layer(*TOP_METAL2)))
    metal.merge()
    inductor = db.Region(top.begin_shapes_rec(layout.layer(*INDUCTOR)))
    half = int(round(WIDE_UM / 2 / dbu))
    wide = (metal - inductor).sized(-half).sized(half)

    # A run counts when either edge projects more than 50 um onto the other, so the
    # lower limit is one database unit above 50 um. Shielding is off: with it, the wide
    # part's own outline hides a second wide line, and two wide straps pass at any space.
    pairs = metal.separation_check(wide, int(round(SPACE_UM / dbu)), False, db.Region.Euclidian, None,
                                   int(round(RUN_UM / dbu)) + 1, None, False)
    places = {}
    for pair in pairs.each():
        box = pair.bbox()
        places[(box.left, box.bottom, box.right, box.top)] = pair.distance()
    print(f"{path} ({top.name}): {metal.count()} TopMetal2 polygons, {wide.count()} wide parts, {len(places)} violations")
    for (left, bottom, right, top_edge), distance in sorted(places.items())[:20]:
        print(f"  TM2.bR at ({left * dbu:.3f} {bottom * dbu:.3f}) ({right * dbu:.3f} {top_edge * dbu:.3f})"
              f" space {distance * dbu:.3f} um")
    violations += len(places)

if violations:
    fail(f"{violations} places where TopMetal2 lines wider than {WIDE_UM:g} um run side by side for over {RUN_UM:g} um"
         f" closer than {SPACE_UM:g} um")
print(f"PASS {NAME}: TopMetal2 lines wider than {WIDE_UM:g} um keep {SPACE_UM:g} um over runs above {RUN_UM:g} um"
      f" in {' '.join(sys.argv[1:])}")
