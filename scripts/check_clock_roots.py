#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_clock_roots.py  Clock root cells on separate rail segments
# -----------------------------------------------------------------------------

import argparse
import sys
from collections import defaultdict

RAIL_LAYER = "Metal1"
STRAP_LAYER = "TopMetal1"
SUPPLY_USES = ("POWER", "GROUND")
DEF_ORIENTS = ("N", "S", "FN", "FS")


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    vias = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"no LEF {path} ({error.strerror})")
        block = None
        name = None
        pin = None
        for line in lines:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if block is None:
                if key in ("MACRO", "VIA", "LAYER", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY",
                           "PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block = key
                    name = words[1] if key in ("MACRO", "VIA", "LAYER", "VIARULE", "SITE", "NONDEFAULTRULE",
                                               "ARRAY") else key
                    if key == "MACRO":
                        masters[name] = {"class": None, "size": None, "pins": {}}
                        pin = None
                    elif key == "VIA":
                        vias[name] = set()
                continue
            if key == "END" and len(words) > 1 and words[1] == name:
                block = None
                continue
            if block == "VIA" and key == "LAYER":
                vias[name].add(words[1])
            elif block == "MACRO":
                master = masters[name]
                if key == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif key == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif key == "DIRECTION" and pin:
                    master["pins"][pin]["direction"] = words[1]
                elif key == "USE" and pin:
                    master["pins"][pin]["use"] = words[1]
                elif key == "END" and pin and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "OBS":
                    pin = None
    for name, master in masters.items():
        if master["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return masters, vias


def signal_pins(master):
    inputs = [pin for pin, entry in master["pins"].items()
              if entry["use"] not in SUPPLY_USES and entry["direction"] == "INPUT"]
    outputs = [pin for pin, entry in master["pins"].items()
               if entry["use"] not in SUPPLY_USES and entry["direction"] in ("OUTPUT", "INOUT")]
    return inputs, outputs


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

class Layout:
    def __init__(self, path, masters, lef_vias):
        self.masters = masters
        self.vias = {name: set(layers) for name, layers in lef_vias.items()}
        self.units = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wires = defaultdict(list)
        self.via_points = defaultdict(list)
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"no DEF {path} ({error.strerror})")
        sections = set()
        with handle:
            lines = iter(handle)
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "VIAS":
                    self._read_vias(lines)
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    sections.add(words[0])
                    statements = self._statements(lines, words[0], words[0] == "NETS")
                    getattr(self, "_read_" + words[0].lower())(statements)
        if self.units is None:
            raise InputError("the DEF has no UNITS line")
        missing = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"} - sections
        if missing:
            raise InputError(f"the DEF has no {', '.join(sorted(missing))} section")

    # Routing lines of ordinary nets are dropped, but not the connections and
    # the net's USE.
    def _statements(self, lines, title, connections_only):
        statement = []
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == title and not statement:
                return
            if connections_only and statement and words[0] in ("+", "NEW") and words[1:2] != ["USE"]:
                if words[-1] == ";":
                    yield statement
                    statement = []
                continue
            statement += words
            if words[-1] == ";":
                yield statement
                statement = []
        raise InputError(f"the DEF section {title} has no END")

    def _read_vias(self, lines):
        for statement in self._statements(lines, "VIAS", False):
            if statement[0] != "-":
                raise InputError(f"unread VIAS statement {' '.join(statement[:4])}")
            layers = set()
            for index, word in enumerate(statement):
                if word == "LAYERS":
                    layers.update(statement[index + 1:index + 4])
                elif word in ("RECT", "POLYGON"):
                    layers.add(statement[index + 1])
            if not layers:
                raise InputError(f"the DEF via {statement[1]} names no layers")
            self.vias[statement[1]] = layers

    def _read_components(self, statements):
        for statement in statements:
            if statement[0] != "-" or len(statement) < 3:
                raise InputError(f"unread COMPONENTS statement {' '.join(statement[:4])}")
            name, master = statement[1], statement[2]
            entry = {"master": master, "placed": None}
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER"):
                    if statement[index + 1] != "(" or statement[index + 4] != ")":
                        raise InputError(f"unread placement of component {name}")
                    entry["placed"] = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
            self.components[name] = entry

    def _read_pins(self, statements):
        for statement in statements:
            if statement[0] != "-":
                raise InputError(f"unread PINS statement {' '.join(statement[:4])}")
            options = {}
            for index, word in enumerate(statement[:-1]):
                if word == "+" and statement[index + 1] in ("NET", "USE", "DIRECTION"):
                    options[statement[index + 1]] = statement[index + 2]
            if "NET" not in options:
                raise InputError(f"pin {statement[1]} names no net")
            self.pins[statement[1]] = options

    def _read_nets(self, statements):
        for statement in statements:
            if statement[0] != "-":
                raise InputError(f"unread NETS statement {' '.join(statement[:4])}")
            name = statement[1]
            connections = []
            index = 2
            while index < len(statement) and statement[index] == "(":
                if statement[index + 3] != ")":
                    raise InputError(f"unread connection of net {name}: {' '.join(statement[index:index + 5])}")
                connections.append((statement[index + 1], statement[index + 2]))
                index += 4
            use = "SIGNAL"
            rest = statement[index:]
            for position, word in enumerate(rest[:-1]):
                if word == "USE":
                    use = rest[position + 1]
            self.nets[name] = {"connections": connections, "use": use}

    # Special wiring: each element is a layer, a width, options and up to two
    # points, or a layer, width 0, options, one point and a via.
    def _read_specialnets(self, statements):
        for statement in statements:
            if statement[0] != "-":
                raise InputError(f"unread SPECIALNETS statement {' '.join(statement[:4])}")
            net = statement[1]
            index = 2
            while index < len(statement) and statement[index] == "(":
                index = statement.index(")", index) + 1
            element = None
            while index < len(statement):
                word = statement[index]
                following = statement[index + 1] if index + 1 < len(statement) else ""
                if word == ";":
                    break
                if word == "NEW" or (word == "+" and following in ("ROUTED", "FIXED", "COVER", "SHIELD")):
                    if element:
                        self._special_element(net, element)
                    element = []
                    index += 1 if word == "NEW" else 2 + (following == "SHIELD")
                    continue
                if word == "+" and following in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP",
                                                 "FIXEDBUMP", "VOLTAGE"):
                    if element:
                        self._special_element(net, element)
                    element = None
                    index += 3
                    continue
                if element is None:
                    raise InputError(f"unread SPECIALNETS item {word} {following} of {net}")
                element.append(word)
                index += 1
            if element:
                self._special_element(net, element)

    def _special_element(self, net, words):
        layer = words[0]
        width = int(words[1])
        index = 2
        while index < len(words) and words[index] == "+":
            if words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
            else:
                raise InputError(f"unread special wiring option {words[index + 1]} of {net}")
        points = []
        last = (None, None)
        while index < len(words) and words[index] == "(":
            if words[index + 3] != ")":
                raise InputError(f"unread point of {net}: {' '.join(words[index:index + 5])}")
            x = last[0] if words[index + 1] == "*" else int(words[index + 1])
            y = last[1] if words[index + 2] == "*" else int(words[index + 2])
            last = (x, y)
            points.append(last)
            index += 4
        rest = words[index:]
        if len(points) == 1 and len(rest) == 1:
            if rest[0] not in self.vias:
                raise InputError(f"{net} uses the via {rest[0]}, which no LEF or DEF defines")
            self.via_points[net].append((points[0][0], points[0][1], rest[0]))
        elif len(points) == 2 and not rest:
            self.wires[(net, layer)].append((points[0], points[1], width))
        elif rest and rest[0] in ("POLYGON", "RECT"):
            raise InputError(f"{net} has a {rest[0]} on {layer}, which this check does not read")
        else:
            raise InputError(f"unread special wiring of {net} on {layer}: {' '.join(words[:12])}")

    def um(self, value):
        return value / self.units


# -----------------------------------------------------------------------------
# Root cells
# -----------------------------------------------------------------------------

def clock_ports(layout, named):
    if named:
        missing = [name for name in named if name not in layout.pins]
        if missing:
            raise InputError(f"the DEF has no pin {', '.join(missing)}")
        return named
    ports = []
    for name, options in layout.pins.items():
        net = layout.nets.get(options["NET"])
        if options.get("USE") == "CLOCK" or (net and net["use"] == "CLOCK"):
            ports.append(name)
    if not ports:
        raise InputError("no pin of the DEF is a clock (USE CLOCK on the pin or its net)")
    return sorted(ports)


def net_ends(layout, net_name):
    net = layout.nets.get(net_name)
    if net is None:
        raise InputError(f"the DEF has no net {net_name}")
    loads = []
    for inst, pin in net["connections"]:
        if inst == "PIN":
            continue
        component = layout.components.get(inst)
        if component is None:
            raise InputError(f"net {net_name} connects {inst}, which is not a component")
        master = layout.masters.get(component["master"])
        if master is None:
            raise InputError(f"no LEF macro {component['master']} of {inst}")
        entry = master["pins"].get(pin)
        if entry is None:
            raise InputError(f"{component['master']} has no pin {pin} ({inst} on {net_name})")
        if entry["direction"] == "INPUT" and entry["use"] not in SUPPLY_USES:
            loads.append((inst, pin))
    return loads


def buffer_like(layout, inst):
    master = layout.masters[layout.components[inst]["master"]]
    inputs, outputs = signal_pins(master)
    return len(inputs) == 1 and len(outputs) == 1 and master["class"] == "CORE"


# A root cell is a buffer, inverter or delay cell (one signal input, one
# output) that the clock port reaches through trunk nets within the depth,
# and that drives at least one such cell. The port's own net is a trunk net,
# and so is the output net of a root that drives at most the trunk fanout of
# cells. Clock gates, registers and memories end the walk, and a buffer that
# drives only them is a leaf. Loads without an output (antenna diodes) are not
# counted.
def find_roots(layout, ports, trunk_fanout, depth_limit):
    driven_by = {}
    for name, net in layout.nets.items():
        for inst, pin in net["connections"]:
            if inst != "PIN":
                driven_by[(inst, pin)] = name
    roots = {}
    for port in ports:
        queue = [(layout.pins[port]["NET"], 0)]
        while queue:
            net_name, depth = queue.pop(0)
            loads = net_ends(layout, net_name)
            for inst, pin in loads:
                if not buffer_like(layout, inst) or depth + 1 > depth_limit:
                    continue
                master = layout.masters[layout.components[inst]["master"]]
                out_net = driven_by.get((inst, signal_pins(master)[1][0]))
                below = net_ends(layout, out_net) if out_net else []
                fanout = sum(1 for load, _ in below if signal_pins(layout.masters[layout.components[load]["master"]])[1])
                if not any(buffer_like(layout, load) for load, _ in below):
                    continue
                if inst in roots:
                    raise InputError(f"{inst} is reached twice from the clock ports")
                roots[inst] = {"port": port, "depth": depth + 1, "input": net_name, "output": out_net or "-",
                               "fanout": fanout}
                if out_net and fanout <= trunk_fanout:
                    queue.append((out_net, depth + 1))
    if not roots:
        raise InputError(f"the clock ports {', '.join(ports)} reach no buffer, inverter or delay cell")
    return roots


# -----------------------------------------------------------------------------
# Rails and segments
# -----------------------------------------------------------------------------

# A rail segment is the stretch of one Metal1 rail between two adjacent feed
# points, or between a rail end and the nearest feed point. A feed point is a
# via stack of the rail's net from Metal1 up to a TopMetal1 strap of the same
# net, which on this grid crosses the rails north and south.
def rail_segments(layout):
    straps = defaultdict(list)
    for (net, layer), wires in layout.wires.items():
        if layer != STRAP_LAYER:
            continue
        for (x1, y1), (x2, y2), width in wires:
            if x1 != x2:
                raise InputError(f"{net} has a {STRAP_LAYER} wire that does not run north and south at "
                                 f"y = {layout.um(y1):.2f} um, which this check does not read")
            straps[net].append((x1 - width // 2, x1 + width // 2, min(y1, y2), max(y1, y2)))
    if not straps:
        raise InputError(f"the DEF has no {STRAP_LAYER} straps in SPECIALNETS")

    rails = defaultdict(list)
    for (net, layer), wires in layout.wires.items():
        if layer != RAIL_LAYER:
            continue
        for (x1, y1), (x2, y2), width in wires:
            if y1 != y2:
                raise InputError(f"{net} has a {RAIL_LAYER} wire that does not run east and west at "
                                 f"x = {layout.um(x1):.2f} um")
            rails[y1].append([min(x1, x2), max(x1, x2), net])
    if not rails:
        raise InputError(f"the DEF has no {RAIL_LAYER} rails in SPECIALNETS")

    pieces = defaultdict(list)
    for y, spans in rails.items():
        spans.sort()
        for start, end, net in spans:
            if pieces[y] and pieces[y][-1]["end"] >= start:
                if pieces[y][-1]["net"] != net:
                    raise InputError(f"the {RAIL_LAYER} rails of {net} and {pieces[y][-1]['net']} overlap "
                                     f"at y = {layout.um(y):.2f} um")
                pieces[y][-1]["end"] = max(pieces[y][-1]["end"], end)
            else:
                pieces[y].append({"start": start, "end": end, "net": net, "feeds": []})

    for net, points in layout.via_points.items():
        for x, y, via in points:
            if RAIL_LAYER not in layout.vias[via]:
                continue
            piece = next((piece for piece in pieces.get(y, []) if piece["start"] <= x <= piece["end"]), None)
            if piece is None or piece["net"] != net:
                continue
            if not any(x1 <= x <= x2 and y1 <= y <= y2 for x1, x2, y1, y2 in straps[net]):
                raise InputError(f"a {RAIL_LAYER} via of {net} at {layout.um(x):.2f}, {layout.um(y):.2f} um "
                                 f"lies under no {STRAP_LAYER} strap of {net}")
            piece["feeds"].append(x)
    for y in pieces:
        for piece in pieces[y]:
            piece["feeds"] = sorted(set(piece["feeds"]))
    return pieces


def segments_of(layout, pieces, inst):
    component = layout.components[inst]
    if component["placed"] is None:
        raise InputError(f"root cell {inst} is not placed")
    x, y, orient = component["placed"]
    if orient not in DEF_ORIENTS:
        raise InputError(f"root cell {inst} has the orientation {orient}, which this check does not read")
    width, height = layout.masters[component["master"]]["size"]
    left = x
    right = x + round(width * layout.units)
    found = []
    for rail_y in (y, y + round(height * layout.units)):
        piece = next((piece for piece in pieces.get(rail_y, []) if piece["start"] < right and left < piece["end"]), None)
        if piece is None:
            raise InputError(f"root cell {inst} at {layout.um(x):.2f}, {layout.um(y):.2f} um sits on no "
                             f"{RAIL_LAYER} rail at y = {layout.um(rail_y):.2f} um")
        bounds = [piece["start"]] + piece["feeds"] + [piece["end"]]
        for start, end in zip(bounds, bounds[1:]):
            if start < right and left < end:
                found.append({"net": piece["net"], "y": rail_y, "start": start, "end": end,
                              "west_fed": start in piece["feeds"], "east_fed": end in piece["feeds"]})
    return found


def describe(layout, segment):
    west = f"strap x = {layout.um(segment['start']):.2f}" if segment["west_fed"] else \
        f"rail end x = {layout.um(segment['start']):.2f}"
    east = f"strap x = {layout.um(segment['end']):.2f}" if segment["east_fed"] else \
        f"rail end x = {layout.um(segment['end']):.2f}"
    return f"{segment['net']} rail y = {layout.um(segment['y']):.2f} um from {west} to {east} um"


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock-port", action="append", default=[])
    parser.add_argument("--trunk-fanout", type=int, default=2)
    parser.add_argument("--depth", type=int, default=6)
    args = parser.parse_args()

    try:
        masters, lef_vias = read_lef(args.lef)
        layout = Layout(args.def_file, masters, lef_vias)
        ports = clock_ports(layout, args.clock_port)
        roots = find_roots(layout, ports, args.trunk_fanout, args.depth)
        pieces = rail_segments(layout)
        placed = {inst: segments_of(layout, pieces, inst) for inst in roots}
    except Exception as error:
        # Anything that stops the check fails it, a parse error as much as a fault.
        kind = "" if isinstance(error, InputError) else f"{type(error).__name__} "
        print(f"FAIL input: {kind}{error}")
        print("clock roots: FAIL, the check could not run")
        sys.exit(1)

    print(f"clock roots: {len(roots)} root cells of {', '.join(ports)} within {args.depth} cells of the port, "
          f"through nets of at most {args.trunk_fanout} cells, leaf buffers left out")
    print(f"{'cell':<36}{'master':<22}{'port':<10}{'depth':>5}{'fanout':>7}  {'x_um':>9}{'y_um':>8}  input net")
    for inst, root in sorted(roots.items(), key=lambda item: (item[1]["port"], item[1]["depth"], item[0])):
        x, y, _ = layout.components[inst]["placed"]
        print(f"{inst:<36}{layout.components[inst]['master']:<22}{root['port']:<10}{root['depth']:>5}"
              f"{root['fanout']:>7}  {layout.um(x):>9.2f}{layout.um(y):>8.2f}  {root['input']}")

    sharing = defaultdict(list)
    for inst in sorted(placed):
        for segment in placed[inst]:
            print(f"root {inst}: {describe(layout, segment)}")
            key = (segment["net"], segment["y"], segment["start"], segment["end"])
            sharing[key].append(inst)

    faults = []
    for key, cells in sorted(sharing.items(), key=lambda item: (item[0][1], item[0][2])):
        segment = next(segment for segment in placed[cells[0]]
                       if (segment["net"], segment["y"], segment["start"], segment["end"]) == key)
        for first in range(len(cells)):
            for second in range(first + 1, len(cells)):
                faults.append(f"{cells[first]} and {cells[second]} share the {describe(layout, segment)}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"clock roots: FAIL, {len(faults)} pairs of root cells share a rail segment")
        sys.exit(1)
    print(f"clock roots: PASS, {len(roots)} root cells on {len(sharing)} rail segments, none shared")


if __name__ == "__main__":
    main()
