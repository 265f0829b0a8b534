#!/usr/bin/env python3
import argparse
import os
import re
import sys

SRAM = os.environ.get("SRAM", "RM_IHPSG13_1P_256x64_c2_bm_bist")


def macro_size():
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", SRAM + ".lef")
    width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef).read()).groups()
    return float(width), float(height)


def read_layout(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y), int(count) * int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    core = (min(x for x, _, _ in rows) / units, min(y for _, y, _ in rows) / units,
            max(x + width for x, _, width in rows) / units, max(y for _, y, _ in rows) / units + 3.78)
    size = macro_size()
    banks = {}
    for name, x, y in re.findall(r"^\s*- (\S+) " + SRAM + r" .*?\( (-?\d+) (-?\d+) \)", text, re.M):
        index = int(re.search(r"\[(\d+)", name).group(1))
        x, y = int(x) / units, int(y) / units
        banks[index] = (x, y, x + size[0], y + size[1])
    if sorted(banks) not in (list(range(8)), list(range(4))) or not rows:
        sys.exit(f"REGIONS FAIL: {path} holds {len(banks)} banks and {len(rows)} rows")
    return core, banks


def regions(core, banks):
    west, east = banks[0][0], banks[1][2]
    middle = (banks[0][2], banks[1][0])
    if len(banks) == 4:
        south_rows = (core[1], banks[2][3])
        north_rows = (banks[0][1], core[3])
        return [
            ("middle gap, north row", (middle[0], north_rows[0], middle[1], north_rows[1])),
            ("middle gap, south row", (middle[0], south_rows[0], middle[1], south_rows[1])),
            ("west side gap, north row", (core[0], north_rows[0], west, north_rows[1])),
            ("east side gap, north row", (east, north_rows[0], core[2], north_rows[1])),
            ("west side gap, south row", (core[0], south_rows[0], west, south_rows[1])),
            ("east side gap, south row", (east, south_rows[0], core[2], south_rows[1])),
            ("over the macros", None),
            ("centre band", (core[0], south_rows[1], core[2], north_rows[0])),
        ]
    south_rows = (core[1], banks[6][3])
    north_rows = (banks[2][1], core[3])
    return [
        ("middle gap, north rows", (middle[0], north_rows[0], middle[1], north_rows[1])),
        ("middle gap, south rows", (middle[0], south_rows[0], middle[1], south_rows[1])),
        ("west side gap, north rows", (core[0], north_rows[0], west, north_rows[1])),
        ("east side gap, north rows", (east, north_rows[0], core[2], north_rows[1])),
        ("west side gap, south rows", (core[0], south_rows[0], west, south_rows[1])),
        ("east side gap, south rows", (east, south_rows[0], core[2], south_rows[1])),
        ("north channel", (west, banks[2][3], east, banks[0][1])),
        ("south channel", (west, banks[4][3], east, banks[6][1])),
        ("over the macros", None),
        ("centre band", (core[0], banks[6][3], core[2], banks[2][1])),
    ]


def main():
    parser = argparse.ArgumentParser(description="global-route overflow by floorplan region")
    parser.add_argument("report", help="the global router's congestion report")
    parser.add_argument("def_path", help="a DEF of the same layout, for the core and the banks")
    args = parser.parse_args()

    core, banks = read_layout(args.def_path)
    entries = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                         r"\(([\d.]+), ([\d.]+)\)", open(args.report).read(), re.S)
    if not entries and "violation type" in open(args.report).read():
        sys.exit("REGIONS FAIL: the report's entries could not be read")
    table = regions(core, banks)
    counts = {label: [0, 0, 0] for label, _ in table}
    for direction, overflow, x0, y0, x1, y1 in entries:
        x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
        label = None
        if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in banks.values()):
            label = "over the macros"
        else:
            for name, box in table:
                if box and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    label = name
                    break
        if label is None:
            label = "centre band"
        counts[label][0] += 1
        counts[label][1 if direction == "Horizontal" else 2] += int(overflow)
    print(f"{'region':28s} {'edges':>6s} {'horizontal':>11s} {'vertical':>9s}")
    for label, _ in table:
        edges, horizontal, vertical = counts[label]
        print(f"REGION {label:28s} {edges:6d} {horizontal:11d} {vertical:9d}")
    print(f"REGIONS {len(entries)} gcell edges over capacity, {sum(int(e[1]) for e in entries)} tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
