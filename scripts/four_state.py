#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# four_state.py  Four-state runs of the RTL and the netlist
# -----------------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys

MACRO_CORES = {
    "RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}


def kit_models(design_macros):
    """The models of the design's macros, each after its core, and the cell libraries."""
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    macros = []
    for name in design_macros:
        core = os.path.join(sram, MACRO_CORES.get(name[:len("RM_IHPSG13_1P")], f"core model of {name}"))
        if core not in macros:
            macros.append(core)
        macros.append(os.path.join(sram, f"{name}.v"))
    libraries = [os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v")]
    return macros, libraries


def write_list(path, sources, libraries, defines):
    with open(path, "w") as handle:
        for define in defines:
            handle.write(f"+define+{define}\n")
        for source in sources:
            handle.write(source + "\n")
        for library in libraries:
            handle.write(f"-v {library}\n")


def run(name, sources, libraries, defines, args):
    missing = [path for path in sources + libraries if not os.path.isfile(path)]
    if missing:
        print(f"{name}: {missing[0]} is missing")
        return False

    file_list = os.path.join(args.out, f"{name}.f")
    log = os.path.join(args.out, f"{name}.log")
    write_list(file_list, sources, libraries, defines)
    try:
        status = subprocess.run([args.simulator, file_list, args.top, log], timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"{name}: no result after {args.timeout} s")
        return False

    with open(log, errors="replace") as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    bench = [line for line in lines if line.startswith(("run:", "BENCH"))]
    failures = [line for line in bench if line.startswith("BENCH FAIL")]
    for line in bench:
        if not line.startswith("BENCH FAIL") or line in failures[-8:]:
            print(f"{name}: {line}")

    passed = status == 0 and not failures and bool(bench) and bench[-1] == "BENCH PASS"
    print(f"{name}: {'pass' if passed else 'FAIL'} (exit {status}, log {log})")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Four-state runs of the RTL and the netlist")
    parser.add_argument("--design", default="designs/rsdec.json")
    parser.add_argument("--netlist", help="gate-level netlist, run after the RTL")
    parser.add_argument("--bench", default="tb/four_state/four_state_tb.sv")
    parser.add_argument("--top", default="four_state_tb")
    parser.add_argument("--simulator", default="tools/four_state.sh")
    parser.add_argument("--substitute", action="append", default=[], metavar="FILE=COPY",
                        help="run the RTL with COPY in place of FILE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    with open(args.design) as handle:
        design = json.load(handle)
    rtl = design["files"]
    for entry in args.substitute:
        original, copy = entry.split("=", 1)
        if original not in rtl:
            print(f"four_state: {original} is not a source of the design")
            print("FOUR STATE FAIL")
            return 1
        rtl[rtl.index(original)] = copy

    # The design's defines select its RTL, which the netlist already holds.
    macros, libraries = kit_models(design["macros"])
    results = [run("rtl", rtl + macros + [args.bench], libraries, design.get("defines", []), args)]
    if args.netlist:
        results.append(run("netlist", macros + [args.netlist, args.bench], libraries, [], args))

    if all(results):
        print("FOUR STATE PASS")
        return 0
    print("FOUR STATE FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
