#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_views.py  Hand-off views of a change against the release's
# -----------------------------------------------------------------------------

import argparse
import filecmp
import os
import re
import sys

HEADER = re.compile(r"^(/\* |# )(Generated file, do not edit\.|from the final layout)")


def body(path):
    with open(path, errors="replace") as handle:
        return [line for line in handle.read().splitlines() if not HEADER.match(line)]


def liberty_pins(lines, changed):
    """Pins whose groups hold a changed line of a Liberty view."""
    pins = set()
    current = None
    for number, line in enumerate(lines):
        match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            current = match.group(1)
        if number in changed and current:
            pins.add(current)
    return sorted(pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="hand-off folder of the release")
    parser.add_argument("--changed", required=True, help="hand-off folder of the change")
    args = parser.parse_args()

    names = []
    for root, _, files in os.walk(args.base):
        for name in files:
            names.append(os.path.relpath(os.path.join(root, name), args.base))
    extra = []
    for root, _, files in os.walk(args.changed):
        for name in files:
            relative = os.path.relpath(os.path.join(root, name), args.changed)
            if relative not in names:
                extra.append(relative)
    if not names:
        print(f"compare_views: {args.base} holds no view")
        return 2

    print(f"{'view':<34}{'against release':<18}detail")
    missing = 0
    for name in sorted(names):
        base = os.path.join(args.base, name)
        other = os.path.join(args.changed, name)
        if not os.path.isfile(other):
            print(f"{name:<34}{'MISSING':<18}")
            missing += 1
            continue
        if filecmp.cmp(base, other, shallow=False):
            print(f"{name:<34}{'equal':<18}")
            continue
        if not name.endswith((".lib", ".lef", ".sdc", ".tsv")):
            print(f"{name:<34}{'differs':<18}")
            continue
        old, new = body(base), body(other)
        if old == new:
            print(f"{name:<34}{'equal':<18}header only")
            continue
        changed = {number for number, (a, b) in enumerate(zip(old, new)) if a != b}
        detail = f"{len(changed)} lines of {len(new)}"
        if len(old) != len(new):
            detail += f", {len(new) - len(old):+d} lines"
        if name.endswith(".lib") and len(old) == len(new):
            pins = liberty_pins(new, changed)
            detail += ", pins " + (" ".join(pins[:12]) + (" ..." if len(pins) > 12 else "") if pins else "none")
        print(f"{name:<34}{'differs':<18}{detail}")
    for name in sorted(extra):
        print(f"{name:<34}{'new':<18}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
