#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_plan.py  Spare cell choice and connections of a metal-only change
# -----------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

CANDIDATES = 8
OUTPUT_PINS = {"Q", "X", "Y"}
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def fail(message):
    print(f"eco_plan: {message}")
    sys.exit(1)


def plain(name):
    return re.sub(r"\s+", "", name.strip()).replace("\\", "")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = text.index(");", text.index("module ")) + 2
    body = text[start:text.rindex("endmodule")]
    pins = {}
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "reg", "assign"):
            continue
        pins[plain(match.group(2))] = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
    if not pins:
        fail(f"no cell read from {path}")
    return pins


def read_places(path):
    places = {}
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = COMPONENT.match(line)
            if match:
                places[plain(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    if not units or not places:
        fail(f"no units or components read from {path}")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


def read_change(path):
    rows = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    header = lines[0].split()
    if header != ["role", "type", "pin", "joins"]:
        fail(f"{path}: unexpected header {header}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}: row {number} has {len(fields)} fields")
        rows.append(dict(zip(header, fields)))
    return rows


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 3)
            if len(fields) < 3 or fields[0] != "chain":
                continue
            names = [plain(name) for name in re.findall(r"\{([^}]*)\}", line)]
            if len(names) != int(fields[2]):
                fail(f"{path}: chain {fields[1]} lists {len(names)} flops, not {fields[2]}")
            chains.append((int(fields[1]), names))
    if not chains:
        fail(f"no chain read from {path}")
    return chains


def write_chains(path, chains):
    with open(path, "w") as handle:
        for index, names in chains:
            quoted = " ".join("{" + re.sub(r"([\[\]])", r"\\\1", name) + "}" for name in names)
            handle.write(f"chain {index} {len(names)} {quoted}\n")


# -----------------------------------------------------------------------------
# Choice
# -----------------------------------------------------------------------------

def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_anchor(joins, pins, places):
    """Places of the release's cells on the net that a pin joins."""
    kind, _, what = joins.partition(":")
    if kind != "pin":
        return []
    instance, _, pin = what.rpartition("/")
    if instance not in pins or pin not in pins[instance]:
        fail(f"{joins}: no such pin in the netlist")
    net = pins[instance][pin]
    return [places[name] for name, connections in pins.items()
            if net in connections.values() and name in places]


def choose(rows, spares, pins, places, used_before):
    roles = {}
    for row in rows:
        if row["role"] != "-":
            roles.setdefault(row["role"], row["type"])

    # Each role's free spares of its type, nearest first to the release's cells
    # that it joins
    anchors = {role: [] for role in roles}
    for row in rows:
        if row["role"] in anchors:
            anchors[row["role"]] += net_anchor(row["joins"], pins, places)
    # A role that joins no release net directly takes the places of the cells
    # and roles that share its new nets
    sharing = {}
    for row in rows:
        kind, _, name = row["joins"].partition(":")
        if kind == "new":
            sharing.setdefault(name, []).append(row)
    for _ in range(len(roles)):
        for members in sharing.values():
            points = []
            for row in members:
                if row["role"] == "-":
                    points.append(places[row["pin"].rpartition("/")[0]])
                else:
                    points += anchors[row["role"]]
            for row in members:
                if row["role"] != "-" and not anchors[row["role"]]:
                    anchors[row["role"]] = points
    options = {}
    for role, kind in roles.items():
        pattern = re.compile(rf"^spare_g\d+_{re.escape(kind)}(_\d+)?$")
        free = [name for name in spares if pattern.match(name) and name not in used_before]
        if not free:
            fail(f"no free spare of type {kind} for {role}")
        key = (lambda name: min(distance(places[name], point) for point in anchors[role])) if anchors[role] else None
        options[role] = sorted(free, key=key)[:CANDIDATES] if key else free[:CANDIDATES]

    # The combination with the least wire: each net's pins in one box, and each
    # pin on a release net no further than the nearest cell already on it
    new_nets = {}
    for row in rows:
        kind, _, name = row["joins"].partition(":")
        if kind == "new":
            new_nets.setdefault(name, []).append(row)

    def cost(assignment):
        total = 0.0
        for name, members in new_nets.items():
            points = []
            for row in members:
                if row["role"] == "-":
                    points.append(places[row["pin"].rpartition("/")[0]])
                else:
                    points.append(places[assignment[row["role"]]])
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            total += max(xs) - min(xs) + max(ys) - min(ys)
        for row in rows:
            if row["role"] != "-" and row["joins"].startswith("pin:"):
                here = places[assignment[row["role"]]]
                total += min(distance(here, point) for point in net_anchor(row["joins"], pins, places))
        return total

    names = list(roles)
    ranked = []
    for combination in itertools.product(*(options[role] for role in names)):
        if len(set(combination)) != len(combination):
            continue
        assignment = dict(zip(names, combination))
        ranked.append((cost(assignment), assignment))
    ranked.sort(key=lambda item: item[0])
    return roles, ranked


# -----------------------------------------------------------------------------
# Readiness after the change
# -----------------------------------------------------------------------------

class Reach:
    """The readiness check's reach rule, with a set of spares taken as used."""

    def __init__(self, args):
        import check_floorplan
        import check_spares
        self.spares = check_spares
        self.faults_class = check_floorplan.Faults
        self.plan = check_spares.spare_plan(check_spares.read_settings(args.settings))
        self.record = check_spares.read_record(args.spares)
        self.chains = check_spares.read_chains(args.chains)
        self.library = check_spares.Library(args.lef)
        self.layout = check_spares.Layout(args.def_file, self.library)
        _, windows = check_spares.spare_groups(self.record, self.layout)
        self.layout.read_nets([windows[group] for group in sorted(windows)])
        self.memo = {}
        self.known = {}
        self.runs = 0

    def label(self, name):
        return self.spares.spare_type(self.record[name])

    def misses(self, used):
        """Reach faults of the types that the used spares take, cached by type."""
        by_type = {}
        for name in used:
            by_type.setdefault(self.label(name), set()).add(name)
        keys = {label: frozenset(names) for label, names in by_type.items()}
        if any(key not in self.known.get(label, {}) for label, key in keys.items()):
            faults = self.faults_class()
            self.spares.check_distance(self.plan, self.record, self.layout, self.library, self.chains, self.memo,
                                       {name: {} for name in used}, faults, [])
            self.runs += 1
            for label, key in keys.items():
                found = [text for text in faults.items if text.startswith("reach:") and
                         (text.endswith(f"spare {label} is left") or f"from a spare {label}, " in text)]
                self.known.setdefault(label, {})[key] = found
        return [text for label, key in keys.items() for text in self.known[label][key]]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the release")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the release")
    parser.add_argument("--spares", required=True, help="placement record of the spares")
    parser.add_argument("--chains", required=True, help="scan chain record of the release")
    parser.add_argument("--change", required=True, help="the change mapped onto spare types")
    parser.add_argument("--out", required=True, help="folder of the plan")
    parser.add_argument("--lef", action="append", help="LEF files, technology first, for the reach rule")
    parser.add_argument("--settings", help="flow settings with the spare plan, for the reach rule")
    args = parser.parse_args()
    if bool(args.lef) != bool(args.settings):
        fail("--lef and --settings go together")

    for path in (args.netlist, args.def_file, args.spares, args.chains, args.change):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    pins = read_netlist(args.netlist)
    places = read_places(args.def_file)
    rows = read_change(args.change)
    chains = read_chains(args.chains)
    with open(args.spares) as handle:
        record = {row["name"]: row for row in csv.DictReader(handle, delimiter="\t")}
    for name in record:
        if name not in pins or name not in places:
            fail(f"spare {name} is not in the netlist and the DEF")

    roles, ranked = choose(rows, record, pins, places, set())

    # The nearest spares that leave every register within the readiness
    # check's reach of a spare of each type
    passed_over = []
    if args.lef:
        reach = Reach(args)
        for wire, assignment in ranked:
            misses = reach.misses(set(assignment.values()))
            if not misses:
                break
            passed_over.append((wire, assignment, misses))
        else:
            fail(f"no choice of {len(ranked)} leaves the readiness reach, the nearest misses {passed_over[0][2][0]}")
    else:
        wire, assignment = ranked[0]

    # Connections: instance, pin, net
    connections = []
    used_rows = []
    chained = {}
    for row in rows:
        kind, _, what = row["joins"].partition(":")
        if row["role"] == "-":
            instance, _, pin = row["pin"].rpartition("/")
            if instance not in pins or pin not in pins[instance]:
                fail(f"{row['pin']}: no such pin in the netlist")
        else:
            instance, pin = assignment[row["role"]], row["pin"]
            # Open outputs of a spare are left out of the netlist
            if pin not in pins[instance] and pin not in OUTPUT_PINS:
                fail(f"{instance} has no pin {pin}")
        if kind == "new":
            net = what
        elif kind == "pin":
            source, _, source_pin = what.rpartition("/")
            net = pins[source][source_pin]
        elif kind == "chain":
            if instance not in chained:
                chained[instance] = insert_in_chain(instance, what, chains, pins, places, connections)
            net = chained[instance][pin]
        else:
            fail(f"unknown join {row['joins']}")
        connections.append((instance, pin, net))
        if row["role"] != "-":
            used_rows.append((instance, record[instance]["master"], record[instance]["group"], row["role"], pin, net))

    # The chained flop that follows a spare now takes the spare's output
    for instance, joins in chained.items():
        outputs = [net for name, pin, net in connections if name == instance and pin == "Q"]
        if len(outputs) != 1:
            fail(f"{instance} joins a chain but its Q joins {len(outputs)} nets")
        connections.append((joins["successor"], "SCD", outputs[0]))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "connections.tsv"), "w") as handle:
        handle.write("instance\tpin\tnet\n")
        for instance, pin, net in connections:
            handle.write(f"{instance}\t{pin}\t{net}\n")
    with open(os.path.join(args.out, "eco_spares.tsv"), "w") as handle:
        handle.write("name\tmaster\tgroup\trole\tpin\tnet\n")
        for fields in used_rows:
            handle.write("\t".join(fields) + "\n")
    write_chains(os.path.join(args.out, "scan_chains.txt"), chains)

    print(f"eco_plan: {len(roles)} spares, {len(connections)} pin connections, {wire:.1f} um of estimated wire")
    for role, name in assignment.items():
        x, y = places[name]
        print(f"eco_plan: {role:12s} {name:22s} {record[name]['master']:18s} group {record[name]['group']:>2s} "
              f"{record[name]['area']:9s} at {x:.2f}, {y:.2f}")
    if args.lef:
        print(f"eco_plan: {len(passed_over)} nearer choices passed over for the reach rule, "
              f"{reach.runs} reach evaluations")
        for skipped_wire, skipped, misses in passed_over[:3]:
            print(f"eco_plan: passed over at {skipped_wire:.1f} um: {misses[0]}")
    for instance, (index, position, before) in ((name, chained[name]["where"]) for name in chained):
        print(f"eco_plan: {instance} joins chain {index} at position {position}, after {before}")


def insert_in_chain(instance, pattern, chains, pins, places, connections):
    """Puts a spare flop ahead of the nearest chained flop that matches."""
    here = places[instance]
    best = None
    for index, names in chains:
        for position, name in enumerate(names):
            if position == 0 or not fnmatch.fnmatchcase(name, pattern):
                continue
            before = names[position - 1]
            if pins[name].get("SCD") != pins[before].get("Q"):
                continue
            gap = distance(here, places[name]) + distance(here, places[before])
            if best is None or gap < best[0]:
                best = (gap, index, position)
    if best is None:
        fail(f"no chained flop matches {pattern}")
    _, index, position = best
    names = dict(chains)[index]
    successor = names[position]
    joins = {"SCD": pins[successor]["SCD"], "SCE": pins[successor]["SCE"]}
    names.insert(position, instance)
    joins["where"] = (index, position, names[position - 1])
    joins["successor"] = successor
    return joins


if __name__ == "__main__":
    main()
