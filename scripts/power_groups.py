#!/usr/bin/env python3
import argparse
import csv
import re
import sys

GROUPS = ("sequential", "macros", "clock", "combinational", "fill")

# Flip-flops and latches of the kit, the tree builder's buffers and inverters, clock gates
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dfrbpq|sdfrbpq|dllrq|dlhq|dlhr|dllr|dlhrq)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload)")
MACRO = re.compile(r"^RM_IHPSG13_")
FILL = re.compile(r"^sg13g2_(fill|decap)_")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def group_of(instance, cell):
    if MACRO.match(cell):
        return "macros"
    if FILL.match(cell):
        return "fill"
    if SEQUENTIAL.match(cell):
        return "sequential"
    if CLOCK_GATE.match(cell) or CLOCK_TREE.match(instance):
        return "clock"
    return "combinational"


# The unit is the first level of an instance's name, with the lanes and banks taken together.
# Buffers, ties and diodes that the flow adds at the top level are counted apart from the tree.
def unit_of(instance, group):
    if "." not in instance:
        return "clock tree" if group == "clock" else "top level"
    first = instance.split(".", 1)[0]
    return re.sub(r"\[\d+\]$", "[*]", first)


def read_table(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        sys.exit(f"POWER GROUPS FAIL {path}: {error}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            sys.exit(f"POWER GROUPS FAIL {path}: header {header}, expected {COLUMNS}")
        totals = dict.fromkeys(GROUPS, 0.0)
        counts = dict.fromkeys(GROUPS, 0)
        units = {}
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                sys.exit(f"POWER GROUPS FAIL {path}:{number}: {len(row)} fields")
            try:
                total = float(row[5])
            except ValueError:
                sys.exit(f"POWER GROUPS FAIL {path}:{number}: total {row[5]!r}")
            group = group_of(row[0], row[1])
            totals[group] += total
            counts[group] += 1
            unit = unit_of(row[0], group)
            units[unit] = units.get(unit, 0.0) + total
    if counts["sequential"] == 0 or counts["macros"] == 0 or counts["clock"] == 0:
        sys.exit(f"POWER GROUPS FAIL {path}: a group has no instance ({counts})")
    return totals, counts, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", metavar="NAME=instances.tsv")
    parser.add_argument("--units", action="store_true", help="also the power of each unit")
    args = parser.parse_args()

    for item in args.tables:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"POWER GROUPS FAIL argument {item!r}: expected NAME=PATH")
        totals, counts, units = read_table(path)
        whole = sum(totals.values())
        print(f"POWER GROUPS {name} ({path})")
        for group in GROUPS:
            share = 100.0 * totals[group] / whole
            print(f"  {group:14s} {counts[group]:7d} cells {1e3 * totals[group]:8.2f} mW {share:5.1f}%")
        print(f"  {'total':14s} {sum(counts.values()):7d} cells {1e3 * whole:8.2f} mW")
        if args.units:
            print(f"POWER UNITS {name}")
            for unit, total in sorted(units.items(), key=lambda item: -item[1]):
                print(f"  {unit:18s} {1e3 * total:8.2f} mW")


if __name__ == "__main__":
    main()
