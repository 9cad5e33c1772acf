#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_picture.py  Small PNG picture of the final layout
# -----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay


# Each spare group as a frame round its cells' origins, grown so that it
# shows at the picture's scale
def mark_spares(view, record, grow_um):
    groups = {}
    with open(record) as channel:
        for row in csv.DictReader(channel, delimiter="\t"):
            x, y = float(row["x_um"]), float(row["y_um"])
            box = groups.setdefault(row["group"], [x, y, x, y])
            groups[row["group"]] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
    if not groups:
        sys.exit(f"layout_picture: no spare groups in {record}")
    layout = view.active_cellview().layout()
    layer = layout.layer(db.LayerInfo(1000, 0, "spare_groups"))
    for x0, y0, x1, y1 in groups.values():
        view.active_cellview().cell.shapes(layer).insert(
            db.DBox(x0 - grow_um, y0 - grow_um, x1 + grow_um, y1 + grow_um))
    node = lay.LayerPropertiesNode()
    node.source = "1000/0@1"
    node.frame_color = 0xFFFFFF
    node.fill_color = 0xFFFFFF
    node.dither_pattern = 1
    node.width = 3
    view.insert_layer(view.end_layers(), node)
    return len(groups)


def marker_layer(view, number, color, width, dither):
    layout = view.active_cellview().layout()
    layer = layout.layer(db.LayerInfo(number, 0, f"marker_{number}"))
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return layer


# The routed segments of the named nets in a DEF, as boxes in um
def net_segments(def_path, names):
    wanted = {name.replace("\\", "") for name in names}
    units = None
    boxes = []
    current = None
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_path) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            fields = line.split()
            if fields and fields[0] == "-":
                current = fields[1].replace("\\", "") if fields[1].replace("\\", "") in wanted else None
                continue
            if current is None or not ("ROUTED" in fields or "NEW" in fields):
                continue
            last = None
            for x, y in point.findall(line):
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None:
                    boxes.append((min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
                last = (x, y)
    if not units or not boxes:
        sys.exit(f"layout_picture: no routes of the named nets in {def_path}")
    return [tuple(value / units for value in box) for box in boxes]


# Used spares as filled boxes and the rerouted nets as thick lines
def mark_change(view, used_record, spares_record, def_path, nets_file, width_um):
    with open(spares_record) as channel:
        places = {row["name"]: (float(row["x_um"]), float(row["y_um"])) for row in csv.DictReader(channel, delimiter="\t")}
    with open(used_record) as channel:
        used = sorted({row["name"] for row in csv.DictReader(channel, delimiter="\t")})
    with open(nets_file) as channel:
        nets = [line.strip() for line in channel if line.strip()]
    cell = view.active_cellview().cell
    wires = marker_layer(view, 1001, 0xFFFF00, 1, 0)
    spares = marker_layer(view, 1002, 0xFF00FF, 3, 0)
    region = []
    for x0, y0, x1, y1 in net_segments(def_path, nets):
        box = db.DBox(x0 - width_um, y0 - width_um, x1 + width_um, y1 + width_um)
        cell.shapes(wires).insert(box)
        region.append(box)
    for name in used:
        if name not in places:
            sys.exit(f"layout_picture: used spare {name} is not in {spares_record}")
        x, y = places[name]
        box = db.DBox(x - 2 * width_um, y - 2 * width_um, x + 4 * width_um, y + 4 * width_um)
        cell.shapes(spares).insert(box)
        region.append(box)
    bounds = db.DBox()
    for box in region:
        bounds += box
    return len(used), len(nets), bounds


def add_comment(path, text):
    data = open(path, "rb").read()
    body = b"Comment\0" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + 13 + 4
    open(path, "wb").write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--max-bytes", type=int, default=300_000)
    parser.add_argument("--spares", help="placement record of the spare cells, whose groups are marked")
    parser.add_argument("--used", help="record of the spares that a change uses, which are marked")
    parser.add_argument("--def", dest="def_file", help="DEF with the routes of the changed nets")
    parser.add_argument("--nets", help="file of the changed nets, one a line, which are marked")
    parser.add_argument("--zoom", type=float, help="margin in um round the change, to show only that part")
    args = parser.parse_args()
    if args.used and not (args.spares and args.def_file and args.nets):
        sys.exit("layout_picture: --used needs --spares, --def and --nets")

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    marks = ""
    box = view.active_cellview().layout().top_cell().dbbox()
    if args.used:
        width = 1.0 if args.zoom else 4.0
        used, nets, bounds = mark_change(view, args.used, args.spares, args.def_file, args.nets, width)
        marks = f", {used} used spares and {nets} rerouted nets marked"
        if args.zoom:
            box = bounds.enlarged(args.zoom, args.zoom)
    elif args.spares:
        marks = f", {mark_spares(view, args.spares, 25.0)} spare groups marked"
    view.zoom_box(box)
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    add_comment(args.out, f"Generated by scripts/layout_picture.py from {os.path.basename(args.gds)}{marks}")

    size = os.path.getsize(args.out)
    if size > args.max_bytes:
        sys.exit(f"layout_picture: {args.out} has {size} bytes, over {args.max_bytes}")
    print(f"layout_picture: {args.out} {args.width} x {height} px, {size} bytes{marks}")


if __name__ == "__main__":
    main()
