import argparse
import os
import sys

import klayout.db as db

# Layers as the kit's density rules count them: drawing and fill, less slits
# (GDS layer, datatypes added, datatypes taken away).
LAYERS = (
    ("Activ", 1, (0, 20, 22), ()),
    ("GatPoly", 5, (0, 22), ()),
    ("Metal1", 8, (0, 22), (24,)),
    ("Metal2", 10, (0, 22), (24,)),
    ("Metal3", 30, (0, 22), (24,)),
    ("Metal4", 50, (0, 22), (24,)),
    ("Metal5", 67, (0, 22), (24,)),
    ("TopMetal1", 126, (0, 22), (24,)),
    ("TopMetal2", 134, (0, 22), (24,)),
)
REQUIRED = ("Activ", "Metal1")
BOUNDARY = (189, 0)


def shapes(layout, top, layer, datatypes):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print(f"DENSITY FAIL: no GDS {args.gds}")
        return 1
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"DENSITY FAIL: {args.gds} can't be read: {error}")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"DENSITY FAIL: {len(tops)} top cells in {args.gds}")
        return 1
    top = tops[0]

    # DIE
    # The placement boundary is the die where the layout has one, as in the kit's deck, and the
    # top cell's extent otherwise.
    die = shapes(layout, top, BOUNDARY[0], (BOUNDARY[1],)).merged()
    if die.is_empty():
        die = db.Region(top.bbox())
    die_area = die.area()
    if die_area <= 0:
        print(f"DENSITY FAIL: {top.name} has an empty die")
        return 1
    box = die.bbox()
    dbu = layout.dbu
    print(f"DENSITY {top.name} die {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um, "
          f"{die_area * dbu * dbu:.0f} um2")

    # COVERAGE
    missing = []
    for name, layer, datatypes, slits in LAYERS:
        covered = shapes(layout, top, layer, datatypes).merged()
        if slits:
            covered -= shapes(layout, top, layer, slits)
        covered &= die
        if covered.is_empty() and name in REQUIRED:
            missing.append(name)
        print(f"DENSITY {name} {100.0 * covered.area() / die_area:.2f}")

    if missing:
        print(f"DENSITY FAIL: no shapes on {', '.join(missing)} in {top.name}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
