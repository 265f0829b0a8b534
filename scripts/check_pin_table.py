#!/usr/bin/env python3
import argparse
import csv
import re
import sys

from compare_pins import read_lef

TOLERANCE = 0.005

failures = []


def fail(message):
    failures.append(message)
    print("FAIL", message)


def expand(text):
    names = []
    for word in text.split():
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
        if match:
            names += [f"{match.group(1)}[{bit}]" for bit in range(int(match.group(2)), int(match.group(3)) + 1)]
        else:
            names.append(word)
    return names


def edge_of(size, shape):
    width, height = size
    x0, y0, x1, y1 = shape
    touching = [edge for edge, touches in (("south", y0 <= TOLERANCE), ("north", y1 >= height - TOLERANCE),
                                           ("west", x0 <= TOLERANCE), ("east", x1 >= width - TOLERANCE)) if touches]
    return touching[0] if len(touching) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="holds an abstract's signal pins to a pin table")
    parser.add_argument("table")
    parser.add_argument("lef")
    args = parser.parse_args()

    size, pins = read_lef(args.lef)
    size = (float(size[0]), float(size[1]))
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    rows = list(csv.DictReader(open(args.table)))
    if not rows:
        fail(f"{args.table} holds no rows")
    positions = {}
    listed = set()
    for row in rows:
        names = expand(row["pins"])
        edge = row["edge"]
        low, high = float(row["from_um"]), float(row["to_um"])
        wrong = []
        along = []
        for name in names:
            listed.add(name)
            pin = signals.get(name)
            if pin is None:
                wrong.append(f"{name} (not in the abstract)")
                continue
            layer, shape = pin["shapes"][0]
            side = edge_of(size, shape)
            at = (shape[0] + shape[2]) / 2 if edge in ("north", "south") else (shape[1] + shape[3]) / 2
            positions[name] = at
            along.append((name, at))
            if side != edge:
                wrong.append(f"{name} on the {side} edge")
            elif layer != row["layer"]:
                wrong.append(f"{name} on {layer}")
            elif not low - TOLERANCE <= at <= high + TOLERANCE:
                wrong.append(f"{name} at {at:.3f} um")
        for (name, at), expected in ((along[0], row["first_um"]), (along[-1], row["last_um"])) if along else ():
            if abs(at - float(expected)) > TOLERANCE:
                wrong.append(f"{name} at {at:.3f} um, the table gives {float(expected):.3f} um")
        for (first, a), (second, b) in zip(along, along[1:]):
            if b <= a:
                wrong.append(f"{second} at {b:.3f} um not beyond {first} at {a:.3f} um")

        # Every pin stands at first + k x pitch, or where the group's positions put it.
        if row.get("positions_um"):
            expected = [float(value) for value in row["positions_um"].split()]
        elif row["pitch_um"]:
            expected = [float(row["first_um"]) + index * float(row["pitch_um"]) for index in range(len(names))]
        else:
            expected = []
            wrong.append("the table gives neither a pitch nor every position")
        if expected and len(expected) != len(names):
            wrong.append(f"the table gives {len(expected)} positions for {len(names)} pins")
        elif expected:
            for name, position in zip(names, expected):
                if name in positions and abs(positions[name] - position) > TOLERANCE:
                    wrong.append(f"{name} at {positions[name]:.3f} um, the table gives {position:.3f} um")
        if wrong:
            fail(f"{row['group']}: {len(wrong)} faults, such as {'; '.join(wrong[:3])}")
        else:
            print(f"PASS {row['group']}: {len(names)} pins on the {edge} edge on {row['layer']} "
                  f"from {float(row['first_um']):.3f} to {float(row['last_um']):.3f} um in order, "
                  f"each at its position within {low:.2f} to {high:.2f} um")

    # FRAME-STORE HEIGHTS
    bus = [(name, "fs_out_" + name[len("fs_in_"):]) for name in positions if name.startswith("fs_in_")]
    uneven = [f"{a} {positions[a]:.3f}, {b} {positions.get(b, float('nan')):.3f}" for a, b in bus
              if b not in positions or abs(positions[a] - positions[b]) > TOLERANCE]
    if not bus:
        fail("no frame-store input pins in the table")
    elif uneven:
        fail(f"frame-store pins at unequal heights: {'; '.join(uneven[:3])}")
    else:
        print(f"PASS frame-store bus: {len(bus)} input and output pins at equal heights")

    unlisted = sorted(set(signals) - listed)
    if unlisted:
        fail(f"{len(unlisted)} pins of the abstract outside the table, such as {', '.join(unlisted[:3])}")
    print(f"PIN TABLE {'FAIL' if failures else 'PASS'}: {len(signals)} signal pins, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
