#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# utilization.py  Core utilization of a DEF by cells and macros
# -----------------------------------------------------------------------------

import argparse
import re
import sys

FILL = re.compile(r"sg13g2_(fill|decap)_")


def lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        macro = site = None
        for line in open(path):
            words = line.split()
            if line.startswith("MACRO "):
                macro, site = words[1], None
            elif line.startswith("SITE "):
                site = words[1]
            elif len(words) >= 4 and words[0] == "SIZE":
                if site:
                    sites[site] = float(words[3])
                elif macro:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes, sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macros", default="RM_IHPSG13_")
    args = parser.parse_args()

    sizes, sites = lef_sizes(args.lef)
    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit("utilization: no UNITS line in the DEF")
    dbu = float(units.group(1))

    # The core is the span of the rows.
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        sys.exit("utilization: no rows in the DEF")
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            sys.exit(f"utilization: no LEF size for site {site}")
        x, y = float(x) / dbu, float(y) / dbu
        x0, y0 = min(x0, x), min(y0, y)
        x1 = max(x1, x + int(count_x) * float(step_x) / dbu)
        y1 = max(y1, y + sites[site])
    core = (x1 - x0) * (y1 - y0)
    # Rows stop at the macros' keep-outs, so their area is the core outside
    # the macros and their halos.
    free = sum(int(count_x) * float(step_x) / dbu * sites[site] for site, _, _, count_x, _, step_x, _ in rows)

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("utilization: no COMPONENTS in the DEF")
    cells = macros = 0.0
    count = 0
    for master in re.findall(r"^\s*- \S+ (\S+)", section.group(2), re.M):
        if master not in sizes:
            sys.exit(f"utilization: no LEF size for {master}")
        if FILL.match(master):
            continue
        if master.startswith(args.macros):
            macros += sizes[master]
        else:
            cells += sizes[master]
            count += 1

    print(f"utilization: core {x1 - x0:.2f} x {y1 - y0:.2f} um, {count} cells of {cells:.0f} um2, "
          f"macros {macros:.0f} um2, utilization {100 * (cells + macros) / core:.1f} %")
    print(f"utilization: rows outside the macros and their halos {free:.0f} um2, "
          f"cell utilization there {100 * cells / free:.1f} %")


if __name__ == "__main__":
    main()
