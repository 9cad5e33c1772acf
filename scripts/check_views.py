#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py  Hand-off SDC and Liberty against the layout
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_timing(path):
    """Rows of port_timing.tcl: clocks, worst slacks, port slacks and slews."""
    timing = {"clocks": {}, "worst": {}, "ports": {}, "directions": {}, "slews": {}}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if words[0] == "corner":
            timing["corner"] = words[1]
        elif words[0] == "clock":
            timing["clocks"][words[1]] = float(words[2])
        elif words[0] == "worst":
            timing["worst"][words[1]] = float(words[2])
        elif words[0] == "port":
            name, direction, check, clock, slack = words[1:]
            timing["ports"][(name, check, clock)] = float(slack)
            timing["directions"][name] = direction
        elif words[0] == "slew":
            timing["slews"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "end":
            ended = True
        else:
            sys.exit(f"check_views: {path}:{number}: unparsed line")
    if not ended or len(timing["worst"]) != 2:
        sys.exit(f"check_views: {path} is cut short")
    return timing


def tokens(text):
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def read_cell(path):
    """The library group and the one cell group of a Liberty view."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    words = tokens(text)
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(words):
            word = words[position]
            if word == "}":
                position += 1
                return node
            name = word
            position += 1
            if words[position] == ":":
                node["attributes"][name] = words[position + 1].strip('"')
                position += 2
                if words[position] == ";":
                    position += 1
            elif words[position] == "(":
                close = words.index(")", position)
                arguments = [w.strip('"') for w in words[position + 1:close] if w != ","]
                position = close + 1
                if position < len(words) and words[position] == "{":
                    position += 1
                    child = group()
                    child["kind"] = name
                    child["arguments"] = arguments
                    node["groups"].append(child)
                else:
                    node["attributes"].setdefault(name, arguments)
                    if position < len(words) and words[position] == ";":
                        position += 1
            else:
                sys.exit(f"check_views: {path}: unparsed word {word}")
        return node

    library = group()["groups"][0]
    templates = {g["arguments"][0]: g for g in library["groups"] if g["kind"] == "lu_table_template"}
    cells = [g for g in library["groups"] if g["kind"] == "cell"]
    if len(cells) != 1:
        sys.exit(f"check_views: {path} holds {len(cells)} cells, not one")
    return library, templates, cells[0]


def read_liberty(path):
    """The block's pins, each with its timing groups and their tables."""
    library, templates, cell = read_cell(path)
    members = []
    for item in cell["groups"]:
        members += [item] if item["kind"] == "pin" else [g for g in item["groups"] if item["kind"] == "bus"]
    pins = {}
    for pin in members:
        if pin["kind"] != "pin":
            continue
        arcs = []
        for timing in pin["groups"]:
            if timing["kind"] != "timing":
                continue
            tables = {}
            for table in timing["groups"]:
                template = templates.get(table["arguments"][0]) if table["arguments"] else None
                indices = []
                if template:
                    for key in ("index_1", "index_2"):
                        if key in template["attributes"]:
                            indices.append([float(v) for v in template["attributes"][key][0].split(",")])
                values = [[float(v) for v in row.split(",")] for row in table["attributes"]["values"]]
                tables[table["kind"]] = (indices, values, template["attributes"] if template else {})
            arcs.append({"attributes": timing["attributes"], "tables": tables})
        pins[pin["arguments"][0]] = {"capacitance": float(pin["attributes"].get("capacitance", 0.0)), "arcs": arcs,
                                     "attributes": pin["attributes"]}
    return pins


def read_die(path):
    """Width and height of a DEF's die box in microns."""
    units = box = None
    with open(path) as layout:
        for line in layout:
            match = re.match(r"UNITS DISTANCE MICRONS ([0-9]+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) ;\s*$", line)
            if match:
                box = [int(value) for value in match.groups()]
            elif line.startswith("DIEAREA"):
                sys.exit(f"check_views: {path}: unparsed die line: {line.strip()}")
            if line.startswith("COMPONENTS"):
                break
    if units is None or box is None:
        sys.exit(f"check_views: {path} gives no {'distance units' if units is None else 'die box'}")
    return Decimal(box[2] - box[0]) / units, Decimal(box[3] - box[1]) / units


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            x0, x1 = points[index], points[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def lookup(table, transitions, load):
    """A table's value at the given transitions, by variable, and load."""
    indices, values, template = table
    if not indices:
        return values[0][0]
    wanted = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable is None:
            break
        if "capacitance" in variable:
            wanted.append(load)
        elif variable in transitions:
            wanted.append(transitions[variable])
        else:
            sys.exit(f"check_views: table variable {variable} is not known")
    if len(indices) == 1:
        return interpolate(indices[0], values[0], wanted[0])
    rows = [interpolate(indices[1], row, wanted[1]) for row in values]
    return interpolate(indices[0], rows, wanted[0])


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def signoff_worst(path):
    """Worst setup and hold slack of a sign-off timing session."""
    worst = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "worst":
            worst["setup" if words[1] == "max" else "hold"] = float(words[2])
    if len(worst) != 2:
        sys.exit(f"check_views: {path} gives no worst slacks")
    return worst


def check_sdc(args):
    reference = read_timing(args.reference)
    handoff = read_timing(args.handoff)
    faults = []
    if args.signoff:
        recorded = signoff_worst(args.signoff)
        for check in ("setup", "hold"):
            if abs(reference["worst"][check] - recorded[check]) > args.limit:
                faults.append(f"worst {check} of the committed constraints is {reference['worst'][check]:.4f} ns here "
                              f"and {recorded[check]:.4f} ns in sign-off")
    for check in ("setup", "hold"):
        if abs(handoff["worst"][check] - reference["worst"][check]) > args.limit:
            faults.append(f"worst {check}: {handoff['worst'][check]:.4f} ns against {reference['worst'][check]:.4f} ns")
    rows = []
    for key in sorted(set(reference["ports"]) | set(handoff["ports"])):
        if key not in reference["ports"] or key not in handoff["ports"]:
            faults.append(f"{key[0]} {key[1]} on {key[2]} is timed by one constraint set only")
            continue
        rows.append((" ".join(key), reference["ports"][key], handoff["ports"][key]))
        if abs(rows[-1][2] - rows[-1][1]) > args.port_limit:
            faults.append(f"{rows[-1][0]}: {rows[-1][2]:.4f} ns against {rows[-1][1]:.4f} ns")
    if not rows:
        faults.append("no port slack was compared")
        return faults
    largest = max(rows, key=lambda row: abs(row[2] - row[1]))
    recorded_text = ""
    if args.signoff:
        recorded_text = f" (sign-off {recorded['setup']:.4f} / {recorded['hold']:.4f} ns)"
    print(f"check_views: {args.label}: worst setup {reference['worst']['setup']:.4f} / {handoff['worst']['setup']:.4f} ns, "
          f"worst hold {reference['worst']['hold']:.4f} / {handoff['worst']['hold']:.4f} ns (committed / hand-off)"
          f"{recorded_text}; {len(rows)} port slacks, largest difference "
          f"{1000 * abs(largest[2] - largest[1]):.1f} ps ({largest[0]})")
    if args.layout:
        correlation(args, reference, recorded if args.signoff else reference["worst"])
    return faults


def correlation(args, reference, worst):
    """The layout tool's slacks of the committed constraints, printed and not bounded."""
    layout = read_timing(args.layout)
    if layout["clocks"] != reference["clocks"]:
        sys.exit(f"check_views: {args.layout} times other clocks than {args.reference}")
    against = "sign-off" if args.signoff else "the open timer"
    setup = 1000 * (layout["worst"]["setup"] - worst["setup"])
    hold = 1000 * (layout["worst"]["hold"] - worst["hold"])
    common = set(layout["ports"]) & set(reference["ports"])
    if not common:
        sys.exit(f"check_views: {args.layout} and {args.reference} have no port slack in common")
    ports = [(1000 * (layout["ports"][key] - reference["ports"][key]), " ".join(key)) for key in sorted(common)]
    largest = max(ports, key=lambda port: abs(port[0]))
    alone = len(set(layout["ports"]) ^ set(reference["ports"]))
    print(f"check_views: {args.label}: layout tool's correlation, worst setup {layout['worst']['setup']:.4f} ns "
          f"({setup:+.1f} ps on {against}), worst hold {layout['worst']['hold']:.4f} ns ({hold:+.1f} ps), "
          f"largest port difference {largest[0]:+.1f} ps ({largest[1]}) on the open timer, "
          f"{len(ports)} port slacks compared, {alone} timed by one timer only")


def liberty_figures(arcs, slews, data_slew, load):
    """setup, hold, max and min delay of a port at the flat block's slews, by clock."""
    figures = {}
    for arc in arcs:
        attributes = arc["attributes"]
        clock = attributes.get("related_pin")
        kind = attributes.get("timing_type", "combinational")
        if kind.startswith(("setup", "recovery")):
            figure = "setup"
        elif kind.startswith(("hold", "removal")):
            figure = "hold"
        elif kind in ("rising_edge", "falling_edge"):
            figure = "min" if "sdf_cond" in attributes else "max"
        else:
            continue
        names = ("rise_constraint", "fall_constraint") if figure in ("setup", "hold") else ("cell_rise", "cell_fall")
        if clock not in slews:
            sys.exit(f"check_views: the flat block gives no slew of {clock}")
        clock_slew = slews[clock][1 if "falling" in kind else 0]
        values = []
        for name in names:
            if name not in arc["tables"]:
                continue
            transitions = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew}
            if data_slew is not None:
                transitions["constrained_pin_transition"] = data_slew[0 if name.startswith("rise") else 1]
            values.append(lookup(arc["tables"][name], transitions, load))
        if not values:
            continue
        value = min(values) if figure == "min" else max(values)
        key = (figure, clock)
        figures[key] = min(figures[key], value) if figure == "min" and key in figures else max(figures.get(key, value), value)
    return figures


def read_constraints(path):
    """Ports that a set_max_delay starts from, the cell delay derates and the output load."""
    ports = set()
    derates = {"early": 1.0, "late": 1.0}
    load = None
    for line in open(path):
        match = re.match(r"set_load ([0-9.]+) \[all_outputs\]\s*$", line)
        if match:
            load = float(match.group(1))
        match = re.match(r"set_timing_derate -(early|late) ([0-9.]+) -cell_delay\s*$", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
        if line.startswith("set_max_delay"):
            match = re.search(r"-from \[get_ports \{?([^}\]]*)\}?\]", line)
            if match:
                ports.update(match.group(1).split())
    if load is None:
        sys.exit(f"check_views: {path} sets no load on the outputs")
    return ports, derates, load


def check_liberty(args):
    flat = read_timing(args.flat)
    pins = read_liberty(args.liberty)
    bounded, derates, load = read_constraints(args.sdc)
    faults = []
    compared = []
    for (name, check, clock), slack in sorted(flat["ports"].items()):
        if clock not in flat["clocks"]:
            continue
        # A port under set_max_delay is bounded by the exception in the flat
        # block, while the view holds it to its clock's edge.
        if name in bounded:
            continue
        period = flat["clocks"][clock]
        output = flat["directions"][name] == "output"
        # Port delays are zero at the clock pins and the uncertainty is zero,
        # so each slack gives the view's figure directly.
        if output:
            figure, value = ("max", period - slack) if check == "setup" else ("min", slack)
        else:
            figure, value = ("setup", period - slack) if check == "setup" else ("hold", -slack)
        # The view's output tables count the port's own wire, which stands as
        # the pin's capacitance, into the load.
        pin = pins.get(name, {"capacitance": 0.0, "arcs": []})
        data_slew = None if output else flat["slews"].get(name)
        if not output and data_slew is None:
            faults.append(f"{name}: the flat block gives no slew")
            continue
        view = liberty_figures(pin["arcs"], flat["slews"], data_slew, load + pin["capacitance"]).get((figure, clock))
        if view is None:
            faults.append(f"{name}: the view has no {figure} arc on {clock}")
            continue
        # The view's clock-to-output delays are written without the on-chip
        # variation derates, which the chip's timing applies to the block as
        # to any cell. Its setup and hold figures already hold them.
        if figure == "max":
            view *= derates["late"]
        elif figure == "min":
            view *= derates["early"]
        compared.append((abs(view - value), name, figure, clock, view, value))
    if not compared:
        faults.append("no port arc was compared")
        return faults
    compared.sort(reverse=True)
    for difference, name, figure, clock, view, value in compared:
        if difference > args.limit:
            faults.append(f"{name} {figure} on {clock}: {view:.4f} ns in the view, {value:.4f} ns flat")
    worst = compared[0]
    skipped = f", {' '.join(sorted(bounded))} not compared (set_max_delay)" if bounded else ""
    print(f"check_views: {args.label}: {len(compared)} port arcs{skipped}, largest difference {1000 * worst[0]:.1f} ps "
          f"({worst[1]} {worst[2]} on {worst[3]}: view {worst[4]:.4f} ns, flat {worst[5]:.4f} ns)")
    return faults


def check_area(args):
    """The cell's area in each view equals the die area to its printed places."""
    width, height = read_die(args.layout)
    die = width * height
    faults = []
    figures = set()
    for path in args.liberty:
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
            continue
        name = os.path.basename(path)
        attributes = read_cell(path)[2]["attributes"]
        written = attributes.get("area")
        if written is None:
            faults.append(f"{name}: the cell has no area")
            continue
        try:
            area = Decimal(written)
        except InvalidOperation:
            faults.append(f"{name}: unparsed area {written}")
            continue
        places = max(0, -area.as_tuple().exponent)
        # A figure rounded to its printed places lies within half a unit of
        # its last digit from the die area.
        if abs(area - die) > Decimal(5).scaleb(-places - 1):
            faults.append(f"{name}: area {written} um2 against the die's {die} um2 "
                          f"({width} x {height} um), {abs(area - die)} um2 apart")
        figures.add(written)
    if not faults:
        print(f"check_views: {args.label}: {len(args.liberty)} views give the cell an area of {' '.join(sorted(figures))} "
              f"um2, the die's {die} um2 ({width} x {height} um) to the printed places")
    return faults


def side_slews(args):
    """Each data input's largest slew in the view, for port_timing.tcl."""
    rows = []
    for name, pin in read_liberty(args.liberty).items():
        attributes = pin["attributes"]
        if attributes.get("direction") != "input" or attributes.get("clock") == "true":
            continue
        if "max_transition" not in attributes:
            sys.exit(f"check_views: {args.liberty}: {name} has no max_transition")
        rows.append(f"{name}\t{attributes['max_transition']}\n")
    if not rows:
        sys.exit(f"check_views: {args.liberty} has no data inputs")
    with open(args.out, "w") as out:
        out.writelines(rows)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--reference", required=True, help="timing with the committed constraints")
    sdc.add_argument("--handoff", required=True, help="timing with the hand-off constraints")
    sdc.add_argument("--signoff", help="sign-off's own session of the same mode and corner")
    sdc.add_argument("--layout", help="the layout tool's timing with the committed constraints")
    sdc.add_argument("--limit", type=float, default=0.005)
    sdc.add_argument("--port-limit", type=float, default=0.050)
    sdc.add_argument("--label", default="")
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--flat", required=True)
    liberty.add_argument("--sdc", required=True, help="constraints that the view was written from")
    # The view's late clock-to-output tables read 2 to 6 ps above the flat
    # block at the slow corner, and loads between their index points are
    # interpolated linearly, so the bound is 10 ps.
    liberty.add_argument("--limit", type=float, default=0.010)
    liberty.add_argument("--label", default="")
    area = commands.add_parser("area")
    area.add_argument("--liberty", action="append", required=True)
    area.add_argument("--def", dest="layout", required=True, help="final layout of the level")
    area.add_argument("--label", default="")
    slews = commands.add_parser("side-slews")
    slews.add_argument("--liberty", required=True)
    slews.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "side-slews":
        side_slews(args)
        return
    checks = {"sdc": check_sdc, "liberty": check_liberty, "area": check_area}
    faults = checks[args.command](args)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_views: {args.label}: {len(faults)} faults")
        sys.exit(1)


if __name__ == "__main__":
    main()
