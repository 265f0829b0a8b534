#!/usr/bin/env python3
import argparse
import re
import sys


def read_lef(path):
    """The macro's size and, for each pin, its direction, use and port shapes in file order."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            if not pins[pin]["shapes"]:
                sys.exit(f"{path}:{number}: pin {pin} has no port shape")
            pin = None
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and in_port:
            in_port = False
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif in_port:
            sys.exit(f"{path}:{number}: unread port line: {line.strip()}")
    if size is None or not pins:
        sys.exit(f"{path}: no macro size or no pins")
    return size, pins


def edge_order(size, pins):
    """Pin names along each edge of the outline, in the order of their position."""
    width, height = float(size[0]), float(size[1])
    edges = {}
    for name, pin in pins.items():
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        if y0 <= 0.0:
            edges.setdefault("south", []).append((x0, name))
        elif y1 >= height:
            edges.setdefault("north", []).append((x0, name))
        elif x0 <= 0.0:
            edges.setdefault("west", []).append((y0, name))
        elif x1 >= width:
            edges.setdefault("east", []).append((y0, name))
        else:
            edges.setdefault("inside", []).append(((y0, x0), name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def main():
    parser = argparse.ArgumentParser(description="Compares the pins of two abstracts: outline, names, "
                                     "direction, use, layer, shape, position and order along each edge.")
    parser.add_argument("reference", help="the released abstract")
    parser.add_argument("candidate", help="the abstract that must match it")
    args = parser.parse_args()

    reference_size, reference = read_lef(args.reference)
    candidate_size, candidate = read_lef(args.candidate)
    differences = []
    if reference_size != candidate_size:
        differences.append(f"outline {' x '.join(candidate_size)}, released {' x '.join(reference_size)}")
    for name in sorted(set(reference) - set(candidate)):
        differences.append(f"pin {name} missing")
    for name in sorted(set(candidate) - set(reference)):
        differences.append(f"pin {name} not in the released abstract")
    for name in sorted(set(reference) & set(candidate)):
        for field in ("direction", "use", "shapes"):
            if reference[name][field] != candidate[name][field]:
                differences.append(f"pin {name} {field}: {candidate[name][field]}, released {reference[name][field]}")
    reference_edges = edge_order(reference_size, reference)
    candidate_edges = edge_order(candidate_size, candidate)
    for edge in sorted(set(reference_edges) | set(candidate_edges)):
        if reference_edges.get(edge) != candidate_edges.get(edge):
            differences.append(f"order of the pins on the {edge} edge differs")

    shapes = sum(len(pin["shapes"]) for pin in reference.values())
    counts = ", ".join(f"{edge} {len(names)}" for edge, names in sorted(reference_edges.items()))
    for line in differences[:40]:
        print("PINS DIFFER", line)
    if differences:
        print(f"PINS FAIL: {len(differences)} differences against {args.reference}")
        return 1
    print(f"PINS PASS: {len(reference)} pins with {shapes} shapes equal ({counts}), outline "
          f"{' x '.join(reference_size)} um; antenna figures are not compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
