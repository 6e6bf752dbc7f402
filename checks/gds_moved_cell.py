#!/usr/bin/env python3
"""Copy of a GDS with one placed cell moved, a bad input for the layer comparison."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", default="sg13g2_inv_1", help="master of the cell that moves")
    parser.add_argument("--step", type=float, default=0.48, help="move to the right, in microns")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.cell(arguments.top)
    master = layout.cell(arguments.cell)
    if top is None or master is None:
        sys.exit(f"FAIL  no cell {arguments.top} or {arguments.cell} in {arguments.source}")
    for instance in top.each_inst():
        if instance.cell_index == master.cell_index():
            break
    else:
        sys.exit(f"FAIL  {arguments.top} places no {arguments.cell}")
    before = instance.dcplx_trans
    instance.transform(db.DTrans(arguments.step, 0.0))
    print(f"moved {arguments.cell} at {before.disp} by {arguments.step} um")
    layout.write(arguments.target)


if __name__ == "__main__":
    main()
