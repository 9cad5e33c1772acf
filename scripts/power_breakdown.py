#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py  Sign-off power by unit, class and clock gate
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

UNITS = ["u_input", "u_reenc", "u_interp", "u_search", "u_output", "u_regs", "u_ring"]
CLASSES = ["clock tree", "clock gates", "flop clock pins", "flop data", "memories",
           "combinational", "spares", "leakage"]
GATE_CELL = "sg13g2_slgcp_1"


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    return path


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def liberty_tokens(path):
    text = open(need(path)).read()
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: unparsed text")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token.strip('"'))
    if position != len(text):
        raise InputError(f"{path}: unparsed text at the end")
    return tokens


def liberty_groups(path):
    """Nested groups as (kind, names, attributes, children)."""
    tokens = liberty_tokens(path)
    index = 0

    def fail(message):
        raise InputError(f"{path}: {message} near token {index} ({' '.join(tokens[index:index + 6])})")

    def group_body():
        nonlocal index
        attributes = {}
        children = []
        while True:
            if index >= len(tokens):
                fail("unterminated group")
            word = tokens[index]
            if word == "}":
                index += 1
                return attributes, children
            if index + 1 >= len(tokens):
                fail("statement cut off")
            if tokens[index + 1] == ":":
                # The kit's memory views end some simple attributes at the line
                # end without a semicolon.
                if index + 2 >= len(tokens) or tokens[index + 2] in "{}();:,":
                    fail("simple attribute without a value")
                attributes[word] = tokens[index + 2]
                index += 4 if tokens[index + 3:index + 4] == [";"] else 3
                continue
            if tokens[index + 1] != "(":
                fail("expected ':' or '('")
            end = index + 2
            arguments = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(tokens[end])
                end += 1
            if end + 1 >= len(tokens):
                fail("statement cut off")
            following = tokens[end + 1]
            if following == "{":
                index = end + 2
                child_attributes, grandchildren = group_body()
                children.append((word, arguments, child_attributes, grandchildren))
            elif following == ";":
                attributes.setdefault(word, arguments)
                index = end + 2
            elif following == "}" or tokens[end + 2:end + 3] in (["("], [":"]):
                attributes.setdefault(word, arguments)
                index = end + 1
            else:
                fail("expected '{' or ';'")

    if len(tokens) < 5 or tokens[0] != "library" or tokens[1] != "(" or tokens[3] != ")" or tokens[4] != "{":
        raise InputError(f"{path}: not a Liberty library")
    index = 5
    attributes, children = group_body()
    if index != len(tokens):
        fail("text after the library")
    return attributes, children


def table_values(group, slew, path):
    _, _, attributes, _ = group
    values = [float(v) for v in " ".join(attributes["values"]).replace(",", " ").split()]
    if "index_1" not in attributes:
        if len(values) != 1:
            raise InputError(f"{path}: power table without index has {len(values)} values")
        return values[0]
    axis = [float(v) for v in " ".join(attributes["index_1"]).replace(",", " ").split()]
    if len(axis) != len(values):
        raise InputError(f"{path}: power table is not one-dimensional")
    if slew <= axis[0]:
        return values[0]
    for k in range(1, len(axis)):
        if slew <= axis[k]:
            share = (slew - axis[k - 1]) / (axis[k] - axis[k - 1])
            return values[k - 1] + share * (values[k] - values[k - 1])
    return values[-1]


WHEN_LITERAL = re.compile(r"^(!?)([A-Za-z_][A-Za-z0-9_]*)$")


def when_literals(when, path):
    literals = []
    for factor in re.split(r"\s*[*&]\s*", when.strip().strip("()").strip()):
        match = WHEN_LITERAL.match(factor.strip())
        if not match:
            raise InputError(f"{path}: when condition '{when}' is not a product of pins")
        literals.append((match.group(2), match.group(1) == "!"))
    return literals


def read_liberty(paths, slew):
    cells = {}
    for path in paths:
        _, children = liberty_groups(path)
        for kind, names, attributes, body in children:
            if kind != "cell":
                continue
            pins = {}
            clock_power = None
            sequential = (any(child[0] in ("ff", "latch", "ff_bank") for child in body)
                          and "clock_gating_integrated_cell" not in attributes)
            clock_pin = None
            for pin_kind, pin_names, pin_attributes, pin_body in body:
                if pin_kind not in ("pin", "bus"):
                    continue
                pins[pin_names[0]] = pin_attributes.get("direction", "")
                if pin_kind == "bus":
                    for child in pin_body:
                        if child[0] == "pin":
                            pins[child[1][0]] = pin_attributes.get("direction", "")
                if pin_kind == "pin" and pin_attributes.get("clock") == "true" and sequential:
                    clock_pin = pin_names[0]
                    clock_power = []
                    for child in pin_body:
                        if child[0] != "internal_power" or "related_pin" in child[2]:
                            continue
                        energy = 0.0
                        for table in child[3]:
                            if table[0] in ("rise_power", "fall_power"):
                                energy += table_values(table, slew, path)
                        when = child[2].get("when", "")
                        clock_power.append((when_literals(when, path) if when else [], energy / 2))
            functions = {}
            for pin_kind, pin_names, pin_attributes, _ in body:
                if pin_kind == "pin" and "function" in pin_attributes:
                    functions[pin_names[0]] = pin_attributes["function"]
            cells[names[0]] = {"pins": pins, "sequential": sequential,
                               "clock_energy": clock_power, "clock_pin": clock_pin,
                               "functions": functions}
    return cells


def is_buffer(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["sequential"]:
        return False
    function = cell["functions"].get(outputs[0], "").replace(" ", "").replace("(", "").replace(")", "")
    return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")


# Netlist

NETLIST_STATEMENT = re.compile(r"(\\\S+\s|[^;])*;", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)\s*(,|$)", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    text = open(need(path)).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.match(r"\s*module\s+\S+\s*\(", text)
    end = text.rfind("endmodule")
    if not header or end < 0 or text[end + 9:].strip():
        raise InputError(f"{path}: not one flat module")
    ports_end = text.index(";", header.end())
    body = text[ports_end + 1:end]
    instances = {}
    position = 0
    for match in NETLIST_STATEMENT.finditer(body):
        if body[position:match.start()].strip():
            raise InputError(f"{path}: unparsed text '{body[position:match.start()].strip()[:60]}'")
        position = match.end()
        statement = match.group()[:-1].strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            raise InputError(f"{path}: assign statements are not followed ('{statement[:60]}')")
        found = INSTANCE.match(statement)
        if not found:
            raise InputError(f"{path}: unparsed statement '{statement[:80]}'")
        cell, name, connections = found.groups()
        pins = {}
        consumed = 0
        for connection in CONNECTION.finditer(connections):
            if connections[consumed:connection.start()].strip():
                raise InputError(f"{path}: unparsed connection in {name}")
            consumed = connection.end()
            pin, net, _ = connection.groups()
            if net is None:
                continue
            pins[pin] = [net_name(part) for part in net.strip("{}").split(",")] if net.startswith("{") else net_name(net)
        if connections[consumed:].strip():
            raise InputError(f"{path}: unparsed connection in {name}")
        instances[net_name(name)] = (cell, pins)
    if body[position:].strip():
        raise InputError(f"{path}: unparsed text at the end of the module")
    return instances


# Sign-off outputs

def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: unparsed line")
            try:
                internal, switching, leakage, total = (float(v) for v in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    activity = {}
    lines = open(need(path)).read().splitlines()
    trailer = 0
    for number, line in enumerate(lines, 1):
        if trailer:
            if trailer > len(ACTIVITY_TRAILER) or line.strip() != ACTIVITY_TRAILER[trailer - 1]:
                raise InputError(f"{path}:{number}: unparsed line")
            trailer += 1
            continue
        match = ACTIVITY.match(line)
        if match:
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line")
        elif line.strip() == ACTIVITY_TRAILER[0]:
            trailer = 2
        else:
            raise InputError(f"{path}:{number}: unparsed line")
    if trailer != len(ACTIVITY_TRAILER) + 1:
        raise InputError(f"{path}: the closing loop is missing or cut off")
    return activity


# Naming

def register_name(instance):
    name = instance.split("$", 1)[0]
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def unit_of(instance, cell, clock_tree):
    if instance.startswith("spare_g"):
        return "spares"
    if instance in clock_tree:
        return "clock tree"
    if cell.startswith("RM_IHPSG13_"):
        return "memories"
    head = instance.split(".", 1)[0]
    return head if head in UNITS else "top"


# Tables

def write_table(out, name, header, rows):
    with open(os.path.join(out, name + ".tsv"), "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(format_cell(value, tsv=True) for value in row) + "\n")


def format_cell(value, tsv=False):
    if isinstance(value, float):
        return f"{value:.6g}" if tsv else f"{value:.3f}"
    return str(value)


def rst_table(title, header, rows, notes=""):
    text = [title, "-" * len(title), ""]
    if notes:
        text += [notes, ""]
    cells = [header] + [[format_cell(value) for value in row] for row in rows]
    widths = [max(len(row[k]) for row in cells) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text.append(rule)
    text.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    text.append(rule)
    for row in cells[1:]:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text += [rule, ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by unit, class and clock gate.")
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--clock-hz", required=True, type=float)
    parser.add_argument("--clock-slew", type=float, default=0.08,
                        help="clock pin slew in ns for the flops' clock pin energy")
    parser.add_argument("--clock-port", default="core_clk")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty, arguments.clock_slew)
        netlist = read_netlist(arguments.netlist)
        rows = read_instances(arguments.instances)
        activity = read_activity(arguments.activity)
    except (InputError, OSError) as error:
        sys.exit(f"power_breakdown: {error}")

    def fail(message):
        sys.exit(f"power_breakdown: {message}")

    for instance, (cell, internal, switching, _) in rows.items():
        if instance not in netlist:
            if internal or switching:
                fail(f"{instance} draws dynamic power but is not in the netlist")
            continue
        if netlist[instance][0] != cell:
            fail(f"{instance} is {cell} in the power table and {netlist[instance][0]} in the netlist")
        if cell not in cells:
            fail(f"{cell} is in no Liberty given")

    missing = [name for name, (cell, pins) in netlist.items() if cell in cells and name not in rows]
    if missing:
        fail(f"{len(missing)} netlist instances are not in the power table, first {missing[0]}")

    def rate(key):
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key]

    clock_toggles = 2 * arguments.clock_hz
    free_clock = rate(arguments.clock_port)[0]
    if abs(free_clock - clock_toggles) > 0.01 * clock_toggles:
        fail(f"{arguments.clock_port} toggles {free_clock:.4g}/s, not twice --clock-hz")

    # Net drivers
    drivers = {}
    for instance, (cell, pins) in netlist.items():
        if cell not in cells:
            if pins:
                fail(f"{cell} of {instance} is in no Liberty given")
            continue
        for pin, net in pins.items():
            direction = cells[cell]["pins"].get(pin)
            if direction is None:
                fail(f"{instance} connects pin {pin}, which {cell} does not have")
            if direction == "output":
                for part in (net if isinstance(net, list) else [net]):
                    drivers[part] = (instance, pin)

    # Clock sources, through buffers and inverters
    clock_tree = {name for name in rows if name.startswith(("clkbuf_", "clkload"))}
    source_of = {}

    def clock_source(net):
        path = []
        while True:
            if net in source_of:
                result = source_of[net]
                break
            if net not in drivers:
                result = ("port", net)
                break
            instance, pin = drivers[net]
            cell = netlist[instance][0]
            if cell == GATE_CELL:
                result = ("gate", instance)
                break
            if not is_buffer(cells[cell]):
                result = ("other", instance)
                break
            clock_tree.add(instance)
            path.append(net)
            input_pin = next(p for p, d in cells[cell]["pins"].items() if d == "input")
            net = netlist[instance][1][input_pin]
        for step in path:
            source_of[step] = result
        return result

    flops = {}
    for instance, (cell, pins) in netlist.items():
        if cell in cells and cells[cell]["sequential"] and not cell.startswith("RM_IHPSG13_"):
            if cells[cell]["clock_energy"] is None:
                fail(f"{cell} has no clock pin power in the Liberty")
            flops[instance] = clock_source(pins[cells[cell]["clock_pin"]])
    for instance, (cell, pins) in netlist.items():
        if cell == GATE_CELL:
            clock_source(pins["CLK"])
        elif cell.startswith("RM_IHPSG13_"):
            for pin in ("A_CLK", "B_CLK"):
                if pin in pins:
                    clock_source(pins[pin])
    roots = defaultdict(int)
    for source in flops.values():
        roots[source[0] if source[0] == "gate" else f"{source[0]} {source[1]}"] += 1
    if any(key.startswith("other") for key in roots):
        fail("a flop clock comes through a cell that is neither buffer nor clock gate: "
             + ", ".join(key for key in roots if key.startswith("other")))

    # Flop clock pin power
    def clock_pin_power(instance):
        cell = netlist[instance][0]
        energy = 0.0
        for literals, edge_energy in cells[cell]["clock_energy"]:
            probability = 1.0
            for pin, inverted in literals:
                duty = rate(f"{instance}.{pin}")[1]
                probability *= (1 - duty) if inverted else duty
            energy += probability * edge_energy
        return energy * 1e-12 * rate(f"{instance}.CLK")[0]

    # Classes and units
    classes = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    flop_dynamic = {}
    flop_clock = {}
    for instance, (cell, internal, switching, leakage) in rows.items():
        unit = unit_of(instance, cell, clock_tree)
        dynamic = internal + switching
        if instance in flops:
            flop_clock[instance] = min(clock_pin_power(instance), internal)
            flop_dynamic[instance] = dynamic
        if instance.startswith("spare_g"):
            kind = "spares"
        elif instance in clock_tree:
            kind = "clock tree"
        elif cell == GATE_CELL:
            kind = "clock gates"
        elif cell.startswith("RM_IHPSG13_"):
            kind = "memories"
        elif instance in flops:
            clock = flop_clock[instance]
            classes["flop clock pins"] += clock
            by_unit[unit]["flop clock pins"] += clock
            kind = "flop data"
            dynamic -= clock
        else:
            kind = "combinational"
        classes[kind] += dynamic
        by_unit[unit][kind] += dynamic
        classes["leakage"] += leakage
        by_unit[unit]["leakage"] += leakage

    os.makedirs(arguments.out, exist_ok=True)
    total = sum(classes.values())
    milli = 1e3
    sections = []

    header = ["class", "mW", "share %"]
    table = [[kind, classes[kind] * milli, 100 * classes[kind] / total] for kind in CLASSES]
    table.append(["total", total * milli, 100.0])
    write_table(arguments.out, "classes", header, table)
    sections.append(rst_table("Power by class", header, table))

    unit_names = UNITS + ["top", "memories", "spares", "clock tree"]
    header = ["unit"] + CLASSES + ["total"]
    table = []
    for unit in unit_names:
        values = [by_unit[unit][kind] * milli for kind in CLASSES]
        table.append([unit] + values + [sum(values)])
    if set(by_unit) - set(unit_names):
        fail("instances outside the known units: " + ", ".join(sorted(set(by_unit) - set(unit_names))))
    write_table(arguments.out, "units", header, table)
    sections.append(rst_table("Power by unit and class (mW)", header, table))

    # Clock tree by branch
    branches = defaultdict(lambda: [0, 0.0])
    for instance in clock_tree:
        cell, pins = netlist[instance]
        output = next((net for pin, net in pins.items() if cells[cell]["pins"].get(pin) == "output"), None)
        source = clock_source(output) if output else ("port", "none")
        branch = "behind clock gates" if source[0] == "gate" else f"from {source[1]}"
        branches[branch][0] += 1
        branches[branch][1] += rows[instance][1] + rows[instance][2]
    header = ["branch", "cells", "mW"]
    table = [[branch, count, power * milli] for branch, (count, power) in sorted(branches.items())]
    write_table(arguments.out, "clock_branches", header, table)
    sections.append(rst_table("Clock tree by branch", header, table))

    # Gating by unit
    header = ["unit", "flops", "gated", "gated %", "ungated flops mW"]
    table = []
    for unit in unit_names:
        members = [f for f in flops if unit_of(f, netlist[f][0], clock_tree) == unit]
        gated = [f for f in members if flops[f][0] == "gate"]
        ungated_power = sum(flop_dynamic[f] for f in members if flops[f][0] != "gate")
        if members:
            table.append([unit, len(members), len(gated), 100 * len(gated) / len(members), ungated_power * milli])
    write_table(arguments.out, "gating", header, table)
    sections.append(rst_table("Flops behind clock gates", header, table))

    # Clock gates
    groups = defaultdict(list)
    for flop, source in flops.items():
        if source[0] == "gate":
            groups[source[1]].append(flop)
    header = ["clock gate", "register group", "flops", "GATE duty", "GCLK/CLK", "flops mW"]
    table = []
    for gate in sorted(name for name, (cell, _) in netlist.items() if cell == GATE_CELL):
        members = groups.get(gate, [])
        names = defaultdict(int)
        for flop in members:
            names[register_name(flop)] += 1
        listed = sorted(names, key=lambda n: -names[n])
        label = ", ".join(listed[:2]) + (f" and {len(listed) - 2} more" if len(listed) > 2 else "")
        clock_rate = rate(f"{gate}.CLK")[0]
        table.append([gate, label or "(none)", len(members), rate(f"{gate}.GATE")[1],
                      rate(f"{gate}.GCLK")[0] / clock_rate if clock_rate else 0.0,
                      sum(flop_dynamic[f] for f in members) * milli])
    write_table(arguments.out, "clock_gates", header, table)
    sections.append(rst_table("Clock gates", header, table))

    # Memories
    header = ["memory", "port", "MEN duty", "WEN duty", "REN duty", "internal mW", "switching mW", "leakage mW"]
    table = []
    for memory in sorted(name for name, (cell, _) in netlist.items() if cell.startswith("RM_IHPSG13_")):
        cell, internal, switching, leakage = rows[memory]
        for port in ("A", "B"):
            if f"{port}_MEN" not in cells[cell]["pins"]:
                continue
            table.append([memory, port] + [rate(f"{memory}.{port}_{pin}")[1] for pin in ("MEN", "WEN", "REN")]
                         + ([internal * milli, switching * milli, leakage * milli] if port == "A" else ["", "", ""]))
    write_table(arguments.out, "memories", header, table)
    sections.append(rst_table("Memories", header, table))

    # Ungated registers
    registers = defaultdict(list)
    for flop, source in flops.items():
        if source[0] != "gate" and not flop.startswith("spare_g"):
            registers[register_name(flop)].append(flop)
    header = ["register", "flops", "mW", "clock pin mW", "load duty mean", "load duty max", "gating estimate mW"]
    table = []
    for name, members in registers.items():
        duties = [rate(f"{flop}.Q")[0] / arguments.clock_hz for flop in members]
        clock = sum(flop_clock[f] for f in members)
        table.append([name, len(members), sum(flop_dynamic[f] for f in members) * milli, clock * milli,
                      sum(duties) / len(duties), max(duties), clock * (1 - max(duties)) * milli])
    table.sort(key=lambda row: -row[2])
    write_table(arguments.out, "ungated_registers", header, table)
    sections.append(rst_table("Ungated registers", header, table[:25]))

    with open(os.path.join(arguments.out, "summary.rst"), "w") as handle:
        handle.write("\n".join(sections))
    print(f"power_breakdown: {len(rows)} instances, {len(flops)} flops, {total * milli:.3f} mW, "
          f"clock roots {dict(roots)}, tables in {arguments.out}")


if __name__ == "__main__":
    main()
