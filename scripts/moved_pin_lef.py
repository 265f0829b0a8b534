#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Writes a copy of an abstract with one pin moved along its edge.")
parser.add_argument("lef")
parser.add_argument("--pin", default="res_ready")
parser.add_argument("--step", type=float, default=0.96, help="distance in um, one pin pitch")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

lines = open(args.lef).read().split("\n")
inside = False
moved = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", args.pin]:
        inside = True
    elif inside and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        lines[index] = re.sub(r"RECT.*", f"RECT  {x0 + args.step:g} {y0:g} {x1 + args.step:g} {y1:g} ;", line)
        moved = (x0, x0 + args.step)
        break
if moved is None:
    sys.exit(f"pin {args.pin} has no shape in {args.lef}")
open(args.output, "w").write("\n".join(lines))
print(f"MOVED {args.pin} from x {moved[0]:g} to {moved[1]:g} um")
