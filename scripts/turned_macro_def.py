#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Writes a copy of a DEF with one macro in another orientation.")
parser.add_argument("def_path")
parser.add_argument("bank", type=int, help="the bank whose macro is turned")
parser.add_argument("orientation", choices=("N", "S", "FN", "FS", "E", "W", "FE", "FW"))
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

text = open(args.def_path).read()
start = text.index("\nCOMPONENTS")
end = text.index("END COMPONENTS", start)
instance = r"u_bank\\\[" + str(args.bank) + r"\\\]\.\S*u_macro"
pattern = re.compile(r"(- " + instance + r" \S+.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( -?\d+ -?\d+ \) )(\w+)", re.S)
match = pattern.search(text, start, end)
if not match:
    sys.exit(f"the macro of bank {args.bank} is not placed in {args.def_path}")
if match.group(2) == args.orientation:
    sys.exit(f"the macro of bank {args.bank} already has orientation {args.orientation}")
open(args.output, "w").write(text[:match.start()] + match.group(1) + args.orientation + text[match.end():])
print(f"TURNED bank {args.bank} from {match.group(2)} to {args.orientation}")
