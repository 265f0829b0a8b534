import argparse
import re
import sys

import unit_picture
from unit_picture import SRAM, UNITS, name_cells, propagate, read_def, read_lefs

# Tie cells count with the unit whose input they hold, unlike in the picture.
LEFT_OUT = re.compile(r"sg13g2_(fill|decap|antenna)")
unit_picture.LEFT_OUT = LEFT_OUT

# The span of a unit is taken between these quantiles of its cells' centres, so that the few
# cells drawn out to a far pin or port do not stretch it.
LOW, HIGH = 0.05, 0.95


def quantile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description="cell area, span and density of each unit in a placed DEF")
    parser.add_argument("def_path")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    sizes, outputs = read_lefs(args.lef)
    design = read_def(args.def_path)
    micron = design["units"]
    missing = sorted({macro for macro, *_ in design["cells"].values() if macro not in sizes})
    if missing:
        print("UNITS FAIL: no size for", ", ".join(missing[:5]))
        return 1
    units, other, open_cells = name_cells(design)
    propagate(design, outputs, units, open_cells)

    print(f"{'':5s}{'unit':20s} {'cells':>7s} {'area um2':>10s} {'x from':>8s} {'x to':>8s} "
          f"{'y from':>8s} {'y to':>8s} {'density':>8s}")
    total = 0.0
    for index, (label, _, _) in enumerate(UNITS):
        members = [(design["cells"][name][0], design["cells"][name][1] / micron, design["cells"][name][2] / micron)
                   for name, unit in units.items() if unit == index and design["cells"][name][0] != SRAM]
        if not members:
            print(f"UNITS FAIL: no cells of {label}")
            return 1
        area = sum(sizes[macro][0] * sizes[macro][1] for macro, _, _ in members)
        total += area
        xs = [x + sizes[macro][0] / 2 for macro, x, _ in members]
        ys = [y + sizes[macro][1] / 2 for macro, _, y in members]
        x0, x1 = quantile(xs, LOW), quantile(xs, HIGH)
        y0, y1 = quantile(ys, LOW), quantile(ys, HIGH)
        span = max((x1 - x0) * (y1 - y0), 1.0)
        print(f"UNIT {label:20s} {len(members):7d} {area:10.0f} {x0:8.1f} {x1:8.1f} {y0:8.1f} {y1:8.1f} "
              f"{area / span:8.1%}")
    rest = [design["cells"][name][0] for name in list(other) + list(open_cells)
            if not LEFT_OUT.match(design["cells"][name][0])]
    rest_area = sum(sizes[macro][0] * sizes[macro][1] for macro in rest)
    print(f"UNIT {'no unit':20s} {len(rest):7d} {rest_area:10.0f}   port buffers, synchronizers, clock tree")
    print(f"UNITS cell area {total + rest_area:.0f} um2; spans hold {LOW:.0%} to {HIGH:.0%} of each unit's cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
