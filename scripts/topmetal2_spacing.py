import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb

TOPMETAL2 = 134
DRAWN = (0, 2)            # drawing and pin shapes
TOPMETAL1 = (126, 0)
METAL1 = (8, 0)
SPACE = 5.0               # TM2.bR, um
WIDE = 5.0
PARALLEL_RUN = 50.0


def layer_region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region(), 0
    region = db.Region(top.begin_shapes_rec(index))
    return region, region.count()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--report", help="marker database of the violations")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"TM2 SPACING FAIL: {args.gds} can't be read: {error}")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"TM2 SPACING FAIL: {len(tops)} top cells in {args.gds}")
        return 1
    top = tops[0]
    dbu = layout.dbu

    # A layout without its lower metals is no final layout.
    for layer in (METAL1, TOPMETAL1):
        if layer_region(layout, top, *layer)[1] == 0:
            print(f"TM2 SPACING FAIL: no shapes on layer {layer[0]}/{layer[1]} in {top.name}")
            return 1

    # SHAPES ON TOPMETAL2
    counts = {}
    topmetal2 = db.Region()
    for info in layout.layer_infos():
        if info.layer != TOPMETAL2:
            continue
        region, count = layer_region(layout, top, info.layer, info.datatype)
        counts[info.datatype] = count
        if info.datatype in DRAWN:
            topmetal2 += region
    total = sum(counts.values())
    by_datatype = ", ".join(f"{TOPMETAL2}/{datatype}: {count}" for datatype, count in sorted(counts.items()))
    print(f"TM2 SPACING {top.name}: {total} TopMetal2 shapes{' (' + by_datatype + ')' if counts else ''}")

    # TM2.bR
    # The wide parts are what survives shrinking by half the width and growing back. Each is
    # measured against every TopMetal2 shape, and a pair counts where it faces over more than
    # the parallel run. Shielding stays off, because the wide part's own edge, which lies on the
    # shape's edge, would otherwise hide its neighbour.
    topmetal2.merge()
    half = int(round(WIDE / 2 / dbu))
    wide = topmetal2.sized(-half).sized(half)
    pairs = topmetal2.separation_check(wide, int(round(SPACE / dbu)), shielded=False,
                                       min_projection=int(round(PARALLEL_RUN / dbu)) + 1)
    # Two wide lines give the pair once from each side.
    places = {}
    for pair in pairs.each():
        places.setdefault(pair.bbox().to_s(), pair)
    print(f"TM2 SPACING {top.name}: {wide.count()} parts wider than {WIDE} um, {len(places)} places "
          f"closer than {SPACE} um over more than {PARALLEL_RUN} um")
    for pair in list(places.values())[:10]:
        box = pair.bbox()
        print(f"TM2 SPACING FAIL: {pair.distance() * dbu:.3f} um apart at "
              f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")

    if args.report:
        database = rdb.ReportDatabase("TM2.bR")
        database.top_cell_name = top.name
        cell = database.create_cell(top.name)
        category = database.create_category("TM2.bR")
        for pair in places.values():
            database.create_item(cell.rdb_id(), category.rdb_id()).add_value(pair.to_dtype(dbu))
        database.save(args.report)

    if places:
        print(f"TM2 SPACING FAIL: {len(places)} TM2.bR violations")
        return 1
    print("TM2 SPACING PASS: no TM2.bR violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
