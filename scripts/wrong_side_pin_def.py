#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Writes a copy of a DEF with one pin moved to another edge of the die.")
parser.add_argument("def_path")
parser.add_argument("pin")
parser.add_argument("edge", choices=("north", "south", "west", "east"))
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

text = open(args.def_path).read()
x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
start = text.index("\nPINS")
end = text.index("END PINS", start)
pattern = re.compile(r"(- " + re.escape(args.pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
match = pattern.search(text, start, end)
if not match:
    sys.exit(f"pin {args.pin} is not placed in {args.def_path}")
x, y = int(match.group(2)), int(match.group(3))
target = {"north": (x, y1, "S"), "south": (x, y0, "N"), "west": (x0, y, "E"), "east": (x1, y, "W")}[args.edge]
moved = f"{match.group(1)}{target[0]} {target[1]}{match.group(4)}{target[2]}"
open(args.output, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"MOVED {args.pin} from ({x} {y}) to ({target[0]} {target[1]}) on the {args.edge} edge")
