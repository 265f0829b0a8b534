#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Writes a copy of an abstract with one pin moved along its edge.")
parser.add_argument("lef")
parser.add_argument("--pin", nargs="+", default=["res_ready"], help="the pins moved, each by the same step")
parser.add_argument("--step", type=float, default=0.96, help="distance in um, one pin pitch")
parser.add_argument("--upright", action="store_true", help="move the pins up their edge instead of across")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

lines = open(args.lef).read().split("\n")
for pin in args.pin:
    inside = False
    moved = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            dx, dy = (0.0, args.step) if args.upright else (args.step, 0.0)
            lines[index] = re.sub(r"RECT.*", f"RECT  {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;", line)
            moved = (x0, x0 + dx) if not args.upright else (y0, y0 + dy)
            break
    if moved is None:
        sys.exit(f"pin {pin} has no shape in {args.lef}")
    print(f"MOVED {pin} from {'y' if args.upright else 'x'} {moved[0]:g} to {moved[1]:g} um")
open(args.output, "w").write("\n".join(lines))
