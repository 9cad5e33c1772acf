#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py  Scan chain trace and shift simulation of a netlist
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

CHAINS = 8
CHAIN_CLOCK = ["core_clk"] * 7 + ["ring_clk"]

BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
MACRO_CORES = {
    "RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}

        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        start = text.index(");", text.index("module ")) + 2
        body = text[start:text.rindex("endmodule")]

        for statement in body.split(";"):
            match = ASSIGN.match(statement)
            if match:
                target = net_name(match.group(1))
                source = net_name(match.group(2))
                self.driver[target] = ("assign", source)
                self.loads.setdefault(source, []).append(("assign", target))
                continue
            match = STATEMENT.match(statement)
            if not match or match.group(1) in ("input", "output", "inout", "wire", "reg"):
                continue
            cell, name = match.group(1), net_name(match.group(2))
            self.cells[name] = cell
            pins = {}
            for pin, expression in CONNECTION.findall(match.group(3)):
                if not expression or expression.startswith("{"):
                    continue
                net = net_name(expression)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = pins

    def scan_loads(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        pending = [(net, False)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, inverted))
            for name, pin in self.loads.get(net, []):
                if name == "assign":
                    pending.append((pin, inverted))
                    continue
                cell = self.cells[name]
                if pin == "SCD" and SCAN_FLOP.match(cell):
                    found.append(("flop", name, inverted))
                elif pin == "A" and BUFFER.match(cell):
                    pending.append((self.pins[name]["X"], inverted))
                elif pin == "A" and INVERTER.match(cell):
                    pending.append((self.pins[name]["Y"], not inverted))
        return found

    def clock_source(self, net):
        """The clock port behind a net, through buffers, inverters and clock gates."""
        for _ in range(64):
            if net in ("core_clk", "ring_clk"):
                return net
            name, pin = self.driver.get(net, (None, None))
            if name is None:
                return "undriven " + net
            if name == "assign":
                net = pin
                continue
            cell = self.cells[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pins[name]["A"]
            elif CLOCK_GATE.match(cell):
                net = self.pins[name]["CLK"]
            else:
                return f"{cell} {name}"
        return "no port within 64 cells"


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 3)
            if len(fields) < 3 or fields[0] != "chain":
                continue
            names = [name.replace("\\", "") for name in re.findall(r"\{([^}]*)\}", line)]
            chains[int(fields[1])] = (int(fields[2]), names)
    return chains


def trace_chain(netlist, index, faults):
    flops = []
    inverted = False
    net = f"scan_in[{index}]"
    while True:
        loads = netlist.scan_loads(net)
        if len(loads) != 1:
            targets = ", ".join(target for _, target, _ in loads) or "nothing"
            faults.append(f"chain {index}: after {len(flops)} flops the scan path reaches {targets}")
            return flops, inverted
        kind, target, flipped = loads[0]
        inverted ^= flipped
        if kind == "port":
            if target != f"scan_out[{index}]":
                faults.append(f"chain {index}: ends at {target}")
            return flops, inverted
        if target in flops:
            faults.append(f"chain {index}: loops back to {target}")
            return flops, inverted
        flops.append(target)
        net = netlist.pins[target]["Q"]


def check_structure(netlist, report, spare_prefix):
    faults = []
    traced = {}
    for index in range(CHAINS):
        flops, inverted = trace_chain(netlist, index, faults)
        traced[index] = (len(flops), inverted)

        clocks = {}
        for flop in flops:
            source = netlist.clock_source(netlist.pins[flop]["CLK"])
            clocks[source] = clocks.get(source, 0) + 1
        for source, count in clocks.items():
            if source != CHAIN_CLOCK[index]:
                faults.append(f"chain {index}: {count} flops clocked from {source}, expected {CHAIN_CLOCK[index]}")

        if index not in report:
            faults.append(f"chain {index}: missing from the chain report")
            continue
        length, names = report[index]
        if len(flops) != length or names != flops:
            first = next((i for i, (a, b) in enumerate(zip(names, flops)) if a != b), min(len(names), len(flops)))
            faults.append(f"chain {index}: netlist holds {len(flops)} flops, report {length}, first difference at position {first}")

    # Spare flops stay off the chains until a change uses one, which then joins
    # a chain as the chain report says.
    chained = sum(length for length, _ in traced.values())
    reported = {name for _, names in report.values() for name in names}
    spares = sum(1 for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell) and name.startswith(spare_prefix))
    used = sum(1 for name, cell in netlist.cells.items()
               if SCAN_FLOP.match(cell) and name.startswith(spare_prefix) and name in reported)
    flops = sum(1 for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell) and not name.startswith(spare_prefix))
    if chained != flops + used:
        faults.append(f"{flops + used} scan flops in the netlist, {used} of them used spares, {chained} on chains")
    print(f"structure: {spares - used} spare flops off the chains, {used} used spare flops on them")
    return traced, faults


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def macro_models(design):
    """The kit's models of the design's macros, each after its core model."""
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    with open(design) as handle:
        macros = json.load(handle)["macros"]
    models = []
    for macro in macros:
        core = MACRO_CORES.get(macro[:len("RM_IHPSG13_1P")])
        if core is None:
            print(f"scan_shift: no core model is known for the macro {macro}")
            return None
        if os.path.join(sram, core) not in models:
            models.append(os.path.join(sram, core))
        models.append(os.path.join(sram, f"{macro}.v"))
    return models


def simulate(args, report, out_dir):
    models = macro_models(args.design)
    if models is None:
        return None
    for path in models + [args.cells, args.netlist]:
        if not os.path.isfile(path):
            print(f"scan_shift: {path} is missing")
            return None

    build = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-initial", "unique", "--x-assign", "unique",
        "-DFUNCTIONAL", "--timescale", "1ns/1ps", "-j", str(args.threads),
        "--top-module", "scan_shift_tb", "-Mdir", out_dir, "-o", "scan_shift_tb",
        args.cells, args.clock_gate, *models, args.netlist, args.bench,
    ]
    with open(os.path.join(out_dir, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"scan_shift: the bench did not build, see {out_dir}/build.log")
            return None

    plusargs = [f"+seed={args.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    for index in range(CHAINS):
        length, _ = report.get(index, (-1, []))
        plusargs.append(f"+length{index}={length}")
        plusargs.append(f"+inverted{index}={args.inverted.get(index, 0)}")
    run = subprocess.run([os.path.join(out_dir, "scan_shift_tb"), *plusargs],
                         capture_output=True, text=True, timeout=args.timeout)
    with open(os.path.join(out_dir, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    return run


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitching step")
    parser.add_argument("--cells", required=True, help="cell models written from the Liberty")
    parser.add_argument("--design", default="designs/rsdec.json", help="design description that names the macros")
    parser.add_argument("--clock-gate", default="tb/scan/sg13g2_slgcp_1.sv")
    parser.add_argument("--bench", default="tb/scan/scan_shift_tb.sv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for path in (args.netlist, args.chains, args.design):
        if not os.path.isfile(path):
            print(f"scan_shift: {path} is missing")
            print("SCAN SHIFT FAIL")
            return 1

    # Structure against the chain report
    report = read_report(args.chains)
    netlist = Netlist(args.netlist)
    traced, faults = check_structure(netlist, report, args.spare_prefix)
    args.inverted = {index: int(inverted) for index, (_, inverted) in traced.items()}
    for fault in faults:
        print(f"structure: {fault}")

    # Shift through every chain
    run = simulate(args, report, args.out)
    measured = {}
    passed = False
    if run is not None:
        for line in run.stdout.splitlines():
            match = re.match(r"chain (\d+): (.*)", line)
            if match:
                measured[int(match.group(1))] = match.group(2)
            if line.startswith("BENCH") or line.startswith("run:") or line.startswith("%Error"):
                print(f"bench: {line}")
        lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
        passed = run.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"

    print(f"{'chain':<7}{'clock':<10}{'report':>8}{'netlist':>9}  simulation")
    for index in range(CHAINS):
        length = report.get(index, ("-", []))[0]
        print(f"{index:<7}{CHAIN_CLOCK[index]:<10}{length:>8}{traced[index][0]:>9}  {measured.get(index, 'not run')}")

    if faults or not passed:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
