#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gating_equivalence.py  Register equivalence across added clock gates
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
UNGATE = ROOT / "scripts" / "ungate_clocks.py"

# The evaluators and the locator hold only in the search unit, whose timing of
# scan_load, scan_step, meta_load and stage_valid their gates rely on.
UNITS = [
    "rsdec_regs",
    "rsdec_output",
    "rsdec_input",
    "rsdec_reenc",
    "rsdec_interp",
    "rsdec_search_rank",
    "rsdec_search_result",
    "rsdec_search",
]

# The clock gate stands in as a box, and ungate_clocks.py turns it into enables
GATE_BOX = """\
(* blackbox *)
module rsdec_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);
endmodule
"""

# Inputs held in functional mode
HELD = {"scan_en": 0}


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT).returncode
    return status


def sources(rtl):
    files = [rtl / "rsdec_pkg.sv", rtl / "kit" / "ihp" / "rsdec_sync.sv"]
    files += sorted(path for path in rtl.glob("*.sv") if path.name not in ("rsdec_pkg.sv", "rsdec.sv"))
    return [str(path) for path in files]


def evaluator_count(rtl):
    found = re.search(r"localparam\s+int\s+N_EVAL\s*=\s*(\d+)\s*;", (rtl / "rsdec_pkg.sv").read_text())
    if not found:
        sys.exit(f"no evaluator count in {rtl / 'rsdec_pkg.sv'}")
    return int(found.group(1))


def elaborate(unit, version, rtl, folder):
    box = folder / "clock_gate_box.sv"
    box.write_text(GATE_BOX)
    flat = folder / f"{version}_flat.il"
    read = " ".join(sources(rtl))

    # Units with an evaluator count take the package's, as the block does
    parameter = ""
    if re.search(r"parameter\s+int\s+N_EVAL", (rtl / f"{unit}.sv").read_text()):
        parameter = f"-G N_EVAL={evaluator_count(rtl)} "
    script = (
        f"read_slang {parameter}{read} {box} --top {unit}; hierarchy -top {unit}; proc; flatten; "
        f"memory; opt_clean; write_rtlil {flat}"
    )
    if run(["yosys", "-q", "-p", script], folder / f"{version}_read.log") != 0:
        sys.exit(f"{unit}: {version} RTL does not elaborate (see {folder}/{version}_read.log)")

    # Gates to enables, then every register made an output
    module = folder / f"{version}.il"
    ports = folder / f"{version}_ports.json"
    ports.unlink(missing_ok=True)
    plain = folder / f"{version}_plain.json"
    script = (
        f"delete t:rsdec_clock_gate; opt_clean; check -assert; rename {unit} {version}; write_json {plain}; "
        f"expose -dff; write_rtlil {module}; write_json {ports}"
    )
    log = folder / f"{version}_ungate.log"
    os.environ["UNGATE_COMMANDS"] = script
    if run(["yosys", str(flat), "-y", str(UNGATE)], log) != 0 or not ports.exists():
        sys.exit(f"{unit}: {version} clock gates not converted (see {log})")
    moved = [line for line in log.read_text().splitlines() if line.startswith("ungate_clocks:")]
    netlist = json.loads(ports.read_text())["modules"][version]
    plain_module = json.loads(plain.read_text())["modules"][version]
    outputs = plain_module["ports"]
    stored = set()
    for cell in plain_module["cells"].values():
        if cell["type"] in ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"):
            stored.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    found = {}
    for name, port in netlist["ports"].items():
        if name not in outputs or (port["direction"] == "output" and set(outputs[name]["bits"]) <= stored):
            kind = "register"
        else:
            kind = port["direction"]
        found[name] = (kind, len(port["bits"]))
    return found, moved


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def write_miter(unit, reference, current, folder, only=None):
    inputs = sorted(name for name, (direction, _) in reference.items() if direction == "input")
    compared = sorted(name for name, (direction, _) in reference.items() if direction != "input")
    current_inputs = sorted(name for name, (direction, _) in current.items() if direction == "input")
    ports = [name for name in inputs if not name.startswith("seed")]
    if ports != [name for name in current_inputs if not name.startswith("seed")]:
        sys.exit(f"{unit}: input ports differ between the versions")
    unpaired = sorted(set(compared) ^ {name for name, (d, _) in current.items() if d != "input"})
    if unpaired:
        sys.exit(f"{unit}: registers or outputs without a partner: {' '.join(unpaired)}")
    for name in compared:
        if reference[name] != current[name]:
            sys.exit(f"{unit}: {name} differs in width")
    for name in ("clk", "rst_n", "seeding"):
        if name not in inputs:
            sys.exit(f"{unit}: no input {name}")
    seeds = sorted(set(inputs + current_inputs) - set(ports) - {"seeding"})
    widths = {name: width for name, (_, width) in list(reference.items()) + list(current.items())}
    free = [name for name in ports if name not in HELD and name not in ("rst_n", "seeding")]

    lines = ["module miter ("]
    declared = [f"    input  logic [{widths[name] - 1}:0] {identifier(name)}" for name in free + ["rst_n"] + seeds]
    lines.append(",\n".join(declared + ["    output logic different"]))
    lines.append(");")
    lines.append("")
    lines.append("    // Seed in the first cycle, reset in the second, then free")
    lines.append("    logic [1:0] phase = 2'd0;")
    lines.append("    logic       seeding;")
    lines.append("    logic       reset_n;")
    lines.append("")
    lines.append("    always_ff @(posedge clk) begin")
    lines.append("        if (phase != 2'd2) begin")
    lines.append("            phase <= phase + 2'd1;")
    lines.append("        end")
    lines.append("    end")
    lines.append("")
    lines.append("    assign seeding = (phase == 2'd0);")
    lines.append("    assign reset_n = rst_n & (phase == 2'd2);")
    lines.append("")
    for index, name in enumerate(compared):
        width = reference[name][1]
        lines.append(f"    logic [{width - 1}:0] reference_{index};")
        lines.append(f"    logic [{width - 1}:0] current_{index};")
    lines.append("")
    for version, design in (("reference", reference), ("current", current)):
        connections = []
        for name in sorted(name for name, (direction, _) in design.items() if direction == "input"):
            if name in HELD:
                value = f"1'b{HELD[name]}"
            elif name == "rst_n":
                value = "reset_n"
            else:
                value = identifier(name)
            connections.append(f"        .{identifier(name)}({value})")
        connections += [f"        .{identifier(name)}({version}_{index})" for index, name in enumerate(compared)]
        lines.append(f"    {version} u_{version} (")
        lines.append(",\n".join(connections))
        lines.append("    );")
        lines.append("")
    asserted = [index for index, name in enumerate(compared) if only is None or re.search(only, name)]
    if not asserted:
        sys.exit(f"{unit}: no register matches {only}")
    terms = " |\n        ".join(f"(reference_{index} != current_{index})" for index in asserted)
    lines.append("    // Registers start unequal, and are equal from the seeded cycle on")
    lines.append(f"    assign different = (phase != 2'd0) & (\n        {terms});")
    lines.append("")
    lines.append("`ifdef FORMAL")
    lines.append("    always_comb begin")
    lines.append("        if (phase != 2'd0) begin")
    for index in asserted:
        lines.append(f"            assert (reference_{index} == current_{index});")
    lines.append("        end")
    lines.append("    end")
    lines.append("`endif")
    lines.append("")
    lines.append("endmodule")
    text = "\n".join(lines) + "\n"
    (folder / "miter.sv").write_text(text)
    checked = {}
    for number, line in enumerate(text.splitlines(), 1):
        found = re.match(r"\s+assert \(reference_(\d+) ==", line)
        if found:
            checked[number] = compared[int(found.group(1))]
    (folder / "compared.txt").write_text("".join(f"{reference[name][0]:9s} {name}\n" for name in compared))
    return compared, checked


def write_job(folder, engine, depth):
    solver = {"pdr": "abc pdr", "induction": "smtbmc yices"}[engine]
    job = f"""\
[options]
mode prove
depth {depth}

[engines]
{solver}

[script]
read_rtlil reference.il
read_rtlil current.il
read_verilog -formal -sv miter.sv
prep -top miter
flatten

[files]
{folder / "reference.il"}
{folder / "current.il"}
{folder / "miter.sv"}
"""
    (folder / f"{engine}.sby").write_text(job)


def prove_sby(folder, engine, depth, timeout, checked):
    write_job(folder, engine, depth)
    log = folder / f"{engine}.log"
    status = run(["timeout", str(timeout), "sby", "-f", f"{engine}.sby"], log, cwd=folder)
    text = log.read_text()
    summary = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    result = summary[-1] if summary else ("TIMEOUT" if status == 124 else "ERROR")
    notes = []
    for line in text.splitlines():
        found = re.search(r"summary:\s+failed assertion .* at miter\.sv:(\d+)\.\S*( step \d+)?", line)
        if found:
            notes.append(f"differs{found.group(2) or ''}: {checked.get(int(found.group(1)), '?')}")
        elif "counterexample trace" in line:
            notes.append(line.split("summary: ", 1)[1])
    return result, notes


# The induction inside dprove gives up on a candidate after 1000 conflicts.
# The locator's stage registers need more, because their equality with the
# reference runs through its GF(2^8) products, so a first pass of signal
# correspondence takes a higher limit.
CONFLICT_LIMIT = 100000


def prove_correspondence(folder, timeout):
    # One AIG of the miter with every register starting at zero, then signal
    # correspondence and induction, with a property check on what is left
    script = (
        f"read_rtlil {folder / 'reference.il'}; read_rtlil {folder / 'current.il'}; "
        f"read_verilog -sv {folder / 'miter.sv'}; hierarchy -top miter; flatten; proc; "
        f"async2sync; techmap; opt -fast; dffunmap; setundef -zero; setundef -init -zero; opt_clean; "
        f"aigmap; write_aiger -map {folder / 'miter.aim'} {folder / 'miter.aig'}"
    )
    if run(["yosys", "-q", "-p", script], folder / "aig.log") != 0:
        return "ERROR", [f"no AIG (see {folder / 'aig.log'})"]
    log = folder / "dprove.log"
    command = ["timeout", str(timeout), "yosys-abc", "-c",
               f"read_aiger {folder / 'miter.aig'}; print_stats; scorr -v -C {CONFLICT_LIMIT}; print_stats; "
               f"dprove -v -G 200000000"]
    status = run(command, log, cwd=folder)
    text = log.read_text()
    verdict = re.findall(r"Networks are (equivalent|NOT EQUIVALENT|not equivalent|UNDECIDED)", text)

    # With no register left, dprove runs a combinational check, which states
    # its answer in other words
    if "The network has no latches. Running CEC." in text:
        answer = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b", text.split("Running CEC.", 1)[1], re.M)
        verdict = [{"UNSATISFIABLE": "equivalent", "SATISFIABLE": "NOT EQUIVALENT", "UNDECIDED": "UNDECIDED"}[word]
                   for word in answer[:1]]
    if not verdict:
        return ("TIMEOUT" if status == 124 else "ERROR"), []
    if verdict[-1] == "equivalent":
        return "PASS", []
    if verdict[-1] == "UNDECIDED":
        return "UNDECIDED", [line.strip() for line in text.splitlines() if re.match(r"(Latch-corr|K-step|Fraiging)", line)][-3:]
    return "FAIL", [line.strip() for line in text.splitlines() if "not equivalent" in line.lower() or "asserted in frame" in line]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", default="5ccc9b5")
    parser.add_argument("--reference-rtl", help="RTL folder taken as the reference instead of the commit")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--only", help="assert only the registers whose names match, for two versions that differ there alone")
    parser.add_argument("--build", default=str(ROOT / "build" / "gating"))
    parser.add_argument("--engine", choices=["correspondence", "pdr", "induction"], default="correspondence")
    parser.add_argument("--depth", type=int, default=20)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("units", nargs="*", default=UNITS)
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    if arguments.reference_rtl:
        reference_rtl = Path(arguments.reference_rtl).resolve()
    else:
        extracted = build / "reference"
        extracted.mkdir(parents=True, exist_ok=True)
        archive = subprocess.run(["git", "-C", str(ROOT), "archive", arguments.reference, "rtl"],
                                 check=True, capture_output=True).stdout
        subprocess.run(["tar", "-x", "-C", str(extracted)], input=archive, check=True)
        reference_rtl = extracted / "rtl"

    failed = 0
    for unit in arguments.units:
        folder = build / unit
        folder.mkdir(parents=True, exist_ok=True)
        reference, reference_moved = elaborate(unit, "reference", reference_rtl, folder)
        current, current_moved = elaborate(unit, "current", Path(arguments.rtl).resolve(), folder)
        compared, checked = write_miter(unit, reference, current, folder, arguments.only)

        started = time.monotonic()
        if arguments.engine in ("pdr", "induction"):
            result, notes = prove_sby(folder, arguments.engine, arguments.depth, arguments.timeout, checked)
        else:
            result, notes = prove_correspondence(folder, arguments.timeout)
        seconds = time.monotonic() - started
        print(f"{unit:22s} {arguments.engine:14s} {result:9s} {len(compared):4d} signals {seconds:7.0f} s  "
              f"reference {reference_moved[0].split(': ', 1)[1]}; current {current_moved[0].split(': ', 1)[1]}")
        for note in notes:
            print("    " + note)
        sys.stdout.flush()
        if result != "PASS":
            failed += 1

    print(f"gating equivalence: {len(arguments.units) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
