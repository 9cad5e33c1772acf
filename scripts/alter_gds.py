#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# alter_gds.py  Copy of a GDS with one cell moved or a shape added
# -----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# The DEF reader keeps each component's name in GDS property 1.
NAME_PROPERTY = 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--move", metavar="INSTANCE")
    parser.add_argument("--by", nargs=2, type=float, metavar=("DX_UM", "DY_UM"), default=[0.0, 0.0])
    parser.add_argument("--add-box", nargs=5, metavar=("LAYER/DATATYPE", "X0", "Y0", "X1", "Y1"))
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"alter_gds: no cell {args.top} in {args.gds}")

    if args.move:
        found = [instance for instance in top.each_inst() if instance.property(NAME_PROPERTY) == args.move]
        if len(found) != 1:
            sys.exit(f"alter_gds: {len(found)} instances named {args.move} in {args.gds}")
        found[0].transform(db.DTrans(db.DVector(*args.by)))
        print(f"alter_gds: {args.move} ({found[0].cell.name}) moved by ({args.by[0]}, {args.by[1]}) um")

    if args.add_box:
        layer, datatype = (int(number) for number in args.add_box[0].split("/"))
        box = db.DBox(*(float(value) for value in args.add_box[1:]))
        top.shapes(layout.layer(layer, datatype)).insert(box)
        print(f"alter_gds: box {box} um added on {layer}/{datatype}")

    layout.write(args.out)


if __name__ == "__main__":
    main()
