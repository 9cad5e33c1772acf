#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# trace_compare.py  Port traces of the sky130 and IHP netlists compared
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
IHP_SRAM = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
SKY130_SRAM = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_sram_macros", "verilog",
                           "sky130_sram_1kbyte_1rw1r_32x256_8.v")

MACRO_CORES = {
    "RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}

BENCH = ["rtl/rsdec_pkg.sv", "tb/rsdec_tb.sv"]
HARNESS = ["tb/trace/port_trace.sv", "tb/trace/trace_harness.sv"]


def bench(args):
    """The bench and package of the bench root; the runs' plusargs name their vectors."""
    return [os.path.join(args.bench_root, path) for path in BENCH] + [os.path.abspath(path) for path in HARNESS]

# The IHP netlist drives scan_out from the last flop of each chain, while the
# sky130 reference has no scan and ties it low, so scan_out is recorded but
# not compared.
NOT_COMPARED = {"scan_out": "the sky130 reference has no scan chains and ties scan_out low"}


# -----------------------------------------------------------------------------
# Builds
# -----------------------------------------------------------------------------

def sky130_macro_model(out_dir):
    """The kit's SRAM model with its read and write messages off."""
    with open(SKY130_SRAM) as handle:
        text = handle.read()
    quiet, count = re.subn(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
    if count != 1:
        raise RuntimeError(f"{SKY130_SRAM}: VERBOSE parameter not found")
    path = os.path.join(out_dir, "sky130_sram_1kbyte_1rw1r_32x256_8.v")
    with open(path, "w") as handle:
        handle.write(quiet)
    return path


def sources(kit, args, out_dir):
    if kit == "sky130":
        return [args.sky130_cells, "tb/trace/sky130_fd_sc_hd__sdlclkp_1.sv", sky130_macro_model(out_dir),
                args.sky130, *bench(args)]
    macros = []
    for name in args.macros:
        core = os.path.join(IHP_SRAM, MACRO_CORES.get(name[:len("RM_IHPSG13_1P")], f"core model of {name}"))
        if core not in macros:
            macros.append(core)
        macros.append(os.path.join(IHP_SRAM, f"{name}.v"))
    return [args.ihp_cells, "tb/scan/sg13g2_slgcp_1.sv", *macros, args.ihp, *bench(args)]


def start_build(kit, args):
    out_dir = os.path.join(args.out, kit)
    os.makedirs(out_dir, exist_ok=True)
    files = sources(kit, args, out_dir)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"{kit}: {missing[0]} is missing")
        return None

    command = [
        "verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-initial", "unique", "--x-assign", "unique",
        "-DFUNCTIONAL", "--timescale", "1ns/1ps", "-j", str(args.threads // 2),
        "--top-module", "trace_harness", "-Mdir", out_dir, "-o", "trace_harness", *files,
    ]
    log = open(os.path.join(out_dir, "build.log"), "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), out_dir


def build_both(args):
    """Both benches build side by side, each on half of the threads."""
    builds = {kit: start_build(kit, args) for kit in ("sky130", "ihp")}
    binaries = {}
    for kit, started in builds.items():
        if started is None:
            continue
        process, out_dir = started
        if process.wait() != 0:
            print(f"{kit}: the bench did not build, see {out_dir}/build.log")
            continue
        binaries[kit] = os.path.join(out_dir, "trace_harness")
    return binaries


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def run_name(plusargs):
    # The folder of the vectors is the same for every run of a bench
    return "_".join(word.lstrip("+").replace("=", "_") for word in plusargs.split() if not word.startswith("+cases="))


def simulate(kit, binary, plusargs, args):
    name = run_name(plusargs)
    trace = os.path.join(args.out, kit, f"{name}.trace")
    log = os.path.join(args.out, kit, f"{name}.log")
    if os.path.exists(trace):
        os.remove(trace)
    command = [binary, *plusargs.split(), "+trace_clocks", f"+trace_file={trace}", "+verilator+rand+reset+1"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        output = f"no result after {args.timeout} s\n"
        status = -1
    with open(log, "w") as handle:
        handle.write(output)

    # A run has ended when the bench gave its verdict; a crash or a time-out
    # leaves a trace that cannot be judged.
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    passed = (status == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output
              and "%Error" not in output)
    ended = passed or any(line.startswith("BENCH FAIL") for line in lines)
    verdict = "BENCH PASS" if passed else next((line for line in lines if line.startswith("BENCH FAIL")),
                                               lines[-1] if lines else "no output")
    return (trace if ended and os.path.isfile(trace) else None), passed, verdict


def read_trace(path):
    with open(path) as handle:
        header = handle.readline().split()
        rows = [line.split() for line in handle]
    return header, rows


def first_reset_cycle(header, rows):
    """The first row after which both resets have been seen low."""
    core = header.index("core_rst_n")
    ring = header.index("ring_rst_n")
    seen_core = seen_ring = False
    for number, row in enumerate(rows):
        seen_core |= row[core] == "0"
        seen_ring |= row[ring] == "0"
        if seen_core and seen_ring:
            return number
    return len(rows)


def compare(reference_path, design_path, limit):
    header, reference = read_trace(reference_path)
    design_header, design = read_trace(design_path)
    if header != design_header:
        return None, ["the two traces record different ports"]

    # Outputs before both resets have acted come from the power-up state.
    start = first_reset_cycle(header, reference)
    ports = [index for index, port in enumerate(header) if port != "cycle" and port not in NOT_COMPARED]
    differences = []
    differing_cycles = 0
    for row_reference, row_design in zip(reference[start:], design[start:]):
        changed = [i for i in ports if row_reference[i] != row_design[i]]
        if changed:
            differing_cycles += 1
            if len(differences) < limit:
                values = ", ".join(f"{header[i]} {row_reference[i]}/{row_design[i]}" for i in changed)
                differences.append(f"cycle {row_reference[0]}: {values}")
    if len(reference) != len(design):
        differences.append(f"the traces hold {len(reference)} and {len(design)} cycles")
    if start >= len(reference):
        differences.append("the resets were never seen low")
    summary = {"cycles": max(0, min(len(reference), len(design)) - start), "start": start,
               "ports": len(ports), "differing": differing_cycles}
    return summary, differences


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Port traces of the sky130 and IHP netlists compared")
    parser.add_argument("--sky130", required=True, help="sky130 synthesized netlist")
    parser.add_argument("--ihp", required=True, help="IHP placed or routed netlist")
    parser.add_argument("--sky130-cells", required=True, help="sky130 cell models written from the Liberty")
    parser.add_argument("--ihp-cells", required=True, help="IHP cell models written from the Liberty")
    parser.add_argument("--design", default="designs/rsdec.json",
                        help="design description of the IHP netlist, with its macros and the bench runs")
    parser.add_argument("--run", action="append", help="plusargs of one bench run, instead of the bench's own")
    parser.add_argument("--bench-root", default=".", help="folder of the bench and its package")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--show", type=int, default=10, help="differences printed per run")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in ("out", "bench_root", "sky130", "ihp", "sky130_cells", "ihp_cells"):
        setattr(args, name, os.path.abspath(getattr(args, name)))

    with open(args.design) as handle:
        design = json.load(handle)
    args.macros = design["macros"]
    runs = args.run or design["bench"]["plusargs"]

    binaries = build_both(args)
    if len(binaries) < 2:
        print("TRACE COMPARE FAIL")
        return 1

    # Runs, one simulation per thread
    jobs = [(kit, plusargs) for plusargs in runs for kit in ("sky130", "ihp")]
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        outcomes = dict(zip(jobs, pool.map(lambda job: simulate(job[0], binaries[job[0]], job[1], args), jobs)))

    # Comparison. A run passes only where the bench passes on both netlists, because two
    # netlists that fail alike stop at the same cycle and leave the rest of the run unchecked.
    failed = False
    bench_failures = 0
    print(f"{'run':<30}{'sky130':<8}{'ihp':<8}{'cycles':>8}{'ports':>7}{'differing':>11}")
    for plusargs in runs:
        name = run_name(plusargs)
        reference, design = outcomes[("sky130", plusargs)], outcomes[("ihp", plusargs)]
        verdicts = ["pass" if outcome[1] else "FAIL" for outcome in (reference, design)]
        bench_failures += verdicts.count("FAIL")
        failed |= "FAIL" in verdicts
        if reference[0] is None or design[0] is None:
            print(f"{name:<30}{verdicts[0]:<8}{verdicts[1]:<8}  no complete trace")
            failed = True
            continue

        summary, differences = compare(reference[0], design[0], args.show)
        if reference[2] != design[2]:
            differences.append(f"the bench ended with '{reference[2]}' on sky130 and '{design[2]}' on IHP")
        failed |= summary is None or bool(differences)
        if summary is None:
            print(f"{name:<30}{verdicts[0]:<8}{verdicts[1]:<8}")
        else:
            print(f"{name:<30}{verdicts[0]:<8}{verdicts[1]:<8}{summary['cycles']:>8}{summary['ports']:>7}"
                  f"{summary['differing']:>11}")
        if "FAIL" in verdicts and reference[2] == design[2]:
            print(f"    both: {reference[2]}")
        for line in differences:
            print(f"    {line}")

    print(f"runs: {len(runs)}, bench failures: {bench_failures}")
    for port, reason in NOT_COMPARED.items():
        print(f"not compared: {port}, because {reason}")

    if failed:
        print("TRACE COMPARE FAIL")
        return 1
    print("TRACE COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
