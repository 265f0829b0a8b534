#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

METALS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
          "TopMetal1": (126, 0), "TopMetal2": (134, 0)}


def input_pins(path):
    """[(name, metal, (x1, y1, x2, y2) in dbu)] of the input ports of a DEF, and the die."""
    text = open(path).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;$(.*?)^END PINS$", text, re.M | re.S)
    if not die or not section:
        raise ValueError(f"{path} has no DIEAREA or PINS")
    pins = []
    for statement in section[1].split(";"):
        if "+ DIRECTION INPUT" not in statement:
            continue
        name = re.match(r"\s*-\s+(\S+)", statement)[1]
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) N\b", statement)
        if not shape or not place or shape[1] not in METALS:
            raise ValueError(f"{path}: cannot read the shape of input {name}")
        x, y = int(place[1]), int(place[2])
        pins.append((name, shape[1], (x + int(shape[2]), y + int(shape[3]), x + int(shape[4]), y + int(shape[5]))))
    return pins, tuple(int(value) for value in die.groups())


parser = argparse.ArgumentParser()
parser.add_argument("gds", help="GDS of the block")
parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same layout")
parser.add_argument("--top", default="bartin_lde")
parser.add_argument("--length", type=float, required=True, help="length of each chip wire, um")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

try:
    pins, die = input_pins(args.def_path)
except (OSError, ValueError) as error:
    sys.exit(f"CHIP WIRES FAIL: {error}")

layout = db.Layout()
layout.read(args.gds)
block = layout.cell(args.top)
if block is None:
    sys.exit(f"CHIP WIRES FAIL: {args.gds} has no cell {args.top}")
if abs(layout.dbu - 0.001) > 1e-9:
    sys.exit(f"CHIP WIRES FAIL: {args.gds} is not in nm")
chip = layout.create_cell("chip")
chip.insert(db.CellInstArray(block.cell_index(), db.Trans()))

# CHIP WIRES
# Each input pin gets a straight wire of the given length on its own metal, leaving the die at
# right angles from the pin's edge.
length = round(args.length * 1000)
for name, metal, (x1, y1, x2, y2) in pins:
    if y1 <= die[1]:
        wire = db.Box(x1, y1 - length, x2, y2)
    elif y2 >= die[3]:
        wire = db.Box(x1, y1, x2, y2 + length)
    elif x1 <= die[0]:
        wire = db.Box(x1 - length, y1, x2, y2)
    elif x2 >= die[2]:
        wire = db.Box(x1, y1, x2 + length, y2)
    else:
        sys.exit(f"CHIP WIRES FAIL: input {name} is not on the die's edge")
    chip.shapes(layout.layer(*METALS[metal])).insert(wire)

layout.write(args.output)
print(f"CHIP WIRES {len(pins)} inputs, {args.length:g} um each, in {args.output}")
