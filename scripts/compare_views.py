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


def liberty_groups(lines):
    """Text of each pin and bus group of a Liberty view, by the innermost group."""
    groups = {}
    stack = []
    depth = 0
    for line in lines:
        match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", line)
        if match:
            name = match.group(2)
            if stack and "[" not in name:
                name = f"{stack[-1][0]}.{name}"
            stack.append((name, depth + 1))
            groups.setdefault(name, [])
        if stack:
            groups[stack[-1][0]].append(line.strip())
        depth += line.count("{") - line.count("}")
        while stack and depth < stack[-1][1]:
            stack.pop()
    return groups


NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def group_difference(before, after):
    """Largest difference of the numbers of two groups of the same form, or None."""
    if before is None or after is None or len(before) != len(after):
        return None
    largest = 0.0
    for old, new in zip(before, after):
        # Tables are numbered in the order written, which a new arc moves
        old, new = (re.sub(r"template_\d+", "template", line) for line in (old, new))
        if NUMBER.sub("#", old) != NUMBER.sub("#", new):
            return None
        for a, b in zip(NUMBER.findall(old), NUMBER.findall(new)):
            largest = max(largest, abs(float(a) - float(b)))
    return largest


def liberty_pins(old, new, tolerance):
    """Pins whose groups differ beyond the tolerance, and the largest difference of the rest."""
    before, after = liberty_groups(old), liberty_groups(new)
    differing = []
    within = 0.0
    for name in sorted(set(before) | set(after)):
        if before.get(name) == after.get(name):
            continue
        difference = group_difference(before.get(name), after.get(name))
        if difference is None or difference > tolerance:
            differing.append(name)
        else:
            within = max(within, difference)
    return differing, within


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="hand-off folder of the release")
    parser.add_argument("--changed", required=True, help="hand-off folder of the change")
    parser.add_argument("--tolerance", type=float, default=0.001, help="Liberty difference taken as equal, in ns")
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
        if name.endswith(".lib"):
            pins, within = liberty_pins(old, new, args.tolerance)
            detail = (f"{len(pins)} pin groups over {args.tolerance * 1000:g} ps"
                      + (": " + " ".join(pins[:8]) + (" ..." if len(pins) > 8 else "") if pins else "")
                      + f", the rest within {within * 1000:.2f} ps")
        else:
            changed = sum(1 for a, b in zip(old, new) if a != b) + abs(len(new) - len(old))
            detail = f"{changed} lines of {len(new)}"
        print(f"{name:<34}{'differs':<18}{detail}")
    for name in sorted(extra):
        print(f"{name:<34}{'new':<18}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
