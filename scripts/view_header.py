#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# view_header.py  Header of a generated hand-off view
# -----------------------------------------------------------------------------

import argparse
import re
import sys

COMMENTS = {"lef": ("# ", ""), "lib": ("/* ", " */")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", choices=sorted(COMMENTS), required=True)
    parser.add_argument("--generator", required=True, help="make target and script")
    parser.add_argument("--source", required=True, help="what the view is written from")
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

    start, end = COMMENTS[args.kind]
    header = [
        f"{start}Generated file, do not edit. Written by {args.generator}{end}",
        f"{start}from {args.source}.{end}",
    ]
    with open(args.output, "w") as out:
        out.write("\n".join(header + lines) + "\n")


if __name__ == "__main__":
    main()
