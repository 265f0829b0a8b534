"""Compares two GDS files layer by layer and lists every mask layer whose shapes differ. It fails
when a base layer (anything below Metal1, such as active, poly, implants, wells and contacts)
differs, or when either file can't be read."""

import argparse
import os
import re
import sys

import klayout.db as db

# Masks that a metal-only change may alter: the routing metals and their cuts.
METAL_MASKS = {
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
}


# The kit's layer properties name every GDS layer and datatype.
def layer_names(path):
    names = {}
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, flags=re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"MASKS FAIL: no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"MASKS FAIL: {path} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"MASKS FAIL: {len(tops)} top cells in {path}")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.layers)
    if not names:
        sys.exit(f"MASKS FAIL: no layer names in {args.layers}")
    before, before_top = read(args.before)
    after, after_top = read(args.after)
    if before.dbu != after.dbu:
        sys.exit(f"MASKS FAIL: database units differ ({before.dbu} and {after.dbu})")

    # LAYERS
    # Every layer and datatype of either file is compared, flat, through a hierarchical store, so
    # that cells drawn alike in both compare quickly.
    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    store = db.DeepShapeStore()
    store.threads = args.threads

    def region(layout, top, key):
        index = layout.find_layer(key[0], key[1])
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index), store)

    masks = {}
    for key in sorted(keys):
        difference = region(before, before_top, key) ^ region(after, after_top, key)
        if difference.is_empty():
            continue
        name = names.get(key, f"{key[0]}/{key[1]}")
        mask = name.split(".")[0]
        area = difference.area() * before.dbu * before.dbu
        count = difference.count()
        masks.setdefault(mask, []).append((name, key, count, area))

    # REPORT
    base = [mask for mask in masks if mask not in METAL_MASKS]
    print(f"MASKS {args.before} against {args.after}: {len(keys)} layers compared")
    for mask in sorted(masks):
        for name, key, count, area in masks[mask]:
            kind = "metal" if mask in METAL_MASKS else "BASE"
            print(f"MASKS {kind} {name} ({key[0]}/{key[1]}): {count} shapes differ, {area:.2f} um2")
    print(f"MASKS changed: {', '.join(sorted(masks)) if masks else 'none'}")
    if base:
        print(f"MASKS FAIL: base layers differ: {', '.join(sorted(base))}")
        return 1
    print("MASKS PASS: no base layer differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
