#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_spares.py  Spare cell readiness of the final layout
# -----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
import textwrap
import time
from collections import Counter, defaultdict

from check_floorplan import Faults

TRACK_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
SHARE_LAYERS = ("Metal2", "Metal3", "Metal4")
PIN_LAYER = "Metal1"
LANDING_LAYER = "Metal2"
LANDING_CUT = "Via1"
WINDOW_MARGIN = 10.0
BIN_UM = 50.0
RECORD_COLUMNS = ["name", "master", "group", "area", "x_um", "y_um", "orient", "clock", "tie"]

# The ring domain's own reset synchronizer at the top level. The ring node's
# u_ring.u_core_reset_sync is also clocked by ring_clk, but it brings the core
# reset into the ring domain and stands with the node.
RING_RESET_SYNC = "u_ring_reset_sync."

USED_COLUMNS = ["name", "master", "group", "role", "pin", "net"]
SCAN_PINS = ("SCD", "SCE")

SCAN_ENABLE_PORT = "scan_en"
TIE_HIGH_PIN = "L_HI"

# In the kit's naming a single-input cell that inverts drives Y, and a buffer
# or delay cell drives X.
INVERTING_OUTPUT = "Y"

# OpenDB writes its orientations to DEF under these names.
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

READ_SECTIONS = {"UNITS", "DIEAREA", "TRACKS", "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS",
                 "SPECIALNETS", "NETS", "FILLS"}
UNREAD_SECTIONS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                   "PROPERTYDEFINITIONS", "ROW", "GCELLGRID", "REGIONS", "GROUPS", "BLOCKAGES",
                   "SCANCHAINS", "PINPROPERTIES", "END"}


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Settings, record and scan chains
# -----------------------------------------------------------------------------

def tcl_list(text):
    items = []
    index = 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        if text[index] == "{":
            depth = 1
            end = index + 1
            while end < len(text) and depth:
                if text[end] == "\\":
                    end += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise InputError(f"unbalanced braces in {text[index:index + 40]!r}")
            items.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[index:end])
            index = end
    return items


def read_settings(paths):
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
        settings.update(read_settings_file(path))
    return settings


def read_settings_file(path):
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^[ \t]*set[ \t]+(\w+)[ \t]+", text, re.M):
        start = match.end()
        if text.startswith("{", start):
            value = tcl_list(braced(text, start))[0]
        else:
            value = text[start:text.find("\n", start)].strip()
        settings[match.group(1)] = value
    return settings


def braced(text, start):
    depth = 0
    index = start
    while index < len(text):
        if text[index] == "\\":
            index += 2
            continue
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
        index += 1
    raise InputError(f"unbalanced braces after offset {start}")


def spare_plan(settings):
    names = ("spare_prefix", "spare_areas", "spare_group_rows", "spare_ring_row", "spare_ring_area",
             "spare_ring_groups", "spare_tie_fanout", "spare_reach", "spare_free_track_share", "sym_master",
             "spare_clock_gates", "spare_clock_gate_cell", "spare_clock_tie_cell")
    missing = [name for name in names if name not in settings]
    if missing:
        raise InputError(f"the settings lack {', '.join(missing)}")
    areas = []
    fields = tcl_list(settings["spare_areas"])
    if len(fields) % 4:
        raise InputError("spare_areas is not a list of name, extent, columns and rows")
    for index in range(0, len(fields), 4):
        name, box, columns, rows = fields[index:index + 4]
        box = [float(value) for value in tcl_list(box)]
        if len(box) != 4:
            raise InputError(f"spare area {name} has no extent of four values")
        areas.append({"name": name, "box": box, "columns": int(columns), "rows": int(rows)})

    def cells(rows):
        pairs = []
        for row in rows:
            words = tcl_list(row)
            if len(words) % 2:
                raise InputError(f"a spare row is not a list of kinds and masters: {row.split()[:4]}")
            pairs += [(words[index], words[index + 1]) for index in range(0, len(words), 2)]
        return pairs

    reach = tcl_list(settings["spare_reach"])
    if len(reach) % 2:
        raise InputError("spare_reach is not a list of names and bounds")
    gates = tcl_list(settings["spare_clock_gates"])
    if not gates or len(gates) % 2 or len(set(gates[0::2])) != len(gates) // 2:
        raise InputError("spare_clock_gates is not a list of clocks and gate names, one gate a clock")
    return {
        "prefix": settings["spare_prefix"],
        "areas": areas,
        "groups": sum(area["columns"] * area["rows"] for area in areas),
        "group_cells": cells(tcl_list(settings["spare_group_rows"])),
        "ring_cells": cells([settings["spare_ring_row"]]),
        "ring_area": settings["spare_ring_area"],
        "ring_groups": int(settings["spare_ring_groups"]),
        "tie_fanout": int(settings["spare_tie_fanout"]),
        "reach": {reach[index]: float(reach[index + 1]) for index in range(0, len(reach), 2)},
        "free_share": float(settings["spare_free_track_share"]),
        "sym_master": settings["sym_master"],
        "clock_gates": {gates[index]: gates[index + 1] for index in range(0, len(gates), 2)},
        "gate_master": settings["spare_clock_gate_cell"],
        "gate_tie_master": settings["spare_clock_tie_cell"],
    }


def read_record(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != RECORD_COLUMNS:
        raise InputError(f"{path} does not start with the header {' '.join(RECORD_COLUMNS)}")
    record = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(RECORD_COLUMNS):
            raise InputError(f"{path} line {number} has {len(fields)} fields")
        entry = dict(zip(RECORD_COLUMNS, fields))
        entry["group"] = int(entry["group"])
        entry["x"] = float(entry["x_um"])
        entry["y"] = float(entry["y_um"])
        if entry["name"] in record:
            raise InputError(f"{path} holds {entry['name']} twice")
        record[entry["name"]] = entry
    if not record:
        raise InputError(f"{path} holds no spares")
    return record


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        words = tcl_list(line)
        if len(words) < 3 or words[0] != "chain" or not words[1].isdigit() or not words[2].isdigit():
            raise InputError(f"{path} line {number} is not 'chain INDEX COUNT NAMES'")
        if len(words) - 3 != int(words[2]):
            raise InputError(f"{path} chain {words[1]} counts {words[2]} flops and names {len(words) - 3}")
        chains[int(words[1])] = [unescape(name) for name in words[3:]]
    return chains


def read_used(path, record, library):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != USED_COLUMNS:
        raise InputError(f"{path} does not start with the header {' '.join(USED_COLUMNS)}")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(USED_COLUMNS) or not all(field.strip() for field in fields):
            raise InputError(f"{path} line {number} does not hold {len(USED_COLUMNS)} fields, none of them empty")
        name, master, group, role, pin, net = (field.strip() for field in fields)
        entry = record.get(name)
        if entry is None:
            raise InputError(f"{path} line {number} names {name}, which is not in the spare record")
        if master != entry["master"] or not group.isdigit() or int(group) != entry["group"]:
            raise InputError(f"{path} line {number} makes {name} {master} of group {group}, "
                             f"the spare record {entry['master']} of group {entry['group']}")
        inputs, outputs = signal_pins(library, master)
        if pin not in inputs + outputs:
            raise InputError(f"{path} line {number}: {master} has no signal pin {pin}")
        spare = used.setdefault(name, {"role": role, "pins": {}, "lines": {}})
        if role != spare["role"]:
            raise InputError(f"{path} line {number} gives {name} the role {role}, line "
                             f"{min(spare['lines'].values())} the role {spare['role']}")
        if pin in spare["pins"]:
            raise InputError(f"{path} line {number} names {name} {pin} again")
        spare["pins"][pin] = unescape(net)
        spare["lines"][pin] = number
    if not used:
        raise InputError(f"{path} names no spare")
    return used


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

class Library:
    def __init__(self, paths):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            if not os.path.isfile(path):
                raise InputError(f"no LEF {path}")
            self._read(path)
        for name in TRACK_LAYERS + (PIN_LAYER,):
            layer = self.layers.get(name)
            if not layer or "direction" not in layer or "width" not in layer or "spacing" not in layer:
                raise InputError(f"the technology LEF gives no direction, width or spacing of {name}")

    def _read(self, path):
        block = None
        name = None
        layer = None
        pin = None
        shapes = None
        in_table = False
        for number, line in enumerate(open(path), 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            if block is None:
                if key in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY",
                           "PROPERTYDEFINITIONS", "UNITS", "SPACING", "BEGINEXT"):
                    block = key
                    name = words[1] if key in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE",
                                               "ARRAY") else key
                    if key == "LAYER":
                        layer = self.layers.setdefault(name, {})
                    elif key == "VIA":
                        self.vias[name] = []
                        layer = None
                    elif key == "MACRO":
                        self.macros[name] = {"size": None, "pins": {}, "obstructions": []}
                        pin = None
                        shapes = None
                continue
            if key == "END" and len(words) > 1 and words[1] == name:
                block = None
                in_table = False
                continue
            if block == "LAYER":
                if key == "TYPE":
                    layer["type"] = words[1]
                elif key == "DIRECTION":
                    layer["direction"] = words[1]
                elif key == "PITCH":
                    layer["pitch"] = float(words[1])
                elif key == "SPACINGTABLE":
                    in_table = True
                elif key == "WIDTH" and in_table:
                    layer.setdefault("spacing", float(words[2]))
                    if ";" in words:
                        in_table = False
                elif key == "WIDTH":
                    layer["width"] = float(words[1])
                elif key == "SPACING" and len(words) == 3:
                    layer.setdefault("spacing", float(words[1]))
                elif in_table and ";" in words:
                    in_table = False
            elif block == "VIA":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    self.vias[name].append((layer,) + tuple(float(value) for value in words[1:5]))
                elif key == "POLYGON":
                    raise InputError(f"{path} line {number}: via {name} has a polygon")
            elif block == "MACRO":
                macro = self.macros[name]
                if key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                    macro["pins"][words[1]] = pin
                    shapes = None
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif key == "PORT" and pin is not None:
                    shapes = pin["shapes"]
                elif key == "OBS":
                    pin = None
                    shapes = macro["obstructions"]
                elif key == "LAYER" and shapes is not None:
                    layer = words[1]
                elif key == "RECT" and shapes is not None:
                    values = [word for word in words[1:] if word != ";"]
                    if values[0] == "MASK":
                        values = values[2:]
                    shapes.append((layer,) + tuple(float(value) for value in values[:4]))
                elif key == "POLYGON" and shapes is not None:
                    shapes.append(("POLYGON", layer))
                elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                    pin = None
                    shapes = None

    # The single-cut Via1 whose Metal2 pad is narrowest across the tracks
    def landing(self):
        vertical = self.layers[LANDING_LAYER]["direction"] == "VERTICAL"
        best = None
        for name, shapes in self.vias.items():
            cuts = [shape for shape in shapes if shape[0] == LANDING_CUT]
            pads = [shape for shape in shapes if shape[0] == LANDING_LAYER]
            if len(cuts) != 1 or len(pads) != 1:
                continue
            pad = pads[0]
            across = (pad[3] - pad[1]) if vertical else (pad[4] - pad[2])
            key = (round(across, 4), round((pad[3] - pad[1]) * (pad[4] - pad[2]), 6), name)
            if best is None or key < best[0]:
                best = (key, name, pad[1:], cuts[0][1:])
        if best is None:
            raise InputError("the technology LEF has no single-cut Via1")
        return best[1], best[2], best[3]


def transform(rect, orient, width, height):
    x1, y1, x2, y2 = rect
    if orient == "N":
        points = ((x1, y1), (x2, y2))
    elif orient == "S":
        points = ((width - x1, height - y1), (width - x2, height - y2))
    elif orient == "FN":
        points = ((width - x1, y1), (width - x2, y2))
    elif orient == "FS":
        points = ((x1, height - y1), (x2, height - y2))
    elif orient == "W":
        points = ((height - y1, x1), (height - y2, x2))
    elif orient == "E":
        points = ((y1, width - x1), (y2, width - x2))
    elif orient == "FW":
        points = ((y1, x1), (y2, x2))
    elif orient == "FE":
        points = ((height - y1, width - x1), (height - y2, width - x2))
    else:
        raise InputError(f"orientation {orient}")
    (a, b), (c, d) = points
    return min(a, c), min(b, d), max(a, c), max(b, d)


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

class Layout:

    def __init__(self, path, library):
        self.library = library
        if not os.path.isfile(path):
            raise InputError(f"no DEF {path}")
        self.text = open(path).read()
        self.sections = {}
        for match in re.finditer(r"^([A-Z]+)\b", self.text, re.M):
            key = match.group(1)
            if key not in READ_SECTIONS and key not in UNREAD_SECTIONS:
                raise InputError(f"the DEF has a section {key} that this check does not read")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        if not units:
            raise InputError("the DEF has no UNITS line")
        self.units = int(units.group(1))
        self.tracks = {}
        statements = len(re.findall(r"^TRACKS ", self.text, re.M))
        for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)(.*);", self.text, re.M):
            axis, start, count, step, layer, rest = match.groups()
            if rest.strip():
                raise InputError(f"unread TRACKS statement of {layer}: {rest.strip()}")
            self.tracks[(layer, axis)] = (int(start), int(count), int(step))
            statements -= 1
        if statements:
            raise InputError(f"{statements} TRACKS statements of the DEF are not read")
        self.vias = {name: self._scaled(shapes) for name, shapes in library.vias.items()}
        self._read_vias()
        self.rules = self._read_rules()
        self.components = self._read_components()

    def section(self, title, required=True):
        start = re.search(rf"^{title} (\d+) ;", self.text, re.M)
        end = re.search(rf"^END {title}\b", self.text, re.M)
        if not start or not end:
            if required:
                raise InputError(f"the DEF has no {title} section")
            return None, 0
        return self.text[start.end():end.start()], int(start.group(1))

    def dbu(self, value):
        return int(round(value * self.units))

    def _scaled(self, shapes):
        return [(shape[0],) + tuple(self.dbu(value) for value in shape[1:]) for shape in shapes]

    def _read_vias(self):
        body, count = self.section("VIAS", required=False)
        if body is None:
            return
        found = 0
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-":
                raise InputError(f"unread VIAS statement {' '.join(words[:6])}")
            found += 1
            name = words[1]
            options = {}
            shapes = []
            index = 2
            while index < len(words):
                if words[index] != "+":
                    raise InputError(f"unread VIAS statement {' '.join(words[:6])}")
                key = words[index + 1]
                if key == "RECT":
                    layer = words[index + 2]
                    x1, y1, x2, y2 = (int(words[index + k]) for k in (4, 5, 8, 9))
                    shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    index += 11
                    continue
                sizes = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                         "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}
                if key not in sizes:
                    raise InputError(f"unread VIAS option {key} of {name}")
                options[key] = words[index + 2:index + 2 + sizes[key]]
                index += 2 + sizes[key]
            if "VIARULE" in options:
                cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
                bottom, cut, top = options["LAYERS"]
                space_x, space_y = (int(value) for value in options["CUTSPACING"])
                bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
                rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
                origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
                offsets = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
                half_x = (columns * cut_x + (columns - 1) * space_x) / 2
                half_y = (rows * cut_y + (rows - 1) * space_y) / 2
                shapes.append((cut, -half_x, -half_y, half_x, half_y))
                shapes.append((bottom, offsets[0] - half_x - bottom_x, offsets[1] - half_y - bottom_y,
                               offsets[0] + half_x + bottom_x, offsets[1] + half_y + bottom_y))
                shapes.append((top, offsets[2] - half_x - top_x, offsets[3] - half_y - top_y,
                               offsets[2] + half_x + top_x, offsets[3] + half_y + top_y))
                shapes = [(shape[0], shape[1] + origin_x, shape[2] + origin_y, shape[3] + origin_x, shape[4] + origin_y)
                          for shape in shapes]
            if not shapes:
                raise InputError(f"via {name} has no shapes")
            self.vias[name] = shapes
        if found != count:
            raise InputError(f"VIAS declares {count} vias and holds {found}")

    def _read_rules(self):
        body, _ = self.section("NONDEFAULTRULES", required=False)
        rules = {}
        if body is None:
            return rules
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            widths = rules.setdefault(words[1], {})
            for index, word in enumerate(words):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    widths[words[index + 1]] = int(words[index + 3])
        return rules

    def _read_components(self):
        body, count = self.section("COMPONENTS")
        components = {}
        pattern = re.compile(r"^- (\S+) (\S+)(.*)$", re.S)
        place = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = pattern.match(statement)
            if not match:
                raise InputError(f"unread COMPONENTS statement {statement[:80]}")
            name, master, rest = match.groups()
            located = place.search(rest)
            component = {"master": master, "status": None}
            if located:
                component.update(status=located.group(1), x=int(located.group(2)), y=int(located.group(3)),
                                 orient=located.group(4))
            elif "UNPLACED" not in rest:
                raise InputError(f"unread placement of {name}: {rest.strip()[:80]}")
            components[unescape(name)] = component
        if len(components) != count:
            raise InputError(f"COMPONENTS declares {count} components and holds {len(components)}")
        return components

    def box(self, name):
        component = self.components[name]
        macro = self.library.macros[component["master"]]
        width, height = (self.dbu(value) for value in macro["size"])
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    # -------------------------------------------------------------------------
    # Nets and shapes
    # -------------------------------------------------------------------------

    def read_nets(self, windows):
        self.windows = windows
        self.bin_step = self.dbu(BIN_UM)
        self.bins = defaultdict(list)
        for index, window in enumerate(windows):
            for key in self._bins(window):
                self.bins[key].append(index)
        self.shapes = [defaultdict(list) for _ in windows]
        self.net_pins = {}
        self.pin_net = {}
        self.net_use = {}

        body, count = self.section("SPECIALNETS")
        found = self._read_net_section(body, special=True)
        if found != count:
            raise InputError(f"SPECIALNETS declares {count} nets and holds {found}")
        body, count = self.section("NETS")
        found = self._read_net_section(body, special=False)
        if found != count:
            raise InputError(f"NETS declares {count} nets and holds {found}")
        self._read_pins()
        self._read_fills()
        self._add_cell_shapes()

    def _bins(self, box):
        step = self.bin_step
        for x in range(int(box[0] // step), int(box[2] // step) + 1):
            for y in range(int(box[1] // step), int(box[3] // step) + 1):
                yield (x, y)

    def _add(self, layer, x1, y1, x2, y2, net):
        if layer not in TRACK_LAYERS:
            return
        step = self.bin_step
        column_low, column_high = int(x1 // step), int(x2 // step)
        row_low, row_high = int(y1 // step), int(y2 // step)
        if column_low == column_high and row_low == row_high:
            hits = self.bins.get((column_low, row_low))
            if not hits:
                return
        else:
            hits = set()
            for x in range(column_low, column_high + 1):
                for y in range(row_low, row_high + 1):
                    hits.update(self.bins.get((x, y), ()))
        for index in hits:
            window = self.windows[index]
            if x1 < window[2] and x2 > window[0] and y1 < window[3] and y2 > window[1]:
                self.shapes[index][layer].append((x1, y1, x2, y2, net))

    def _add_via(self, name, x, y, net):
        shapes = self.vias.get(name)
        if shapes is None:
            return False
        for layer, x1, y1, x2, y2 in shapes:
            self._add(layer, x + x1, y + y1, x + x2, y + y2, net)
        return True

    def _read_net_section(self, body, special):
        count = 0
        tokens = []
        for line in body.split("\n"):
            words = line.split()
            if not words:
                continue
            tokens += words
            if words[-1] == ";":
                self._read_net(tokens, special)
                tokens = []
                count += 1
        if tokens:
            raise InputError(f"unterminated net statement {' '.join(tokens[:6])}")
        return count

    def _read_net(self, tokens, special):
        if tokens[0] != "-":
            raise InputError(f"unread net statement {' '.join(tokens[:6])}")
        name = unescape(tokens[1])
        pins = []
        rule = None
        index = 2
        end = len(tokens) - 1
        while index < end:
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                if close - index != 3:
                    raise InputError(f"unread connection of net {name}: {' '.join(tokens[index:close + 1])}")
                inst, pin = unescape(tokens[index + 1]), tokens[index + 2]
                pins.append((inst, pin))
                index = close + 1
            elif token == "+":
                key = tokens[index + 1]
                if key in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP"):
                    if key == "USE":
                        self.net_use[name] = tokens[index + 2]
                    elif key == "NONDEFAULTRULE":
                        rule = self.rules.get(tokens[index + 2])
                        if rule is None:
                            raise InputError(f"net {name} names an unknown rule {tokens[index + 2]}")
                    index += 3
                elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index = self._read_route(tokens, index + 2, name, rule, special)
                else:
                    raise InputError(f"unread keyword + {key} of net {name}")
            else:
                raise InputError(f"unread token {token} of net {name}")
        if not special:
            self.net_pins[name] = pins
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = name

    def _read_route(self, tokens, index, net, rule, special):
        end = len(tokens) - 1
        while True:
            layer = tokens[index]
            index += 1
            width = None
            if special:
                width = int(tokens[index])
                index += 1
            taper = False
            while index < end and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK", "+"):
                if tokens[index] == "TAPER":
                    taper = True
                    index += 1
                elif tokens[index] == "TAPERRULE":
                    raise InputError(f"net {net} has a taper rule")
                elif tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK"):
                    index += 3
                elif tokens[index] == "+":
                    break
                else:
                    raise InputError(f"net {net} has {tokens[index]} wiring")
            if not special:
                width = self.dbu(self.library.layers[layer]["width"]) if layer in self.library.layers else 0
                if rule and not taper and layer in rule:
                    width = rule[layer]
            half = width // 2
            point = None
            while index < end:
                token = tokens[index]
                if token == "(":
                    close = index + 4 if tokens[index + 3] != ")" else index + 3
                    if tokens[close] != ")":
                        raise InputError(f"unread point of net {net}: {' '.join(tokens[index:index + 5])}")
                    x = point[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
                    y = point[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
                    extension = int(tokens[index + 3]) if close == index + 4 else (0 if special else half)
                    if point is not None:
                        self._wire(layer, point, (x, y, extension), half, net)
                    point = (x, y, extension)
                    index = close + 1
                elif token == "RECT":
                    dx1, dy1, dx2, dy2 = (int(tokens[index + k]) for k in (2, 3, 4, 5))
                    self._add(layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2, net)
                    index += 7
                elif token == "VIRTUAL":
                    point = (int(tokens[index + 2]), int(tokens[index + 3]), 0)
                    index += 5
                elif token == "MASK":
                    index += 2
                elif token == "NEW":
                    index += 1
                    break
                elif token == "+":
                    if special and tokens[index + 1] in ("SHAPE", "MASK"):
                        index += 3
                        continue
                    return index
                else:
                    if point is None or not self._add_via(token, point[0], point[1], net):
                        raise InputError(f"unread token {token} in the wiring of net {net}")
                    index += 1
                    if index < end and tokens[index] == "DO":
                        raise InputError(f"net {net} has a via array (DO ... BY ...)")
                    layer = self._other_layer(token, layer)
            else:
                return index

    def _other_layer(self, via, layer):
        metals = [shape[0] for shape in self.vias[via] if shape[0] in self.library.layers
                  and self.library.layers[shape[0]].get("type") == "ROUTING"]
        others = [name for name in metals if name != layer]
        return others[0] if others else layer

    def _wire(self, layer, start, end, half, net):
        (x1, y1, start_extension), (x2, y2, end_extension) = start, end
        if x1 == x2 and y1 == y2:
            return
        (low, low_extension), (high, high_extension) = sorted(((x1, start_extension), (x2, end_extension))
                                                              if y1 == y2 else ((y1, start_extension), (y2, end_extension)))
        if y1 == y2:
            self._add(layer, low - low_extension, y1 - half, high + high_extension, y1 + half, net)
        elif x1 == x2:
            self._add(layer, x1 - half, low - low_extension, x1 + half, high + high_extension, net)
        else:
            raise InputError(f"diagonal wire of net {net}")

    def _read_pins(self):
        body, count = self.section("PINS")
        self.port_direction = {}
        found = 0
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            found += 1
            net = unescape(words[words.index("NET") + 1]) if "NET" in words else None
            if "DIRECTION" in words:
                self.port_direction[unescape(words[1])] = words[words.index("DIRECTION") + 1]
            shapes = []
            for index, word in enumerate(words):
                if word == "LAYER":
                    values = [int(words[index + k]) for k in (3, 4, 7, 8)]
                    shapes.append((words[index + 1], values))
                elif word in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                    for layer, (x1, y1, x2, y2) in shapes:
                        box = transform((x1, y1, x2, y2), orient, 0, 0)
                        self._add(layer, x + box[0], y + box[1], x + box[2], y + box[3], net)
                    shapes = []
                elif word in ("POLYGON", "VIA"):
                    raise InputError(f"a block pin of net {net} has a {word.lower()}")
        if found != count:
            raise InputError(f"PINS declares {count} pins and holds {found}")

    def _read_fills(self):
        body, _ = self.section("FILLS", required=False)
        if body is None:
            return
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[:3] != ["-", "LAYER", words[2]] or "RECT" not in words or "POLYGON" in words:
                raise InputError(f"unread FILLS statement {' '.join(words[:8])}")
            for index, word in enumerate(words):
                if word == "RECT":
                    x1, y1, x2, y2 = (int(words[index + k]) for k in (2, 3, 6, 7))
                    self._add(words[2], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), "(fill)")

    def _add_cell_shapes(self):
        upper = {name for name, macro in self.library.macros.items()
                 if any(shape[0] in TRACK_LAYERS for shape in macro["obstructions"])
                 or any(shape[0] in TRACK_LAYERS for pin in macro["pins"].values() for shape in pin["shapes"])}
        for name, component in self.components.items():
            if component["master"] not in upper or component["status"] is None:
                continue
            macro = self.library.macros[component["master"]]
            width, height = macro["size"]
            shapes = [(shape, "(obstruction)") for shape in macro["obstructions"]]
            for pin_name, pin in macro["pins"].items():
                shapes += [(shape, self.pin_net.get((name, pin_name), "(pin)")) for shape in pin["shapes"]]
            for shape, net in shapes:
                if shape[0] == "POLYGON":
                    if shape[1] in TRACK_LAYERS:
                        raise InputError(f"{component['master']} has a polygon on {shape[1]}")
                    continue
                if shape[0] not in TRACK_LAYERS:
                    continue
                box = transform(shape[1:], component["orient"], width, height)
                self._add(shape[0], component["x"] + self.dbu(box[0]), component["y"] + self.dbu(box[1]),
                          component["x"] + self.dbu(box[2]), component["y"] + self.dbu(box[3]), net)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_placement(plan, record, layout, faults, report):
    prefix = plan["prefix"]
    group_kinds = [kind for kind, _ in plan["group_cells"]]
    ring_kinds = [kind for kind, _ in plan["ring_cells"]]
    masters = dict(plan["group_cells"] + plan["ring_cells"])

    groups = defaultdict(dict)
    for name, entry in record.items():
        groups[entry["group"]][name] = entry
    ring_groups = []
    faults.check(len(groups) == plan["groups"], f"placement: the record holds {len(groups)} groups, the plan {plan['groups']}")
    for group, entries in sorted(groups.items()):
        base = f"{prefix}g{group:02d}_"
        kinds = {name[len(base):] for name in entries if name.startswith(base)}
        strays = [name for name in entries if not name.startswith(base)]
        faults.check(not strays, f"placement: group {group} of the record holds {strays[:2]}")
        ring = set(ring_kinds) <= kinds
        if ring:
            ring_groups.append(group)
        wanted = set(group_kinds) | (set(ring_kinds) if ring else set())
        faults.check(not wanted - kinds, f"placement: group {group} of the record lacks {sorted(wanted - kinds)}")
        faults.check(not kinds - wanted, f"placement: group {group} of the record holds {sorted(kinds - wanted)} beyond the plan")
        for name, entry in entries.items():
            kind = name[len(base):]
            if kind in masters:
                faults.check(entry["master"] == masters[kind],
                             f"placement: the record makes {name} {entry['master']}, the plan {masters[kind]}")
        areas = {entry["area"] for entry in entries.values()}
        if ring:
            faults.check(areas == {plan["ring_area"]}, f"placement: ring group {group} stands in {areas}")
    faults.check(len(ring_groups) == plan["ring_groups"],
                 f"placement: {len(ring_groups)} ring groups, the plan {plan['ring_groups']}")

    # Counts by type
    plan_count = Counter()
    for _, master in plan["group_cells"]:
        plan_count[master] += plan["groups"]
    for _, master in plan["ring_cells"]:
        plan_count[master] += plan["ring_groups"]
    layout_spares = {name: c for name, c in layout.components.items() if name.startswith(prefix)}
    layout_count = Counter(c["master"] for c in layout_spares.values())
    good_count = Counter()

    for name, entry in sorted(record.items()):
        component = layout_spares.get(name)
        if component is None:
            faults.add(f"placement: {name} is missing from the layout")
            continue
        if component["master"] != entry["master"]:
            faults.add(f"placement: {name} is {component['master']}, the record has {entry['master']}")
            continue
        if component["status"] != "FIXED":
            faults.add(f"placement: {name} is {component['status'] or 'UNPLACED'}, not FIXED")
            continue
        x, y = component["x"] / layout.units, component["y"] / layout.units
        orient = DEF_ORIENT.get(entry["orient"], entry["orient"])
        if abs(x - entry["x"]) > 0.0005 or abs(y - entry["y"]) > 0.0005 or component["orient"] != orient:
            faults.add(f"placement: {name} stands at {x:.3f} {y:.3f} {component['orient']}, "
                       f"the record has {entry['x']:.3f} {entry['y']:.3f} {orient}")
            continue
        good_count[entry["master"]] += 1
    for name in sorted(set(layout_spares) - set(record)):
        faults.add(f"placement: {name} ({layout_spares[name]['master']}) has the prefix and is not in the record")

    report.append("The following table gives the spares of each type in the plan, in the layout, and FIXED at")
    report.append("their recorded place and orientation.")
    report.append("")
    report.append(f"  {'Type':<24}{'Plan':>6}{'Layout':>8}{'As recorded':>13}")
    for master in sorted(set(plan_count) | set(layout_count)):
        report.append(f"  {master:<24}{plan_count[master]:>6}{layout_count[master]:>8}{good_count[master]:>13}")
        faults.check(layout_count[master] == plan_count[master],
                     f"placement: {layout_count[master]} {master} in the layout, the plan {plan_count[master]}")
    report.append(f"  {'Total':<24}{sum(plan_count.values()):>6}{sum(layout_count.values()):>8}{sum(good_count.values()):>13}")
    report.append("")
    report.append(f"Ring groups (two more flops on ring_clk): {', '.join(str(group) for group in ring_groups)}.")
    return ring_groups


def is_buffer(library, master):
    pins = library.macros[master]["pins"]
    return "A" in pins and len([p for p in pins.values() if p["direction"] == "INPUT" and p["use"] == "SIGNAL"]) == 1


def net_drivers(layout, library, net):
    drivers = []
    for inst, pin in layout.net_pins.get(net, []):
        if inst == "PIN":
            if layout.port_direction.get(pin) == "INPUT":
                drivers.append(("PIN", pin))
            continue
        macro = library.macros.get(layout.components.get(inst, {}).get("master"))
        if macro and macro["pins"].get(pin, {}).get("direction") == "OUTPUT":
            drivers.append((inst, pin))
    return drivers


def clock_source(layout, library, net, memo):
    """Block port of a net, the clock gates and the buffers, inverters and delay cells on the way."""
    if net in memo:
        return memo[net]
    gates = []
    cells = []
    seen = set()
    current = net
    result = (None, gates, "no driver", cells)
    for _ in range(64):
        if current is None or current in seen:
            result = (None, gates, "an open or looped tree", cells)
            break
        seen.add(current)
        drivers = net_drivers(layout, library, current)
        if len(drivers) != 1:
            result = (None, gates, f"{len(drivers)} drivers on {current}", cells)
            break
        inst, pin = drivers[0]
        if inst == "PIN":
            result = (pin, gates, None, cells)
            break
        master = layout.components[inst]["master"]
        pins = library.macros[master]["pins"]
        if "CLK" in pins and pin == "GCLK":
            gates.append(inst)
            current = layout.pin_net.get((inst, "CLK"))
        elif is_buffer(library, master):
            cells.append((inst, pin))
            current = layout.pin_net.get((inst, "A"))
        else:
            result = (None, gates, f"{inst} ({master}) is not a buffer, inverter or clock gate", cells)
            break
    memo[net] = result
    return result


def signal_pins(library, master):
    pins = library.macros[master]["pins"]
    inputs = [name for name, pin in pins.items() if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "OUTPUT" and pin["use"] not in ("POWER", "GROUND")]
    return inputs, outputs


def tie_cells(plan, record):
    masters = {master for kind, master in plan["group_cells"] + plan["ring_cells"] if kind.startswith("tie")}
    return {name for name, entry in record.items() if entry["master"] in masters}


def tie_nets(plan, record, layout, library):
    nets = {}
    for tie in tie_cells(plan, record):
        if tie in layout.components:
            _, outputs = signal_pins(library, layout.components[tie]["master"])
            if len(outputs) == 1:
                nets[tie] = layout.pin_net.get((tie, outputs[0]))
    return nets


def check_connections(plan, record, layout, library, used, faults, report):
    memo = {}
    ties = tie_cells(plan, record)
    nets = tie_nets(plan, record, layout, library)
    tie_loads = Counter()
    tie_inputs_left = Counter()
    tied_inputs = 0
    changed_pins = 0
    clock_pins = Counter()
    clock_drivers = Counter()
    open_outputs = 0
    present = [name for name in record if name in layout.components]

    for name in sorted(present):
        entry = record[name]
        master = layout.components[name]["master"]
        inputs, outputs = signal_pins(library, master)

        # Pins of a used spare on the nets of the change
        change = used[name]["pins"] if name in used else {}
        for pin, net in sorted(change.items()):
            found = layout.pin_net.get((name, pin))
            line = used[name]["lines"][pin]
            if pin == "CLK":
                faults.add(f"connections: the used record connects {name} CLK (line {line}), which stays on its tree")
            elif found != net:
                faults.add(f"connections: {name} {pin} is {'on ' + found if found else 'open'}, not on {net} "
                           f"as the used record has it (line {line})")
            else:
                changed_pins += 1

        if name in ties:
            faults.check(entry["tie"] == "-", f"connections: the record ties the tie cell {name} to {entry['tie']}")
            continue
        data = [pin for pin in inputs if pin != "CLK"]
        if data and entry["tie"] not in ties:
            faults.add(f"connections: the record gives {name} the tie {entry['tie']}, which is not a tie cell")
            continue
        tie_net = nets.get(entry["tie"])
        for pin in inputs:
            net = layout.pin_net.get((name, pin))
            if pin == "CLK":
                if net is None:
                    faults.add(f"connections: {name} CLK is open")
                    continue
                source, gates, reason, _ = clock_source(layout, library, net, memo)
                gate = plan["clock_gates"].get(entry["clock"])
                if layout.net_use.get(net) != "CLOCK":
                    faults.add(f"connections: {name} CLK is on {net}, which is not a clock net")
                elif source != entry["clock"]:
                    faults.add(f"connections: {name} CLK is on {net} from {source or reason}, not from {entry['clock']}")
                elif gate is None and gates:
                    faults.add(f"connections: {name} CLK is on {net} behind {' and '.join(gates)}, "
                               f"but spare_clock_gates names no gate for {entry['clock']}")
                elif gate is None:
                    clock_pins[entry["clock"]] += 1
                elif not gates:
                    faults.add(f"connections: {name} CLK is on {net}, on the ungated tree of {entry['clock']}, "
                               f"not behind {gate}")
                elif gates != [gate]:
                    faults.add(f"connections: {name} CLK is on {net} behind {' and '.join(gates)}, not behind {gate} alone")
                else:
                    clock_pins[entry["clock"]] += 1
                    driver = next(inst for inst, p in layout.net_pins[net] if inst != "PIN" and
                                  library.macros[layout.components[inst]["master"]]["pins"][p]["direction"] == "OUTPUT")
                    clock_drivers[layout.components[driver]["master"]] += 1
                continue
            if pin in change:
                continue
            tie_inputs_left[entry["tie"]] += 1
            if net is None:
                faults.add(f"connections: {name} {pin} is open, not on the net of {entry['tie']}")
            elif net != tie_net:
                faults.add(f"connections: {name} {pin} is on {net}, not on the net of {entry['tie']}")
            else:
                tied_inputs += 1
        for pin in outputs:
            if pin in change:
                continue
            net = layout.pin_net.get((name, pin))
            others = [p for p in layout.net_pins.get(net, []) if p != (name, pin)] if net else []
            if others:
                faults.add(f"connections: {name} {pin} drives {net}, which has {len(others)} more pins")
            else:
                open_outputs += 1

    # A tie cell whose inputs a change took all may be left open, and one that
    # the change uses drives the change's own loads.
    for tie in sorted(ties & set(present)):
        net = nets.get(tie)
        if net is None:
            if tie_inputs_left[tie] or not used:
                faults.add(f"connections: the output of {tie} is open")
            continue
        for inst, pin in layout.net_pins[net]:
            if inst == tie:
                continue
            if tie in used:
                tie_loads[tie] += 1
                continue
            entry = record.get(inst)
            component = layout.components.get(inst)
            if inst == "PIN" or entry is None or component is None:
                faults.add(f"connections: the tie net {net} of {tie} reaches {inst} {pin}, which is not a spare")
                continue
            inputs, _ = signal_pins(library, component["master"])
            if pin not in inputs or pin == "CLK":
                faults.add(f"connections: the tie net {net} of {tie} reaches {inst} {pin}, which is not a spare data input")
            elif entry["tie"] != tie:
                faults.add(f"connections: the tie net {net} of {tie} reaches {inst} {pin}, whose tie is {entry['tie']}")
            else:
                tie_loads[tie] += 1
        if tie_loads[tie] > plan["tie_fanout"]:
            faults.add(f"connections: the tie net {net} of {tie} holds {tie_loads[tie]} inputs, over {plan['tie_fanout']}")

    report.append("The following table gives the connections of the spares as found.")
    report.append("")
    report.append(f"  {'Item':<52}{'Count':>8}")
    report.append(f"  {'Tie cells':<52}{len(ties & set(present)):>8}")
    report.append(f"  {'Spare inputs on the net of their own tie cell':<52}{tied_inputs:>8}")
    report.append(f"  {'Most inputs on one tie net (limit ' + str(plan['tie_fanout']) + ')':<52}"
                  f"{max(tie_loads.values(), default=0):>8}")
    for clock in sorted(clock_pins):
        report.append(f"  {'Spare flop clock pins behind the gate of ' + clock:<52}{clock_pins[clock]:>8}")
    report.append(f"  {'Spare outputs open':<52}{open_outputs:>8}")
    if used:
        report.append(f"  {'Pins of used spares on the net of the used record':<52}{changed_pins:>8}")
        report.append(f"  {'Tie cells left with no input':<52}"
                      f"{sum(1 for tie in ties & set(present) if not tie_inputs_left[tie]):>8}")
    report.append("")
    report.append("A tie net is the net on the tie cell's output, whatever its name. A spare flop's clock pin is")
    report.append("judged to be on its clock's tree when its net is a clock net (USE CLOCK) that traces back")
    report.append("through buffers, inverters and delay cells to the block port of the recorded clock, through")
    report.append("the spare clock gate of that clock and no other clock gate. The nets that hold the spare")
    report.append("clock pins are driven by")
    report.append(", ".join(f"{master} ({count})" for master, count in sorted(clock_drivers.items())) + ".")
    return memo


def is_tie_high(library, master):
    inputs, outputs = signal_pins(library, master)
    return not inputs and outputs == [TIE_HIGH_PIN]


def gated_tree(layout, library, record, clock, net, faults, gate):
    """Spare flop clock pins and tree cells behind a gate's GCLK, with a fault for any other load."""
    flops = 0
    cells = 0
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            faults.add(f"gates: the gated tree of {gate} loops at {current}")
            continue
        seen.add(current)
        for inst, pin in layout.net_pins.get(current, []):
            if inst == "PIN":
                faults.add(f"gates: the gated tree of {gate} reaches the block port {pin}")
                continue
            master = layout.components[inst]["master"]
            if library.macros[master]["pins"][pin]["direction"] == "OUTPUT":
                continue
            entry = record.get(inst)
            if is_buffer(library, master) and pin == "A":
                cells += 1
                _, outputs = signal_pins(library, master)
                following = layout.pin_net.get((inst, outputs[0])) if len(outputs) == 1 else None
                if following is None:
                    faults.add(f"gates: the gated tree of {gate} ends at {inst} ({master}), whose output is open")
                else:
                    pending.append(following)
            elif entry is not None and entry["clock"] == clock and pin == "CLK":
                flops += 1
            else:
                faults.add(f"gates: the gated tree of {gate} reaches {inst} {pin}, which is not a spare flop on {clock}")
    return flops, cells


def check_clock_gates(plan, record, layout, library, used, memo, faults, report):
    used_nets = {net for spare in used.values() for net in spare["pins"].values()}
    highs = sorted(name for name, entry in record.items()
                   if name in layout.components and name not in used and is_tie_high(library, entry["master"]))
    rows = []
    ties = []
    for clock, gate in sorted(plan["clock_gates"].items()):
        tie = f"{gate}_off"
        component = layout.components.get(gate)
        if component is None:
            faults.add(f"gates: {gate} ({clock}) is missing from the layout")
            continue
        if component["master"] != plan["gate_master"]:
            faults.add(f"gates: {gate} is {component['master']}, the settings {plan['gate_master']}")
            continue
        if component["status"] is None:
            faults.add(f"gates: {gate} is not placed")
            continue

        # Clock input on the ungated tree
        net = layout.pin_net.get((gate, "CLK"))
        source, gates, reason, _ = clock_source(layout, library, net, memo) if net else (None, [], "open", [])
        if source != clock:
            faults.add(f"gates: {gate} CLK is on {net} from {source or reason}, not from {clock}")
        elif gates:
            faults.add(f"gates: {gate} CLK is on {net} behind the clock gate {gates[0]}")

        # Enable held low, or high for a change that uses a spare flop
        users = sorted(name for name in used if record[name]["clock"] == clock)
        tie_component = layout.components.get(tie)
        tie_net = None
        if tie_component is None:
            faults.add(f"gates: the tie cell {tie} of {gate} is missing from the layout")
        elif tie_component["master"] != plan["gate_tie_master"]:
            faults.add(f"gates: {tie} is {tie_component['master']}, the settings {plan['gate_tie_master']}")
        else:
            _, outputs = signal_pins(library, tie_component["master"])
            tie_net = layout.pin_net.get((tie, outputs[0]))
        enable = layout.pin_net.get((gate, "GATE"))
        driver_text = "open"
        if enable is not None:
            drivers = net_drivers(layout, library, enable)
            driver_text = ", ".join(f"{inst} {pin}" for inst, pin in drivers) or "no driver"
        if not users:
            if tie_component is not None and enable is None:
                faults.add(f"gates: {gate} GATE is open, not on the net of {tie}")
            elif tie_component is not None and enable != tie_net:
                faults.add(f"gates: {gate} GATE is on {enable}, not on the net of {tie}")
            elif tie_net is not None:
                others = [f"{inst} {pin}" for inst, pin in layout.net_pins[tie_net]
                          if (inst, pin) not in ((gate, "GATE"), (tie, outputs[0]))]
                faults.check(not others, f"gates: the net {tie_net} of {tie} reaches {others[0] if others else ''} "
                                         f"beyond {gate} GATE")
        else:
            drivers = net_drivers(layout, library, enable) if enable else []
            high = (len(drivers) == 1 and drivers[0][0] != "PIN"
                    and is_tie_high(library, layout.components[drivers[0][0]]["master"]))
            if enable is None:
                faults.add(f"gates: {gate} GATE is open, though the change uses {users[0]} on {clock}")
            elif len(drivers) != 1:
                faults.add(f"gates: {gate} GATE is on {enable} with {len(drivers)} drivers, "
                           f"though the change uses {users[0]} on {clock}")
            elif drivers[0][0] == tie:
                faults.add(f"gates: {gate} GATE is still on {enable} from {tie}, though the change uses {users[0]} on {clock}")
            elif not high and enable not in used_nets:
                faults.add(f"gates: {gate} GATE is on {enable} from {driver_text}, not from a tie-high cell or a net "
                           f"of the used record, though the change uses {users[0]} on {clock}")

        # Test enable from the scan enable port through buffers
        scan = layout.pin_net.get((gate, "SCE"))
        source, gates, reason, cells = clock_source(layout, library, scan, memo) if scan else (None, [], "open", [])
        inverters = sum(1 for _, pin in cells if pin == INVERTING_OUTPUT)
        if source != SCAN_ENABLE_PORT or gates:
            faults.add(f"gates: {gate} SCE is on {scan} from {source or reason}"
                       f"{' behind ' + gates[0] if gates else ''}, not from {SCAN_ENABLE_PORT} through buffers")
        elif inverters % 2:
            faults.add(f"gates: {gate} SCE is on {scan} through {inverters} inverters, so it takes {SCAN_ENABLE_PORT} inverted")

        # Gated tree and the tie-high a change would use
        gated = layout.pin_net.get((gate, "GCLK"))
        if gated is None:
            faults.add(f"gates: {gate} GCLK is open")
            flops, cells_behind = 0, 0
        else:
            flops, cells_behind = gated_tree(layout, library, record, clock, gated, faults, gate)
        x, y = component["x"], component["y"]
        nearest = min(((abs(layout.components[name]["x"] - x) + abs(layout.components[name]["y"] - y)) / layout.units, name)
                      for name in highs) if highs else (None, "none")
        tie_distance = ((abs(tie_component["x"] - x) + abs(tie_component["y"] - y)) / layout.units
                        if tie_component and tie_component["status"] else None)
        rows.append((clock, gate, x / layout.units, y / layout.units, component["orient"], flops, cells_behind,
                     nearest, len(cells) - inverters, inverters))
        ties.append((gate, tie, tie_distance, enable or "open", driver_text, ", ".join(users) or "none"))

    report.append(f"The following table gives each spare clock gate ({plan['gate_master']}) of the settings, its place")
    report.append("(origin in um), the spare flop clock pins and the buffers and inverters of its gated tree, the")
    report.append("tie-high spare nearest to it that a change would tie its enable to (x plus y from origin to")
    report.append(f"origin), and the buffers and inverters between its test enable and the {SCAN_ENABLE_PORT} port.")
    report.append("")
    report.append(f"  {'Clock':<10}{'Gate':<26}{'x':>10}{'y':>9}  {'Orient':<7}{'Flops':>6}{'Tree':>6}  "
                  f"{'Nearest tie-high':<20}{'um':>8}{'SCE buffers':>13}{'inverters':>11}")
    for clock, gate, x, y, orient, flops, cells_behind, (distance, high), buffers, inverters in rows:
        distance_text = f"{distance:.1f}" if distance is not None else "-"
        report.append(f"  {clock:<10}{gate:<26}{x:>10.3f}{y:>9.3f}  {orient:<7}{flops:>6}{cells_behind:>6}  "
                      f"{high:<20}{distance_text:>8}{buffers:>13}{inverters:>11}")
    report.append("")
    report.append("The following table gives each gate's tie-low cell, its distance from the gate, the net on the")
    report.append("gate's enable with its driver, and the used spare flops of the gate's clock.")
    report.append("")
    report.append(f"  {'Gate':<26}{'Tie-low cell':<30}{'um':>8}  {'Enable net':<30}{'Driver':<32}Used flops")
    for gate, tie, distance, enable, driver, users in ties:
        distance_text = f"{distance:.1f}" if distance is not None else "-"
        report.append(f"  {gate:<26}{tie:<30}{distance_text:>8}  {enable:<30}{driver:<32}{users}")
    report.append("")
    report.append("A gate's clock input must trace to its clock's port through buffers, inverters and delay cells")
    report.append("alone. Its enable must be on its tie-low cell's net, which holds no other pin, unless the used")
    report.append("record uses a spare flop of its clock, and then on a net with one driver, a tie-high cell or a")
    report.append(f"net that the used record names. Its test enable must trace to the {SCAN_ENABLE_PORT} port through")
    report.append("buffers, and inverters in pairs, since the repair of the scan enable tree inserts them so. Every")
    report.append("load of its gated tree must be a buffer, an inverter or the clock pin of a spare flop of its clock.")
    return rows


def spare_type(entry):
    return entry["master"] + (f" {entry['clock']}" if entry["clock"] != "-" else "")


def check_chains(plan, record, chains, used, faults):
    prefix = plan["prefix"]
    chain_of = {}
    for index, names in sorted(chains.items()):
        for name in names:
            if not name.startswith(prefix):
                continue
            if name in chain_of:
                faults.add(f"chains: {name} stands in chain {chain_of[name]} and in chain {index}")
            chain_of.setdefault(name, index)

    # A used spare flop whose scan pins the change connects has joined a chain
    # of its own clock's domain, chain 7 for ring_clk.
    joined = {}
    for name, spare in sorted(used.items()):
        entry = record[name]
        scan = [pin for pin in SCAN_PINS if pin in spare["pins"]]
        if entry["clock"] == "-" or not scan:
            continue
        joined[name] = chain_of.get(name)
        if name not in chain_of:
            faults.add(f"chains: {name} takes {' and '.join(scan)} from the change and is in no scan chain")
        elif (chain_of[name] == 7) != (entry["clock"] == "ring_clk"):
            faults.add(f"chains: {name} on {entry['clock']} stands in chain {chain_of[name]}")
    for name, index in sorted(chain_of.items()):
        if name not in joined:
            faults.add(f"chains: chain {index} holds {name}, whose scan pins no change connects")
    return joined


def check_distance(plan, record, layout, library, chains, memo, used, faults, report):
    prefix = plan["prefix"]
    registers = {}
    register_masters = Counter()
    for name, component in layout.components.items():
        if name.startswith(prefix) or component["status"] is None:
            continue
        pins = library.macros[component["master"]]["pins"]
        if "CLK" in pins and pins["CLK"]["direction"] == "INPUT" and ("Q" in pins or "Q_N" in pins):
            registers[name] = component
            register_masters[component["master"]] += 1
    if not registers:
        raise InputError("the layout holds no registers")
    if 7 not in chains:
        raise InputError("the scan chain report has no chain 7")
    # Spare flops that a change joined to chain 7 are judged with the chains.
    ring = {name for name in chains[7] if not name.startswith(prefix)}
    unknown = ring - set(registers)
    if unknown:
        raise InputError(f"chain 7 names {len(unknown)} flops that are not registers of the layout, such as {sorted(unknown)[0]}")
    synchronizer = {name for name in ring if name.startswith(RING_RESET_SYNC)}
    if len(synchronizer) != 2:
        raise InputError(f"chain 7 holds {len(synchronizer)} flops of {RING_RESET_SYNC[:-1]}, "
                         "not the two of the ring reset synchronizer")

    # Chain 7 must hold exactly the registers on ring_clk.
    on_ring = set()
    for name in registers:
        net = layout.pin_net.get((name, "CLK"))
        if net and clock_source(layout, library, net, memo)[0] == "ring_clk":
            on_ring.add(name)
    faults.check(on_ring == ring, f"reach: chain 7 holds {len(ring)} flops and ring_clk clocks {len(on_ring)} registers, "
                 f"{len(ring ^ on_ring)} differ")

    # Channels of the symbol column
    symbols = [name for name, c in layout.components.items() if c["master"] == plan["sym_master"]]
    if len(symbols) not in (1, 4):
        raise InputError(f"the layout holds {len(symbols)} symbol macros, not 4 or 1")
    boxes = [layout.box(name) for name in symbols]
    column = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    # A register between the corridor's east edge and the column, in a
    # channel's mouth, belongs to the channels too.
    def category(component):
        x, y = component["x"], component["y"]
        for area in plan["areas"]:
            x0, y0, x1, y1 = (layout.dbu(value) for value in area["box"])
            if x0 <= x < x1 and y0 <= y < y1:
                return area["name"]
        if column[0] - layout.dbu(10.0) <= x <= column[2] and column[1] <= y <= column[3]:
            return "channels"
        return "outside"

    categories = {name: category(component) for name, component in registers.items()}

    ties = tie_cells(plan, record)
    spares = defaultdict(list)
    for name, entry in record.items():
        component = layout.components.get(name)
        if name in ties or component is None:
            continue
        points = spares[spare_type(entry)]
        if name not in used:
            points.append((component["x"], component["y"]))

    figures = {}
    rows = []
    for label in sorted(spares):
        points = spares[label]
        if not points:
            faults.add(f"reach: no spare {label} is left")
            continue
        west = [(px, py) for px, py in points if px < column[0]]
        ring_type = label.endswith(" ring_clk")
        clocked = label.endswith("_clk")
        names = [name for name in registers if (name in ring) == ring_type] if clocked else list(registers)
        by_category = defaultdict(list)
        for name in names:
            x, y = registers[name]["x"], registers[name]["y"]
            key = "ring" if ring_type else categories[name]
            # The ring reset synchronizer stands by its pin at the west edge and
            # takes no late change, so its distance is reported alone.
            if ring_type and name in synchronizer:
                key = "ring reset synchronizer"
            candidates = west if key == "channels" else points
            if not candidates:
                faults.add(f"reach: no spare {label} stands west of the symbol column")
                continue
            distance = min(abs(x - px) + abs(y - py) for px, py in candidates) / layout.units
            by_category[key].append((distance, name))
        for key, values in sorted(by_category.items()):
            greatest, far = max(values)
            mean = sum(value for value, _ in values) / len(values)
            bound = plan["reach"].get(key)
            rows.append((label, key, len(values), greatest, mean, bound, far))
            figures[(label, key)] = (greatest, mean)
            if key == "ring reset synchronizer":
                pass
            elif bound is None:
                faults.add(f"reach: spare_reach gives no bound for {key}")
            elif greatest > bound:
                over = sum(1 for value, _ in values if value > bound)
                faults.add(f"reach: {over} registers in {key} lie over {bound:g} um from a spare {label}, "
                           f"the farthest {far} at {greatest:.1f} um")

    report.append(f"Registers are the placed cells, spares excepted, whose master has a CLK input and a Q or")
    report.append(f"Q_N output: {len(registers)} of them (" +
                  ", ".join(f"{master} {count}" for master, count in sorted(register_masters.items())) + ").")
    report.append(f"The ring_clk registers are the {len(ring)} flops of scan chain 7. The channels are the bounding")
    report.append(f"box of the {len(symbols)} symbol macro(s), x {column[0] / layout.units:.2f} to {column[2] / layout.units:.2f} um and "
                  f"y {column[1] / layout.units:.2f} to {column[3] / layout.units:.2f} um.")
    report.append("A register in the channels is judged against the spares west of the column alone, since it")
    report.append("is reached through the channel's west mouth.")
    counts = Counter(categories.values())
    report.append("Registers by area: " + ", ".join(f"{key} {counts[key]}" for key in sorted(counts)) + ".")
    report.append("")
    report.append("The following table gives the distance (x plus y, from origin to origin) from each register")
    report.append("to the nearest spare of each type, by the area that holds the register. The ring_clk flops")
    report.append("are judged against the ring_clk registers alone, and the core_clk flops against the others.")
    report.append(f"The two flops of the ring reset synchronizer ({RING_RESET_SYNC[:-1]}), at the west edge by their")
    report.append("pin, take no late change and are reported without a bound.")
    report.append("")
    report.append(f"  {'Spare type':<30}{'Area':<10}{'Registers':>10}{'Greatest':>10}{'Mean':>8}{'Bound':>7}  Farthest register")
    for label, key, count, greatest, mean, bound, far in rows:
        bound_text = f"{bound:g}" if bound is not None else "none"
        report.append(f"  {label:<30}{key:<10}{count:>10}{greatest:>10.1f}{mean:>8.1f}{bound_text:>7}  {far}")
    return figures


def spare_groups(record, layout):
    groups = defaultdict(list)
    for name, entry in record.items():
        if name in layout.components and layout.components[name]["status"] is not None:
            groups[entry["group"]].append(name)
    windows = {}
    margin = layout.dbu(WINDOW_MARGIN)
    for group, names in groups.items():
        boxes = [layout.box(name) for name in names]
        windows[group] = (min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
                          max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)
    return groups, windows


class Tracks:

    def __init__(self, layout, library, layer):
        self.vertical = library.layers[layer]["direction"] == "VERTICAL"
        axis = "X" if self.vertical else "Y"
        if (layer, axis) not in layout.tracks:
            raise InputError(f"the DEF has no TRACKS {axis} of {layer}")
        self.start, self.count, self.step = layout.tracks[(layer, axis)]

    # Tracks from low to high, both included
    def within(self, low, high):
        first = max(0, math.ceil((low - self.start) / self.step))
        last = min(self.count - 1, math.floor((high - self.start) / self.step))
        return range(first, last + 1)

    # Tracks strictly between low and high
    def inside(self, low, high):
        first = max(0, math.floor((low - self.start) / self.step) + 1)
        last = min(self.count - 1, math.ceil((high - self.start) / self.step) - 1)
        return range(first, last + 1)

    def position(self, index):
        return self.start + index * self.step


def merged_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def check_tracks(plan, record, layout, library, groups, windows, index_of, faults):
    nets = tie_nets(plan, record, layout, library)
    results = {}
    for group in sorted(groups):
        window = windows[group]
        own = {nets[name] for name in groups[group] if name in nets}
        shapes = layout.shapes[index_of[group]]
        results[group] = {}
        for layer in TRACK_LAYERS:
            tracks = Tracks(layout, library, layer)
            if tracks.vertical:
                span, low, high = (window[0], window[2]), window[1], window[3]
            else:
                span, low, high = (window[1], window[3]), window[0], window[2]
            indices = tracks.within(*span)
            if not indices:
                raise InputError(f"no {layer} track in the window of group {group}")
            covered = defaultdict(list)
            for x1, y1, x2, y2, net in shapes[layer]:
                if net in own:
                    continue
                across, along = ((x1, x2), (y1, y2)) if tracks.vertical else ((y1, y2), (x1, x2))
                along = (max(along[0], low), min(along[1], high))
                if along[1] <= along[0]:
                    continue
                for index in tracks.inside(*across):
                    if index in indices:
                        covered[index].append(along)
            used = sum(merged_length(intervals) for intervals in covered.values())
            share = 1.0 - used / ((high - low) * len(indices))
            results[group][layer] = (len(indices), share)
            if layer in SHARE_LAYERS and share < plan["free_share"]:
                faults.add(f"tracks: group {group} has {share:.3f} of its {layer} track length free, "
                           f"under {plan['free_share']:g}")
    return results


def check_pins(layout, library, groups, index_of, landing, used, faults):
    _, pad, _ = landing
    pad_x1, pad_y1, pad_x2, pad_y2 = (layout.dbu(value) for value in pad)
    spacing = layout.dbu(library.layers[LANDING_LAYER]["spacing"])
    tracks = Tracks(layout, library, LANDING_LAYER)
    reach = max(abs(value) for value in (pad_x1, pad_y1, pad_x2, pad_y2)) + spacing
    counts = {}
    for group in sorted(groups):
        shapes = layout.shapes[index_of[group]][LANDING_LAYER]
        for name in sorted(set(groups[group]) - set(used)):
            component = layout.components[name]
            macro = library.macros[component["master"]]
            inputs, outputs = signal_pins(library, component["master"])
            width, height = macro["size"]
            box = layout.box(name)
            near = [shape for shape in shapes if shape[0] < box[2] + reach and shape[2] > box[0] - reach
                    and shape[1] < box[3] + reach and shape[3] > box[1] - reach]
            for pin in [p for p in inputs if p != "CLK"] + outputs:
                own = layout.pin_net.get((name, pin))
                rects = []
                for shape in macro["pins"][pin]["shapes"]:
                    if shape[0] == "POLYGON" and shape[1] == PIN_LAYER:
                        raise InputError(f"{component['master']} {pin} has a polygon on {PIN_LAYER}")
                    if shape[0] != PIN_LAYER:
                        continue
                    placed = transform(shape[1:], component["orient"], width, height)
                    rects.append((component["x"] + layout.dbu(placed[0]), component["y"] + layout.dbu(placed[1]),
                                  component["x"] + layout.dbu(placed[2]), component["y"] + layout.dbu(placed[3])))
                if not rects:
                    raise InputError(f"{component['master']} {pin} has no {PIN_LAYER} shape")
                free = set()
                for x1, y1, x2, y2 in rects:
                    across, along = ((x1, x2), (y1, y2)) if tracks.vertical else ((y1, y2), (x1, x2))
                    for index in tracks.within(*across):
                        position = tracks.position(index)
                        if position in free:
                            continue
                        blocked = []
                        for sx1, sy1, sx2, sy2, net in near:
                            if net == own:
                                continue
                            if tracks.vertical:
                                if sx1 - spacing < position + pad_x2 and sx2 + spacing > position + pad_x1:
                                    blocked.append((sy1 - spacing - pad_y2, sy2 + spacing - pad_y1))
                            elif sy1 - spacing < position + pad_y2 and sy2 + spacing > position + pad_y1:
                                blocked.append((sx1 - spacing - pad_x2, sx2 + spacing - pad_x1))
                        if has_gap(along, blocked):
                            free.add(position)
                counts[(name, pin)] = len(free)
                if not free:
                    faults.add(f"pins: {name} {pin} has no free {LANDING_LAYER} track over its {PIN_LAYER} shape")
    return counts


def has_gap(span, blocked):
    """True where some point of the closed span lies outside every open interval."""
    low, high = span
    position = low
    for start, end in sorted(blocked):
        if start >= position:
            break
        position = max(position, end)
        if position > high:
            return False
    return position <= high


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--record", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True, action="append", help="settings files, later ones override")
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--used", help="pins of the spares that a change connects, with their nets")
    args = parser.parse_args()
    started = time.time()
    faults = Faults()

    try:
        for path in (args.record, args.chains, *args.settings):
            if not os.path.isfile(path):
                raise InputError(f"no file {path}")
        plan = spare_plan(read_settings(args.settings))
        record = read_record(args.record)
        chains = read_chains(args.chains)
        library = Library(args.lef)
        for master in {entry["master"] for entry in record.values()}:
            if master not in library.macros:
                raise InputError(f"no LEF macro {master}")
        used = read_used(args.used, record, library) if args.used else {}
        landing = library.landing()
        layout = Layout(args.def_file, library)
        missing = {c["master"] for c in layout.components.values()} - set(library.macros)
        if missing:
            raise InputError(f"no LEF macro for {sorted(missing)[:3]}")

        sections = {}
        sections["placement"] = []
        ring_groups = check_placement(plan, record, layout, faults, sections["placement"])
        groups, windows = spare_groups(record, layout)
        order = sorted(windows)
        index_of = {group: index for index, group in enumerate(order)}
        layout.read_nets([windows[group] for group in order])
        for inst, _ in layout.pin_net:
            if inst != "PIN" and inst not in layout.components:
                raise InputError(f"a net connects {inst}, which is not a component")

        sections["connections"] = []
        memo = check_connections(plan, record, layout, library, used, faults, sections["connections"])
        sections["gates"] = []
        gates = check_clock_gates(plan, record, layout, library, used, memo, faults, sections["gates"])
        joined = check_chains(plan, record, chains, used, faults)
        sections["distance"] = []
        figures = check_distance(plan, record, layout, library, chains, memo, used, faults, sections["distance"])
        tracks = check_tracks(plan, record, layout, library, groups, windows, index_of, faults)
        pins = check_pins(layout, library, groups, index_of, landing, used, faults)
    except Exception as error:
        # Anything that stops the check fails it, a parse error as much as a fault.
        message = f"input: {error}" if isinstance(error, InputError) else f"input: {type(error).__name__} {error}"
        print(f"FAIL {message}")
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as out:
            out.write(f"Spare cell readiness of {args.def_file}\n\nFAIL {message}\n")
        print(f"spares: FAIL, the check could not run ({message})")
        sys.exit(1)

    elapsed = time.time() - started
    write_report(args, plan, record, layout, library, landing, sections, ring_groups, groups, windows,
                 tracks, pins, figures, used, joined, gates, faults, elapsed)


def used_table(record, used, joined):
    lines = ["  The following table gives the spares that the change uses, by role, with each pin that it",
             "  connects and that pin's net.",
             "",
             f"    {'Role':<20}{'Spare':<24}{'Type':<22}{'Group':>6}  {'Area':<10}{'Pin':<9}Net"]
    for name in sorted(used, key=lambda name: (used[name]["role"], name)):
        entry = record[name]
        first = True
        for pin, net in sorted(used[name]["pins"].items(), key=lambda item: used[name]["lines"][item[0]]):
            if first:
                lines.append(f"    {used[name]['role']:<20}{name:<24}{entry['master']:<22}{entry['group']:>6}  "
                             f"{entry['area']:<10}{pin:<9}{net}")
            else:
                lines.append(f"    {'':<20}{'':<24}{'':<22}{'':>6}  {'':<10}{pin:<9}{net}")
            first = False
    lines.append("")
    roles = Counter(spare["role"] for spare in used.values())
    lines.append("  Spares by role: " + ", ".join(f"{role} {count}" for role, count in sorted(roles.items())) + ".")
    lines.append("  Spare flops joined to a scan chain: " +
                 (", ".join(f"{name} (chain {index})" if index is not None else f"{name} (none)"
                            for name, index in sorted(joined.items())) or "none") + ".")
    return lines


def left_table(plan, record, layout, used):
    areas = [area["name"] for area in plan["areas"]]
    left = defaultdict(Counter)
    built = Counter()
    for name, entry in record.items():
        if name not in layout.components:
            continue
        label = spare_type(entry)
        built[label] += 1
        if name not in used:
            left[label][entry["area"]] += 1
    lines = ["  The following table gives the spares left for a later change, by type and by the area of",
             "  their group, with the count used and the count built.",
             "",
             f"    {'Type':<30}" + "".join(f"{area:>10}" for area in areas) + f"{'Left':>8}{'Used':>6}{'Built':>7}"]
    for label in sorted(built):
        count = sum(left[label].values())
        lines.append(f"    {label:<30}" + "".join(f"{left[label][area]:>10}" for area in areas)
                     + f"{count:>8}{built[label] - count:>6}{built[label]:>7}")
    totals = Counter()
    for label in left:
        totals.update(left[label])
    lines.append(f"    {'Total':<30}" + "".join(f"{totals[area]:>10}" for area in areas)
                 + f"{sum(totals.values()):>8}{sum(built.values()) - sum(totals.values()):>6}{sum(built.values()):>7}")
    return lines


def write_report(args, plan, record, layout, library, landing, sections, ring_groups, groups, windows,
                 tracks, pins, figures, used, joined, gates, faults, elapsed):
    via_name, pad, _ = landing
    spacing = library.layers[LANDING_LAYER]["spacing"]
    lines = [
        f"Spare cell readiness of {args.def_file}",
        f"Record {args.record}",
        f"Scan chains {args.chains}",
        f"Settings {', '.join(args.settings)}",
    ]
    if used:
        lines.append(f"Used spares {args.used}")
    lines.append("")
    method = (
        "Method. Spares are compared with the record and with the plan of the settings. A distance is "
        "x plus y in um from a register's origin to the nearest origin of a spare of the type. "
        f"Free tracks are the DEF tracks of {TRACK_LAYERS[0]} to {TRACK_LAYERS[-1]} in each layer's own direction, "
        f"in the bounding box of a group's cells grown by {WINDOW_MARGIN:g} um. A track is covered where its centre "
        "line lies inside a wire (its width, and half of it past each end of a signal wire), the metal of "
        "a via, a patch, a block pin or a cell's own shape, of any net but the group's tie nets. "
        f"A pin's reach is the count of {LANDING_LAYER} tracks whose centre line crosses a {PIN_LAYER} shape of "
        f"the pin (LEF port, placed by the cell's orientation and origin) at a point where a {via_name} "
        f"landing ({LANDING_LAYER} pad {pad[2] - pad[0]:.3f} x {pad[3] - pad[1]:.3f} um, centred on the track and on the shape) "
        f"keeps {spacing:g} um, the minimum {LANDING_LAYER} spacing taken box to box, from every {LANDING_LAYER} shape "
        "of another net. The pin's own net does not count, since a change cuts an input from its tie. "
        f"DEF sections read: {', '.join(sorted(READ_SECTIONS))}. Rows, regions, groups, "
        "blockages and properties are not read, since they hold no routed metal."
    )
    if used:
        method += (
            " The spares that the used record names are held to its nets pin by pin, and their other pins "
            "to their tie nets and clock trees as built. A used spare flop whose scan pins the change connects "
            "must stand in a scan chain of its own clock's domain, and no other spare in any chain. Distances "
            "and pin reach are those of the spares left, and free tracks are judged round every group."
        )
    lines += textwrap.wrap(method, 96)
    titles = iter(range(1, 11))

    def title(text):
        return ["", f"{next(titles)} {text}", ""]

    lines += title("Placement")
    lines += ["  " + line if line else "" for line in sections["placement"]]
    lines += title("Connections")
    lines += ["  " + line if line else "" for line in sections["connections"]]
    lines += title("Spare clock gates")
    lines += ["  " + line if line else "" for line in sections["gates"]]
    if used:
        lines += title("Spares used by the change")
        lines += used_table(record, used, joined)
        lines += title("Spares left")
        lines += left_table(plan, record, layout, used)
    lines += title("Distance to the spares" + (" left" if used else ""))
    lines += ["  " + line if line else "" for line in sections["distance"]]

    lines += title("Free tracks at each group")
    lines.append(f"  The following table gives the share of each layer's track length free in each group's window,")
    lines.append(f"  with the track count. The bound of {plan['free_share']:g} holds for {', '.join(SHARE_LAYERS)}.")
    lines.append("")
    header = f"  {'Group':>5}  {'Area':<9}"
    for layer in TRACK_LAYERS:
        header += f"{layer:>15}"
    lines.append(header)
    for group in sorted(tracks):
        area = record[groups[group][0]]["area"]
        row = f"  {group:>5}  {area:<9}"
        for layer in TRACK_LAYERS:
            count, share = tracks[group][layer]
            row += f"{share:>10.3f}{count:>5}"
        lines.append(row)
    least = {}
    for layer in TRACK_LAYERS:
        group = min(tracks, key=lambda g: tracks[g][layer][1])
        least[layer] = (tracks[group][layer][1], group)
    lines.append("")
    lines.append("  Least free share by layer: " +
                 ", ".join(f"{layer} {share:.3f} (group {group})" for layer, (share, group) in least.items()) + ".")

    lines += title("Pin reach" + (" of the spares left" if used else ""))
    histogram = Counter(min(count, 6) for count in pins.values())
    lines.append(f"  The following table gives the count of spare signal pins (CLK excepted) by free {LANDING_LAYER}")
    lines.append(f"  tracks. A pin with none is unreachable.")
    lines.append("")
    lines.append(f"  {'Free tracks':<14}{'Pins':>6}")
    for count in sorted(histogram):
        label = f"{count}" if count < 6 else "6 or more"
        lines.append(f"  {label:<14}{histogram[count]:>6}")
    lines.append(f"  {'Total':<14}{len(pins):>6}")
    unreachable = sorted(key for key, count in pins.items() if count == 0)

    lines += title("Faults")
    lines += [f"  FAIL {fault}" for fault in faults.items] or ["  None."]
    lines.append("")
    lines.append(f"Run time {elapsed:.0f} s.")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(args.groups, "w") as out:
        columns = ["group", "area", "ring", "cells", "x_um", "y_um", "width_um", "height_um"]
        for layer in TRACK_LAYERS:
            columns += [f"tracks_{layer}", f"free_{layer}"]
        columns += ["pins", "unreachable", "least_free_tracks"] + (["used"] if used else [])
        out.write("\t".join(columns) + "\n")
        margin = layout.dbu(WINDOW_MARGIN)
        for group in sorted(groups):
            window = windows[group]
            group_pins = [count for (name, _), count in pins.items() if record[name]["group"] == group]
            values = [group, record[groups[group][0]]["area"], "yes" if group in ring_groups else "no", len(groups[group]),
                      f"{(window[0] + margin) / layout.units:.3f}", f"{(window[1] + margin) / layout.units:.3f}",
                      f"{(window[2] - window[0] - 2 * margin) / layout.units:.3f}",
                      f"{(window[3] - window[1] - 2 * margin) / layout.units:.3f}"]
            for layer in TRACK_LAYERS:
                count, share = tracks[group][layer]
                values += [count, f"{share:.3f}"]
            values += [len(group_pins), sum(1 for count in group_pins if count == 0), min(group_pins, default=0)]
            if used:
                values.append(sum(1 for name in groups[group] if name in used))
            out.write("\t".join(str(value) for value in values) + "\n")

    spares = sum(1 for name in record if name in layout.components)
    print(f"spares: {spares} spares in {len(groups)} groups, {len(pins)} signal pins, {len(unreachable)} unreachable")
    worst = max(((greatest, label, key) for (label, key), (greatest, _) in figures.items() if key not in ("channels",)),
                default=None)
    if worst:
        print(f"spares: farthest register {worst[0]:.1f} um from a spare {worst[1]} ({worst[2]})")
    for clock, gate, x, y, _, flops, _, (distance, high), _, _ in gates:
        print(f"spares: {gate} at {x:.3f} {y:.3f} clocks {flops} spare flops on {clock}, nearest tie-high {high}"
              + (f" at {distance:.1f} um" if distance is not None else ""))
    print("spares: least free track share " + ", ".join(f"{layer} {share:.3f}" for layer, (share, _) in least.items()))
    if used:
        roles = Counter(spare["role"] for spare in used.values())
        left = Counter(record[name]["area"] for name in record if name in layout.components and name not in used)
        print(f"spares: {len(used)} used by the change (" + ", ".join(f"{role} {count}" for role, count in sorted(roles.items()))
              + f"), {sum(left.values())} of {spares} left (" + ", ".join(f"{area['name']} {left[area['name']]}"
                                                                      for area in plan["areas"]) + ")")
    for fault in faults.items:
        print(f"FAIL {fault}")
    print(f"spares: report {args.out}, groups {args.groups}, {elapsed:.0f} s")
    if faults.items:
        print(f"spares: FAIL, {len(faults.items)} faults")
        sys.exit(1)
    if used:
        print(f"spares: PASS, {spares} spares placed, {len(used)} connected as the used record has them, "
              f"the {spares - len(used)} left tied, within reach and reachable, spare flops behind their clock gates")
    else:
        print(f"spares: PASS, {spares} spares placed, tied, within reach and reachable, spare flops behind their "
              "clock gates")


if __name__ == "__main__":
    main()
