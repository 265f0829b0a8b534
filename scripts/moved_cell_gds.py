"""Writes a copy of a GDS in which one standard cell of the top cell stands a few microns away
from its place, as a bad input for the mask comparison."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--cell", default="sg13g2_nand2_1", help="master of the instance that is moved")
    parser.add_argument("--shift", type=float, default=4.8, help="move along x in microns")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    master = layout.cell(args.cell)
    if master is None:
        sys.exit(f"no cell {args.cell} in {args.gds}")
    for instance in top.each_inst():
        if instance.cell_index == master.cell_index():
            instance.transform(db.DTrans(args.shift, 0.0))
            print(f"moved one {args.cell} from {instance.dcplx_trans.disp - db.DVector(args.shift, 0.0)} by {args.shift} um")
            break
    else:
        sys.exit(f"no instance of {args.cell} in the top cell")
    layout.write(args.output)


if __name__ == "__main__":
    main()
