#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# merge_gds.py  Final GDS from the routed DEF and the kit's layouts
# -----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="")
    return parser.parse_args()


def main():
    args = parse_arguments()

    # Cell layouts
    libraries = []
    for name in args.gds:
        library = db.Layout()
        library.read(name)
        libraries.append(library)

    # The DEF brings wires, vias and pins; every cell takes its layout from
    # the GDS files, never from its LEF abstract.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    config.produce_labels = True
    config.produce_pins = True
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no top cell {args.top} in {args.def_file}")

    # Every placed cell needs a layout
    faults = []
    allowed = args.allow_empty.split(",") if args.allow_empty else []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_empty() and not any(cell.name.startswith(prefix) for prefix in allowed)):
            faults.append(f"cell {cell.name} has no layout")

    # Port pins
    pin_layers = {}
    for info in layout.layer_infos():
        if info.datatype == 2:
            pin_layers[info.layer] = layout.layer(info)
    labels = set()
    for info in layout.layer_infos():
        if info.datatype != 25:
            continue
        pins = db.Region(top.shapes(layout.layer(info.layer, 2)))
        for shape in top.shapes(layout.layer(info)).each(db.Shapes.STexts):
            labels.add(shape.text.string)
            point = shape.text.trans.disp
            if not pins.interacting(db.Region(db.Box(point, point).enlarged(1))).count():
                faults.append(f"label {shape.text.string} lies on no pin shape")

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"merge_gds: {len(faults)} faults")

    # Without dates, a GDS rebuilt from the same DEF equals the last one byte
    # for byte.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge_gds: {args.out} with {top.child_instances()} instances and {len(labels)} port labels")


if __name__ == "__main__":
    main()
