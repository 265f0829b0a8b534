#!/usr/bin/env python3
import argparse
import csv
import math
import sys

# The frame-store pins stand on the Metal5 tracks over the north row that its SRAM supply stripes
# leave free, spread evenly over them in bit order, bit 0 southmost. This gives each pin's height
# from the row and the stripe settings alone, for the pin table.
TRACK = 0.42
CLEARANCE = 0.63
EDGE_CLEARANCE = 1.0
BUS_GROUPS = ("frame-store input", "frame-store output")


def stripe_spans(bottom, top, offset, width, spacing, pitch):
    spans = []
    start = bottom + offset
    while start - width / 2 < top:
        for centre in (start, start + width + spacing):
            if centre - width / 2 < top:
                spans.append((centre - width / 2 - CLEARANCE, centre + width / 2 + CLEARANCE))
        start += pitch
    return spans


def free_tracks(bottom, top, spans):
    free = []
    y = math.ceil((bottom + EDGE_CLEARANCE) / TRACK) * TRACK
    while y < top - EDGE_CLEARANCE:
        if not any(low < y < high for low, high in spans):
            free.append(y)
        y += TRACK
    return free


def main():
    parser = argparse.ArgumentParser(description="fills the frame-store groups of a pin table with every pin's height")
    parser.add_argument("table")
    parser.add_argument("--row", nargs=2, type=float, required=True, metavar=("BOTTOM", "TOP"),
                        help="the north row's macro edges in um")
    parser.add_argument("--stripes", nargs=4, type=float, required=True,
                        metavar=("OFFSET", "WIDTH", "SPACING", "PITCH"), help="the SRAM stripe settings in um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.table)))
    fields = list(rows[0].keys())
    if "positions_um" not in fields:
        fields.append("positions_um")
    spans = stripe_spans(*args.row, *args.stripes)
    free = free_tracks(*args.row, spans)
    for row in rows:
        row.setdefault("positions_um", "")
        if row["group"] not in BUS_GROUPS:
            continue
        count = sum(1 if "[" not in word else int(word.split(":")[1][:-1]) - int(word.split("[")[1].split(":")[0]) + 1
                    for word in row["pins"].split())
        if len(free) < count:
            sys.exit(f"{len(free)} free tracks over the north row for {count} pins")
        heights = [free[int(bit * float(len(free)) / count)] for bit in range(count)]
        row["positions_um"] = " ".join(f"{height:.3f}" for height in heights)
        row["first_um"], row["last_um"] = f"{heights[0]:.3f}", f"{heights[-1]:.3f}"
        print(f"{row['group']}: {count} pins on {len(free)} free tracks, {heights[0]:.3f} to {heights[-1]:.3f} um")
    with open(args.output, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
