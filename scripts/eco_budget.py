#!/usr/bin/env python3
import argparse
import re
import sys


def masters(lef_paths):
    """{master: (area in um2, LEF class)}."""
    found = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
            if not kind or not size:
                raise ValueError(f"{path}: macro {name} has no CLASS or SIZE")
            found[name] = (float(size[1]) * float(size[2]), " ".join(kind[1].split()))
    return found


def components(path, views):
    """{instance: (master, place)} of the DEF, fill left out."""
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    found = {}
    for statement in section[2].split(";")[:-1]:
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise ValueError(f"{path}: cannot read the component '{statement.strip()[:80]}'")
        name, master = fields[1], fields[2]
        if master not in views:
            raise ValueError(f"{path}: {name} is a {master}, which no LEF gives")
        if views[master][1] == "CORE SPACER":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        found[name] = (master, place.groups() if place else None)
    if len(found) == 0:
        raise ValueError(f"{path} has no placed cells")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="DEF of the base layout")
parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
parser.add_argument("--changed-pct", type=float, required=True, help="most instances added, resized or moved, in percent of the base")
parser.add_argument("--hold-pct", type=float, required=True, help="hold cell area must stay under this share of the cell area, in percent")
args = parser.parse_args()

try:
    views = masters(args.lef)
    base = components(args.base, views)
    eco = components(args.eco, views)
except (OSError, ValueError) as error:
    sys.exit(f"ECO BUDGET FAIL: {error}")

# CHANGES AGAINST THE BASE
added = eco.keys() - base.keys()
removed = base.keys() - eco.keys()
kept = eco.keys() & base.keys()
resized = {name for name in kept if eco[name][0] != base[name][0]}
moved = {name for name in kept if eco[name][1] != base[name][1]}
changed = len(added | removed | resized | moved)
changed_pct = 100.0 * changed / len(base)
print(f"ECO BUDGET cells added {len(added)}, resized {len(resized)}, moved {len(moved)}, removed {len(removed)}")
print(f"ECO BUDGET {changed} of {len(base)} base instances changed or added ({changed_pct:.2f}%, at most {args.changed_pct:g}%)")

# HOLD CELLS
# The repair names its hold cells hold*, in the base run as in the ECO.
cells = {name: master for name, (master, _) in eco.items() if views[master][1] != "BLOCK"}
area = sum(views[master][0] for master in cells.values())
hold = [master for name, master in cells.items() if name.startswith("hold")]
hold_area = sum(views[master][0] for master in hold)
hold_pct = 100.0 * hold_area / area
print(f"ECO BUDGET {len(hold)} hold cells, {hold_area:.0f} of {area:.0f} um2 ({hold_pct:.2f}%, under {args.hold_pct:g}%)")

failures = []
if changed_pct > args.changed_pct:
    failures.append(f"{changed_pct:.2f}% of the instances changed, over {args.changed_pct:g}%")
if hold_pct >= args.hold_pct:
    failures.append(f"hold cells take {hold_pct:.2f}% of the cell area, not under {args.hold_pct:g}%")
for failure in failures:
    print(f"ECO BUDGET FAIL: {failure}")
if failures:
    sys.exit(1)
print("ECO BUDGET PASS")
