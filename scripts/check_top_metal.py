#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_top_metal.py  TopMetal2 free of block shapes, and TM2.bR spacing
# -----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

TOP_METAL2 = 134
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit(f"check_top_metal: no top cell in {args.gds}")
    dbu = layout.dbu

    # Every datatype of the layer counts: drawing, pins and fill.
    metal = db.Region()
    for info in layout.layer_infos():
        if info.layer == TOP_METAL2:
            metal.insert(db.Region(top.begin_shapes_rec(layout.layer(info))))
    metal.merge()
    shapes = metal.count()

    # TM2.bR: a line wider than 5 um keeps 5 um from a neighbour that runs
    # beside it for more than 50 um.
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    pairs = metal.space_check(round(SPACE_UM / dbu), False, db.Metrics.Projection, None, round(RUN_UM / dbu))
    spacing = []
    for pair in pairs.each():
        sides = db.Edges([pair.first, pair.second])
        if sides.interacting(wide).count():
            spacing.append(pair)

    for pair in spacing[:20]:
        box = pair.bbox()
        print(f"FAIL TM2.bR: {pair.distance() * dbu:.2f} um at ({box.left * dbu:.1f}, {box.bottom * dbu:.1f})")
    if shapes:
        print(f"FAIL TopMetal2 holds {shapes} merged shapes of the block")
    print(f"check_top_metal: {shapes} TopMetal2 shapes, {len(spacing)} TM2.bR violations")
    if shapes or spacing:
        sys.exit(1)


if __name__ == "__main__":
    main()
