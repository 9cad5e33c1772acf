#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# view_figures.py  Pin places and port arcs of hand-off views
# -----------------------------------------------------------------------------

import argparse
import re
import sys

from check_lef import read_abstract, side_of
from check_views import liberty_figures, lookup, read_liberty

SUPPLY_LAYER = "TopMetal1"

PORT_GROUPS = [
    ("Input stream", r"in_(valid|start|end|hard|second|rel|chan)(\[\d+\])?"),
    ("in_ready", r"in_ready"),
    ("out_ready", r"out_ready"),
    ("Output stream", r"out_(valid|start|end|fail|byte|chan)(\[\d+\])?"),
    ("Ring input", r"ring_in_\w+(\[\d+\])?"),
    ("Ring output", r"ring_out_\w+(\[\d+\])?"),
    ("Scan inputs 0 to 6", r"scan_in\[[0-6]\]"),
    ("Scan input 7", r"scan_in\[7\]"),
    ("Scan outputs 0 to 6", r"scan_out\[[0-6]\]"),
    ("Scan output 7", r"scan_out\[7\]"),
    ("core_rst_n", r"core_rst_n"),
    ("ring_rst_n", r"ring_rst_n"),
    ("scan_en", r"scan_en"),
    ("test_mode", r"test_mode"),
]


# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

def signal_edges(macro):
    edges = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"view_figures: {name} has {len(pin['shapes'])} shapes, not one")
        layer, box = pin["shapes"][0]
        side, gap = side_of(box, macro["size"])
        if gap > 0.005:
            sys.exit(f"view_figures: {name} stands {gap:.3f} um inside the {side} edge")
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        edges.setdefault(side, []).append((name, layer, centre, box))
    for side, pins in edges.items():
        along = 0 if side in ("north", "south") else 1
        pins.sort(key=lambda pin: pin[2][along])
    return edges


def abstract(args):
    macro = read_abstract(args.lef)
    width, height = macro["size"]
    print(f"abstract: macro {macro['name']}, {width:.2f} x {height:.2f} um")
    edges = signal_edges(macro)
    reference = signal_edges(read_abstract(args.reference)) if args.reference else None
    for side in ("north", "south", "west", "east"):
        pins = edges.get(side, [])
        if not pins:
            sys.exit(f"view_figures: no pin on the {side} edge")
        layers = " ".join(sorted({pin[1] for pin in pins}))
        first, last = pins[0], pins[-1]
        line = (f"edge {side}: {len(pins)} pins on {layers}, first {first[0]} at "
                f"({first[2][0]:.3f}, {first[2][1]:.3f}), last {last[0]} at ({last[2][0]:.3f}, {last[2][1]:.3f})")
        if reference is not None:
            before = reference.get(side, [])
            if [pin[0] for pin in before] != [pin[0] for pin in pins]:
                line += ", order differs from the reference"
            else:
                moves = {(round(pin[2][0] - old[2][0], 3), round(pin[2][1] - old[2][1], 3))
                         for pin, old in zip(pins, before)}
                if len(moves) == 1:
                    move = moves.pop()
                    line += f", moved as one by ({move[0]:.2f}, {move[1]:.2f}) um"
                else:
                    line += f", {len(moves)} different moves"
        print(line)

    for net in ("VDD", "VSS"):
        pin = macro["pins"].get(net)
        if pin is None:
            sys.exit(f"view_figures: no supply pin {net}")
        shapes = [box for layer, box in pin["shapes"] if layer == SUPPLY_LAYER]
        others = sorted({layer for layer, box in pin["shapes"] if layer != SUPPLY_LAYER})
        if not shapes:
            sys.exit(f"view_figures: {net} has no {SUPPLY_LAYER} shape")
        shapes.sort()
        widths = sorted({round(box[2] - box[0], 3) for box in shapes})
        pitches = sorted({round(b[0] - a[0], 3) for a, b in zip(shapes, shapes[1:])})
        print(f"supply {net}: {len(shapes)} {SUPPLY_LAYER} shapes, widths {widths} um, pitches {pitches} um, "
              f"x {shapes[0][0]:.2f} to {shapes[-1][2]:.2f} um, "
              f"y {min(box[1] for box in shapes):.2f} to {max(box[3] for box in shapes):.2f} um"
              + (f", also on {' '.join(others)}" if others else ""))


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def liberty(args):
    pins = read_liberty(args.liberty)
    slews = {clock: (args.transition, args.transition) for clock in ("core_clk", "ring_clk")}
    grouped = set()
    for label, pattern in PORT_GROUPS:
        members = sorted(name for name in pins if re.fullmatch(pattern, name))
        grouped.update(members)
        if not members:
            sys.exit(f"view_figures: {args.liberty} has no pin of {label}")
        ranges = {}
        for name in members:
            pin = pins[name]
            load = args.load + pin["capacitance"]
            figures = liberty_figures(pin["arcs"], slews, (args.transition, args.transition), load)
            for key, value in figures.items():
                ranges.setdefault(key, []).append(value)
        if not ranges:
            print(f"ports {label} ({len(members)}): no arc")
            continue
        for (figure, clock), values in sorted(ranges.items()):
            print(f"ports {label} ({len(members)}): {figure} on {clock} {min(values):.3f} to {max(values):.3f} ns"
                  + (f", {len(values)} pins" if len(values) != len(members) else ""))
    for clock in ("core_clk", "ring_clk"):
        for arc in pins[clock]["arcs"]:
            kind = arc["attributes"].get("timing_type", "")
            if not kind.endswith("clock_tree_path"):
                continue
            transitions = {"input_net_transition": args.transition}
            values = [lookup(table, transitions, 0.0) for table in arc["tables"].values()]
            print(f"clock {clock}: {kind} {min(values):.3f} to {max(values):.3f} ns")
    left = sorted(set(pins) - grouped - {"core_clk", "ring_clk", "VDD", "VSS"})
    if left:
        sys.exit(f"view_figures: pins in no group: {' '.join(left)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("abstract")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--reference", help="abstract whose pin order and places the moves count from")
    lib = commands.add_parser("liberty")
    lib.add_argument("--liberty", required=True)
    lib.add_argument("--transition", type=float, default=0.1, help="at the clock and data pins, ns")
    lib.add_argument("--load", type=float, default=0.020, help="on each output, pF")
    args = parser.parse_args()
    if args.command == "abstract":
        abstract(args)
    else:
        liberty(args)


if __name__ == "__main__":
    main()
