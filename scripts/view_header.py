#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# view_header.py  Header and die area of a generated hand-off view
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from decimal import ROUND_HALF_UP, Decimal

COMMENTS = {"lef": ("# ", ""), "lib": ("/* ", " */")}
AREA = re.compile(r"^(\s*area\s*:\s*)([0-9.]+)(\s*;.*)$")


def die_area(path):
    """Width, height and area of a DEF's die box in microns."""
    units = box = None
    for line in open(path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(word) for word in words[1:] if re.fullmatch(r"-?[0-9]+", word)]
            if len(numbers) != 4:
                sys.exit(f"view_header: {path}: the die is not a rectangle: {line.strip()}")
            box = numbers
        if (units and box) or words[:1] == ["COMPONENTS"]:
            break
    if not units or not box:
        sys.exit(f"view_header: {path} gives no {'die area' if units else 'distance units'}")
    width = Decimal(box[2] - box[0]) / units
    height = Decimal(box[3] - box[1]) / units
    return width, height, width * height


def set_area(lines, path):
    """The Liberty cell's area set to the die area of a layout."""
    found = [number for number, line in enumerate(lines) if AREA.match(line)]
    if len(found) != 1:
        sys.exit(f"view_header: {len(found)} area lines in the view, not one")
    width, height, area = die_area(path)
    start, written, end = AREA.match(lines[found[0]]).groups()
    places = len(written.partition(".")[2])
    value = area.quantize(Decimal(1).scaleb(-places), rounding=ROUND_HALF_UP)
    lines[found[0]] = f"{start}{value}{end}"
    print(f"view_header: area {value} um2 of the die ({width} x {height} um) in place of {written}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", choices=sorted(COMMENTS), required=True)
    parser.add_argument("--generator", required=True, help="make target and script")
    parser.add_argument("--source", required=True, help="what the view is written from")
    parser.add_argument("--die-def", help="layout whose die area a Liberty view takes")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = open(args.input).read().splitlines()
    # The writer's own first line names the program and its build, which
    # would differ between machines.
    if lines and re.search(r"generated-by", lines[0]):
        lines = lines[1:]
    for line in lines:
        if re.search(r"(?<![\w.])/[A-Za-z_]\w*/", line):
            sys.exit(f"view_header: {args.input} holds a machine path: {line.strip()}")

    # The timing model writer gives the cell an area of its own, below the
    # die, which a chip's synthesis would count. The die box replaces it.
    if args.kind == "lib":
        if not args.die_def:
            sys.exit("view_header: a Liberty view needs --die-def")
        set_area(lines, args.die_def)
    elif args.die_def:
        sys.exit("view_header: --die-def serves Liberty views only")

    start, end = COMMENTS[args.kind]
    header = [
        f"{start}Generated file, do not edit. Written by {args.generator}{end}",
        f"{start}from {args.source}.{end}",
    ]
    with open(args.output, "w") as out:
        out.write("\n".join(header + lines) + "\n")


if __name__ == "__main__":
    main()
