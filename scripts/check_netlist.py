#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_netlist.py  Memories and clock cells of the hand-off netlists
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

# Each wrapper's kit cell and count, as the port note lists them, and the
# spare flops' clock gate, which the layout adds. The symbol macro derivative
# holds its four symbol buffers in one macro, with one clock gate more.
COMMON = [
    (r"u_node_ram\.g_macro\[\d+\]\.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist", 6),
    (r"clock_gate_spares", "sg13g2_slgcp_1", 1),
    (r"u_(core|ring)_clock_buf\.u_cell", "sg13g2_buf_8", 2),
]
SYMBOL_STORES = {
    "RM_IHPSG13_2P_256x16_c2_bm_bist": [
        (r"u_sym_ram_\d\.u_macro", "RM_IHPSG13_2P_256x16_c2_bm_bist", 4),
        (r".*_gate\.u_cell", "sg13g2_slgcp_1", 148),
    ],
    "RM_IHPSG13_2P_1024x16_c2_bm_bist": [
        (r"u_sym_store\.u_macro", "RM_IHPSG13_2P_1024x16_c2_bm_bist", 1),
        (r".*_gate\.u_cell", "sg13g2_slgcp_1", 149),
    ],
}
SUPPLIES = ("VDD", "VSS")


def read_netlist(path):
    text = open(path).read()
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    ports = [word.strip() for word in header.group(1).split(",")] if header else []
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    return modules, ports, [(master, name.lstrip("\\")) for master, name in instances if master != "module"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="plain, then with supply pins")
    parser.add_argument("--symbol-macro", default="RM_IHPSG13_2P_256x16_c2_bm_bist", choices=sorted(SYMBOL_STORES))
    args = parser.parse_args()
    expected = COMMON + SYMBOL_STORES[args.symbol_macro]

    faults = []
    for index, path in enumerate(args.netlist):
        with_supplies = index > 0
        modules, ports, instances = read_netlist(path)
        if modules != ["rsdec"]:
            faults.append(f"{path}: modules {modules}, not rsdec alone")
        for supply in SUPPLIES:
            if (supply in ports) != with_supplies:
                faults.append(f"{path}: supply port {supply} {'missing' if with_supplies else 'present'}")
        for pattern, master, count in expected:
            found = [name for cell, name in instances if cell == master and re.fullmatch(pattern, name)]
            others = [p for p, m, _ in expected if m == master]
            stray = [name for cell, name in instances
                     if cell == master and not any(re.fullmatch(p, name) for p in others)]
            if len(found) != count:
                faults.append(f"{path}: {len(found)} {master} in their wrappers, not {count}")
            if master.startswith(("RM_", "sg13g2_slgcp")) and stray:
                faults.append(f"{path}: {master} outside its wrapper, such as {stray[0]}")
        masters = Counter(cell for cell, _ in instances)
        fills = sum(count for cell, count in masters.items() if cell.startswith("sg13g2_fill"))
        if not with_supplies and fills:
            faults.append(f"{path}: {fills} fill cells in the plain netlist")
        print(f"check_netlist: {path}: {len(instances)} instances, {fills} fill cells, supply ports "
              f"{'kept' if with_supplies else 'left out'}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_netlist: {len(faults)} faults")
        sys.exit(1)
    symbols, gates = (count for _, _, count in SYMBOL_STORES[args.symbol_macro])
    print(f"check_netlist: 6 node and {symbols} symbol memories, {gates} clock gates and 2 root buffers in their "
          "wrappers, and the spare flops' clock gate")


if __name__ == "__main__":
    main()
