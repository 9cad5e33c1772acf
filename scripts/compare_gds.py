#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_gds.py  Layer XOR and placed cells of two GDS files
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# The DEF reader keeps each component's name in GDS property 1.
NAME_PROPERTY = 1

# KLayout's rotation codes under their DEF names
ORIENTATIONS = ["N", "W", "S", "E", "FS", "FW", "FN", "FE"]

DRAWN_PURPOSES = {"NET", "SPNET", "VIA", "ALL"}
SUFFIXES = [("FILL", "fill"), ("LEFOBS", "obs"), ("PIN", "pin"), ("LEFPIN", "pin")]
TILE_UM = 100.0
LISTED = 20


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Layer names
# -----------------------------------------------------------------------------

# Each layer and datatype of the map takes the map's layer name, with a suffix
# for pins, labels, fill and obstructions, so that Metal1 names the drawn
# wires and vias alone and Metal1.pin its pin shapes.
def read_map(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the layer map {path} ({error.strerror})")

    purposes = defaultdict(set)
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise InputError(f"{path} line {number} is not understood: {line.strip()}")
        layer = (int(fields[2]), int(fields[3]))
        if fields[0] == "NAME":
            purposes[(fields[1].split("/")[0], layer)].add("LABEL")
        else:
            purposes[(fields[0], layer)].update(fields[1].split(","))

    names = {}
    for (name, layer), kinds in purposes.items():
        if kinds & DRAWN_PURPOSES:
            full = name
        elif "LABEL" in kinds:
            full = f"{name}.label"
        else:
            suffix = next((suffix for purpose, suffix in SUFFIXES if purpose in kinds), None)
            if suffix is None:
                raise InputError(f"{path}: purposes {','.join(sorted(kinds))} of {name} are not understood")
            full = f"{name}.{suffix}"
        if full in names and names[full] != layer:
            raise InputError(f"{path} gives {full} two layers, {gds_name(names[full])} and {gds_name(layer)}")
        names[full] = layer
    return names


def read_layer_properties(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read the layer properties {path} ({error})")
    names = {}
    for node in tree.iter("properties"):
        name = node.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)", node.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def gds_name(layer):
    return f"{layer[0]}/{layer[1]}"


# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path} ({error})")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise InputError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{path} has {len(tops)} top cells, so --top must name one")
        top = tops[0]
    return layout, top


def layers_of(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos()}


# Cells whose every shape, through the whole hierarchy, lies on the layers
# that may differ are wiring (the router's vias), and their instances are
# compared by the XOR alone.
def wiring_cells(layout, allowed):
    content = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        layers = set()
        for layer in layout.layer_indexes():
            if not cell.shapes(layer).is_empty():
                info = layout.get_info(layer)
                layers.add((info.layer, info.datatype))
        for child in cell.each_child_cell():
            layers |= content[child]
        content[index] = layers
    return {index for index, layers in content.items() if layers and layers <= allowed}


def placement(layout, trans):
    x = trans.disp.x * layout.dbu
    y = trans.disp.y * layout.dbu
    if trans.is_ortho() and not trans.is_mag():
        return (round(x, 4), round(y, 4), ORIENTATIONS[trans.s_trans().rot])
    mirror = " mirrored" if trans.is_mirror() else ""
    return (round(x, 4), round(y, 4), f"{trans.angle:g} degrees{mirror} at {trans.mag:g} times")


# Named instances are matched by name. Any others, and a second instance of
# one name, are matched by cell and placement.
def placed_cells(layout, top, wiring):
    named = {}
    unnamed = Counter()
    for instance in top.each_inst():
        index = instance.cell_index
        if index in wiring:
            continue
        cell = layout.cell(index).name
        name = instance.property(NAME_PROPERTY)
        places = [placement(layout, trans) for trans in instance.cell_inst.each_cplx_trans()]
        if name is not None and len(places) == 1 and name not in named:
            named[name] = (cell, places[0])
        else:
            for place in places:
                unnamed[(cell, place)] += 1
    return named, unnamed


def where(place):
    return f"({place[0]:.3f}, {place[1]:.3f}) {place[2]}"


def describe(cell, place):
    return f"{cell} at {where(place)}"


def compare_cells(reference, changed):
    reference_named, reference_unnamed = reference
    changed_named, changed_unnamed = changed
    changes = {"added": [], "removed": [], "moved": []}

    for name in sorted(set(reference_named) | set(changed_named)):
        before = reference_named.get(name)
        after = changed_named.get(name)
        if before is None:
            changes["added"].append(f"{name} {describe(*after)}")
        elif after is None:
            changes["removed"].append(f"{name} {describe(*before)}")
        elif before[0] != after[0]:
            changes["moved"].append(f"{name} from {describe(*before)} to {describe(*after)}")
        elif before != after:
            changes["moved"].append(f"{name} ({before[0]}) from {where(before[1])} to {where(after[1])}")

    for key, count in sorted((reference_unnamed - changed_unnamed).items()):
        changes["removed"] += [f"(no name) {describe(*key)}"] * count
    for key, count in sorted((changed_unnamed - reference_unnamed).items()):
        changes["added"] += [f"(no name) {describe(*key)}"] * count
    return changes


# -----------------------------------------------------------------------------
# Layer comparison
# -----------------------------------------------------------------------------

def deep_xor(store, reference, changed, layer):
    regions = []
    for layout, top in (reference, changed):
        regions.append(db.Region(top.begin_shapes_rec(layout.layer(*layer)), store))
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        return db.Region()
    flat = difference.dup()
    flat.flatten()
    return flat


# Tiles are clipped, so the merge afterwards joins polygons cut at tile edges.
def flat_xor(threads, reference, changed, layer):
    processor = db.TilingProcessor()
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.dbu = reference[0].dbu
    processor.input("reference", reference[0], reference[1].cell_index(), reference[0].layer(*layer))
    processor.input("changed", changed[0], changed[1].cell_index(), changed[0].layer(*layer))
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, reference ^ changed)")
    processor.execute(f"XOR of {gds_name(layer)}")
    return difference


def text_keys(layout, top, layer):
    iterator = top.begin_shapes_rec(layout.layer(*layer))
    iterator.shape_flags = db.Shapes.STexts
    return Counter((text.string, text.x, text.y, text.trans.rot) for text in db.Texts(iterator).each())


def compare_layer(args, store, reference, changed, layer):
    if args.flat:
        difference = flat_xor(args.threads, reference, changed, layer)
    else:
        difference = deep_xor(store, reference, changed, layer)
    difference.merge()
    dbu = reference[0].dbu
    before = text_keys(*reference, layer)
    after = text_keys(*changed, layer)
    texts = sum(((before - after) + (after - before)).values())
    return difference.area() * dbu * dbu, difference.count(), texts


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def verb(number):
    return "differs" if number == 1 else "differ"


def write_outputs(args, rows, changes, counts, allowed_names, elapsed):
    with open(os.path.join(args.out, "layers.tsv"), "w") as table:
        table.write("layer\tgds\tnamed_by\tallowed\tresult\tarea_um2\tshapes\ttexts\n")
        for row in rows:
            table.write("{name}\t{gds}\t{source}\t{allowed}\t{result}\t{area:.6f}\t{shapes}\t{texts}\n".format(**row))

    method = "flat XOR in tiles" if args.flat else "hierarchical XOR"
    lines = [
        f"compare_gds: reference {args.reference}",
        f"compare_gds: changed {args.changed}",
        f"compare_gds: top cell {args.top_name}, {method} on {args.threads} threads",
        f"compare_gds: allowed to differ {', '.join(allowed_names)}",
        "",
        f"{'Layer':<22}{'GDS':<9}{'Allowed':<9}{'Result':<9}{'Area (um2)':>14}{'Shapes':>10}{'Texts':>10}",
    ]
    for row in rows:
        lines.append(f"{row['name']:<22}{row['gds']:<9}{row['allowed']:<9}{row['result']:<9}"
                     f"{row['area']:>14.3f}{row['shapes']:>10}{row['texts']:>10}")
    lines.append("")
    lines.append(f"Placed cells: {counts[0]} in the reference, {counts[1]} in the changed layout, "
                 f"{len(changes['added'])} added, {len(changes['removed'])} removed, {len(changes['moved'])} moved "
                 f"(places are cell origins in um)")

    faults = []
    for kind in ("added", "removed", "moved"):
        faults += [f"FAIL instance {kind}: {entry}" for entry in changes[kind]]
    outside = [f"{row['name']} ({row['gds']})" for row in rows if row["result"] == "differs" and row["allowed"] == "no"]
    if outside:
        faults.append(f"FAIL layers outside the allowed list differ: {', '.join(outside)}")
    inside = [row["name"] for row in rows if row["result"] == "differs" and row["allowed"] == "yes"]

    summary = []
    if outside:
        summary.append(f"{counted(len(outside), 'layer')} outside the allowed list {verb(len(outside))}")
    for kind in ("added", "removed", "moved"):
        if changes[kind]:
            summary.append(f"{counted(len(changes[kind]), 'placed cell')} {kind}")
    if summary:
        verdict = f"compare_gds: FAIL, {', '.join(summary)} ({elapsed:.0f} s)"
    elif inside:
        verdict = f"compare_gds: PASS, {', '.join(inside)} {verb(len(inside))} ({elapsed:.0f} s)"
    else:
        verdict = f"compare_gds: PASS, every layer equal ({elapsed:.0f} s)"

    with open(os.path.join(args.out, "report.txt"), "w") as report:
        report.write("\n".join(lines + faults + [verdict]) + "\n")

    shown = lines[:4] + [lines[5]] + [line for line in lines[6:] if " differs " in line] + [lines[-1]]
    for kind in ("added", "removed", "moved"):
        entries = [line for line in faults if line.startswith(f"FAIL instance {kind}:")]
        shown += entries[:LISTED]
        if len(entries) > LISTED:
            shown.append(f"FAIL instance {kind}: {len(entries) - LISTED} more in the report")
    shown += [line for line in faults if line.startswith("FAIL layers")]
    print("\n".join(shown + [verdict]))
    return 1 if summary else 0


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def run(args):
    started = time.time()

    # Allowed layers
    names = read_map(args.map)
    properties = read_layer_properties(args.layer_properties) if args.layer_properties else {}
    unknown = [name for name in args.may_differ if name not in names]
    if unknown:
        raise InputError(f"{', '.join(unknown)} not in the layer map {args.map}")
    allowed = {names[name] for name in args.may_differ}
    allowed_names = [f"{name} ({gds_name(names[name])})" for name in args.may_differ]

    # Layouts
    reference = read_layout(args.reference, args.top)
    changed = read_layout(args.changed, args.top or reference[1].name)
    args.top_name = reference[1].name
    if reference[0].dbu != changed[0].dbu:
        raise InputError(f"database units differ ({reference[0].dbu} and {changed[0].dbu} um)")
    layers = sorted(layers_of(reference[0]) | layers_of(changed[0]))
    if not layers:
        raise InputError("neither layout holds a layer")

    # Placed cells
    cells = []
    for layout, top in (reference, changed):
        cells.append(placed_cells(layout, top, wiring_cells(layout, allowed)))
    counts = [len(named) + sum(unnamed.values()) for named, unnamed in cells]
    if not any(counts):
        raise InputError(f"no placed cells under {args.top_name} in either layout")
    changes = compare_cells(*cells)

    # Layers
    by_number = {layer: name for name, layer in reversed(list(names.items()))}
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for layer in layers:
        area, shapes, texts = compare_layer(args, store, reference, changed, layer)
        if layer in by_number:
            name, source = by_number[layer], "map"
        elif layer in properties:
            name, source = properties[layer], "properties"
        else:
            name, source = gds_name(layer), "none"
        rows.append({"name": name, "gds": gds_name(layer), "source": source,
                     "allowed": "yes" if layer in allowed else "no",
                     "result": "differs" if area or shapes or texts else "equal",
                     "area": area, "shapes": shapes, "texts": texts})

    return write_outputs(args, rows, changes, counts, allowed_names, time.time() - started)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--layer-properties", default="")
    parser.add_argument("--may-differ", nargs="+", default=[])
    parser.add_argument("--top", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--flat", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in ("layers.tsv", "report.txt"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    # Anything that stops the comparison fails it with status 2, apart from
    # the status 1 of a difference.
    try:
        status = run(args)
    except Exception as error:
        message = str(error) if isinstance(error, InputError) else f"{type(error).__name__} {error}"
        lines = [f"FAIL input: {message}", "compare_gds: FAIL, the comparison could not run"]
        with open(os.path.join(args.out, "report.txt"), "w") as report:
            report.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        sys.exit(2)
    sys.exit(status)


if __name__ == "__main__":
    main()
