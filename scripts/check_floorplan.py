#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan targets of the placed block
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAMS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")

PIN_SIDES = [
    (r"in_", "north"),
    (r"out_", "south"),
    (r"ring_in_", "west"),
    (r"(core|ring)_clk$", "west"),
    (r"(core|ring)_rst_n$", "west"),
    (r"scan_in\[", "west"),
    (r"scan_en$", "west"),
    (r"test_mode$", "west"),
    (r"ring_out_", "east"),
    (r"scan_out\[", "east"),
]

class Faults:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)

    def check(self, condition, text):
        if not condition:
            self.add(text)


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_settings(paths):
    settings = {}
    for line in (line for path in ([paths] if isinstance(paths, str) else paths) for line in open(path)):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def section(text, title):
    match = re.search(rf"^{title}\b.*?$(.*?)^END {title}\b", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check_floorplan: the DEF has no {title} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((float(x) / units, float(y) / units, int(count_x), float(step_x) / units))

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        if not place:
            components[unescape(name)] = {"master": master, "placed": False}
            continue
        components[unescape(name)] = {
            "master": master, "placed": True,
            "x": float(place.group(2)) / units, "y": float(place.group(3)) / units,
            "orient": place.group(4), "status": place.group(1),
        }
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        name, net, rest = match.groups()
        layers = re.findall(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", rest)
        pins[unescape(name)] = {
            "net": unescape(net), "layers": layers, "special": "+ SPECIAL" in rest,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
        }
    design["pins"] = pins

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        name, rest = match.groups()
        nets[unescape(name)] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", rest)]
    design["nets"] = nets
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", section(text, "SPECIALNETS")))
    return design


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def core_box(design):
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    height = min(abs(a[1] - b[1]) for a in design["rows"] for b in design["rows"] if a[1] != b[1])
    y1 = max(row[1] for row in design["rows"]) + height
    return x0, y0, x1, y1, height


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlap(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def area(design, masters, kinds=("cells", "macros")):
    total = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        is_macro = component["master"].startswith("RM_")
        if ("macros" if is_macro else "cells") in kinds:
            total += master["size"][0] * master["size"][1]
    return total


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_settings(settings, faults):
    # rsdec's outline follows from 52% starting utilization; a derivative's
    # from a bound on its die area, which its utilization then follows.
    if "die_area_max" in settings:
        die = [float(value) for value in settings["die_area"]]
        area = (die[2] - die[0]) * (die[3] - die[1])
        faults.check(area <= float(settings["die_area_max"]),
                     f"settings: die area {area:.0f} um2, over {settings['die_area_max']}")
    else:
        faults.check(float(settings["utilization"]) == 0.52, f"settings: utilization {settings['utilization']}, not 0.52")
    faults.check(float(settings["aspect_ratio"]) == 4.0, f"settings: aspect ratio {settings['aspect_ratio']}, not 4")
    faults.check(settings["top_signal_layer"] == "Metal5", f"settings: top signal layer {settings['top_signal_layer']}")
    faults.check(settings["signal_layers"].split("-")[-1] == "Metal5", f"settings: signal layers {settings['signal_layers']}")
    faults.check(int(settings["core_chains"]) == 7 and int(settings["ring_chain"]) == 7,
                 "settings: the chains are not 7 core chains and ring chain 7")
    faults.check(sorted(settings["macro_orientations"]) == ["MX", "R0"],
                 f"settings: macro orientations {settings['macro_orientations']}")


def check_outline(floorplan, placed, masters, settings, faults):
    x0, y0, x1, y1, _ = core_box(floorplan)
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    faults.check(abs(ratio - float(settings["aspect_ratio"])) < 0.01,
                 f"outline: core {width:.1f} x {height:.1f} um has aspect {ratio:.3f}")
    die = floorplan["die"]
    faults.check(die[2] - die[0] > die[3] - die[1], "outline: the long edges do not run east and west")

    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    start = area(floorplan, masters) / (width * height)
    faults.check(abs(start - target) <= tolerance,
                 f"utilization: {start:.3f} at the floorplan, target {target} +- {tolerance}")
    end = area(placed, masters) / (width * height)
    limit = float(settings["placed_utilization_max"])
    faults.check(end <= limit, f"utilization: {end:.3f} after placement, over {limit}")
    print(f"check_floorplan: core {width:.2f} x {height:.2f} um, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"utilization {start:.3f} at the floorplan and {end:.3f} placed")
    return x0, y0, x1, y1


def check_macros(design, masters, settings, core, faults):
    x0, y0, x1, y1 = core
    node = [c for c in design["components"].values() if c["master"] == settings["node_master"]]
    sym = [c for c in design["components"].values() if c["master"] == settings["sym_master"]]
    faults.check(len(node) == 6, f"macros: {len(node)} node macros, not 6")
    # One symbol macro in a level with the single macro plan, four in a column
    # otherwise.
    single = settings.get("macro_plan") == "single"
    symbols = 1 if single else 4
    faults.check(len(sym) == symbols, f"macros: {len(sym)} symbol macros, not {symbols}")
    if single and len(sym) == 1:
        box = box_of(sym[0], masters)
        middle = (box[1] + box[3]) / 2
        faults.check(abs(middle - (y0 + y1) / 2) < 1.0,
                     f"macros: the symbol macro's middle at y {middle:.2f} um, not the core's {(y0 + y1) / 2:.2f} um")

    # DEF orientations N and FS are R0 and MX.
    for component in node + sym:
        faults.check(component.get("status") in ("FIXED", "FIRM", "COVER"), "macros: a macro is not fixed")
        faults.check(component.get("orient") in ("N", "FS"), f"macros: orientation {component.get('orient')}")
    north = sorted((c for c in node if abs(box_of(c, masters)[3] - y1) < 1.0), key=lambda c: c["x"])
    south = sorted((c for c in node if abs(box_of(c, masters)[1] - y0) < 1.0), key=lambda c: c["x"])
    faults.check(len(north) == 3 and all(c["orient"] == "N" for c in north),
                 "macros: the north row is not three unrotated node macros on the core edge")
    faults.check(len(south) == 3 and all(c["orient"] == "FS" for c in south),
                 "macros: the south row is not three mirrored node macros on the core edge")
    for row in (north, south):
        if row:
            faults.check(abs(row[0]["x"] - x0) < 1.0, "macros: a node row does not start at the west edge")

    column = sorted(sym, key=lambda c: -c["y"])
    east = float(settings["symbol_east_gap"])
    for index, component in enumerate(column):
        box = box_of(component, masters)
        faults.check(abs(box[2] - (x1 - east)) < 1.0, "macros: a symbol macro is not in the east column")
        faults.check(component["orient"] == ("N" if index < 2 else "FS"),
                     "macros: the symbol column is not unrotated in the north half and mirrored in the south half")
        if index:
            gap = box_of(column[index - 1], masters)[1] - box[3]
            faults.check(gap >= float(settings["symbol_channel"]) - 0.5,
                         f"macros: channel of {gap:.1f} um in the symbol column")

    # Keep-outs: no row and no cell within the halo of a macro.
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    keepouts = []
    for component in node + sym:
        box = box_of(component, masters)
        keepouts.append((box[0] - halo_x + 0.01, box[1] - halo_y + 0.01, box[2] + halo_x - 0.01, box[3] + halo_y - 0.01))
    _, _, _, _, row_height = core_box(design)
    for row in design["rows"]:
        row_box = (row[0], row[1], row[0] + row[2] * row[3], row[1] + row_height)
        if any(overlap(row_box, keepout) for keepout in keepouts):
            faults.add(f"keep-out: a row at ({row[0]:.1f}, {row[1]:.1f}) enters a macro keep-out")
    intruders = 0
    for name, component in design["components"].items():
        if not component["placed"] or component["master"].startswith("RM_") or component["master"] not in masters:
            continue
        if any(overlap(box_of(component, masters), keepout) for keepout in keepouts):
            intruders += 1
    faults.check(intruders == 0, f"keep-out: {intruders} cells inside macro keep-outs")


def check_pins(design, settings, faults):
    die = design["die"]
    for name, pin in design["pins"].items():
        if pin["special"]:
            faults.check(set(pin["layers"]) == {"TopMetal1"}, f"pins: supply pin {name} on {pin['layers']}")
            continue
        if pin["x"] is None:
            faults.add(f"pins: {name} is not placed")
            continue
        faults.check(all(layer in ("Metal2", "Metal3", "Metal4", "Metal5") for layer in pin["layers"]),
                     f"pins: {name} on {pin['layers']}")
        side = min((abs(pin["y"] - die[3]), "north"), (abs(pin["y"] - die[1]), "south"),
                   (abs(pin["x"] - die[0]), "west"), (abs(pin["x"] - die[2]), "east"))[1]
        wanted = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
        faults.check(wanted is not None, f"pins: {name} has no side")
        faults.check(wanted is None or side == wanted, f"pins: {name} is on the {side} edge, not the {wanted}")
    faults.check("TopMetal2" not in design["special_layers"], "grid: the block draws on TopMetal2")


def check_chains(design, masters, settings, faults):
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_net[pin] = net
                if design["pins"].get(pin, {}) and pin.startswith(("scan_in", "scan_en", "core_clk", "ring_clk")):
                    driver[net] = ("PIN", pin)
                continue
            direction = masters[components[inst]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {(inst, pin): net for net, connections in design["nets"].items() for inst, pin in connections}
    scan_flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}

    # Spare flops stay off the chains, with scan enable and scan input tied low.
    spares = {name for name in scan_flops if name.startswith(settings["spare_prefix"])}
    scan_flops -= spares
    for pin in ("SCE", "SCD"):
        untied = [flop for flop in spares
                  if components.get(driver.get(net_of.get((flop, pin)), ("", ""))[0], {}).get("master") != "sg13g2_tielo"]
        faults.check(not untied, f"scan: {len(untied)} spare flops have {pin} not tied low, such as {sorted(untied)[:1]}")
    print(f"check_floorplan: {len(spares)} spare flops off the chains, scan enable and scan input tied low")

    def next_scan_loads(net, inverted=False, depth=0):
        found = []
        for inst, pin in loads[net]:
            if pin == "SCD" and inst in scan_flops and not inverted:
                found.append(inst)
            elif pin == "A" and depth < 32:
                kind = pass_kind(components[inst]["master"])
                if kind:
                    output = net_of.get((inst, kind[0]))
                    found += next_scan_loads(output, inverted ^ kind[1], depth + 1)
        return found

    def reaches_port(net, port, inverted=False, depth=0):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" and pin == port and not inverted:
                return True
        for inst, pin in loads[net]:
            kind = pass_kind(components[inst]["master"])
            if pin == "A" and kind and depth < 32:
                if reaches_port(net_of.get((inst, kind[0])), port, inverted ^ kind[1], depth + 1):
                    return True
        return False

    def source_port(net, depth=0):
        while depth < 64:
            source = driver.get(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            pins = masters[components[inst]["master"]]["pins"]
            net = net_of.get((inst, "CLK" if "CLK" in pins and pin == "GCLK" else "A"))
            depth += 1
        return None

    chained = set()
    for index in range(8):
        net = pin_net.get(f"scan_in[{index}]")
        chain = []
        while net is not None:
            following = next_scan_loads(net)
            if not following:
                break
            if len(following) > 1:
                faults.add(f"chains: chain {index} forks at {chain[-1] if chain else 'scan_in'}")
                break
            flop = following[0]
            if flop in chained or flop in chain:
                faults.add(f"chains: {flop} is in a chain twice")
                break
            chain.append(flop)
            net = net_of.get((flop, "Q"))
        if not chain:
            faults.add(f"chains: chain {index} is empty")
            continue
        faults.check(reaches_port(net_of.get((chain[-1], "Q")), f"scan_out[{index}]"),
                     f"chains: chain {index} does not end at scan_out[{index}]")
        clock = "ring_clk" if index == 7 else "core_clk"
        wrong = [flop for flop in chain if source_port(net_of.get((flop, "CLK"))) != clock]
        faults.check(not wrong, f"chains: chain {index} holds {len(wrong)} flops not on {clock}, such as {wrong[:1]}")
        faults.check("first_stage" not in chain[-1], f"chains: chain {index} ends on {chain[-1]}")
        for position, flop in enumerate(chain[:-1]):
            if "first_stage" in flop:
                following = chain[position + 1]
                faults.check(following.startswith(flop.split("first_stage")[0] + "second_stage"),
                             f"chains: {flop} is followed by {following}, not its second stage")
        chained.update(chain)
        print(f"check_floorplan: chain {index} holds {len(chain)} flops on {clock}")
    missing = scan_flops - chained
    faults.check(not missing, f"chains: {len(missing)} scan flops in no chain, such as {sorted(missing)[:1]}")

    # scan_en reaches every scan flop through a buffer tree.
    scan_en = pin_net.get("scan_en")
    faults.check(len(loads[scan_en]) <= 8, f"scan: scan_en drives {len(loads[scan_en])} pins unbuffered")
    unreached = [flop for flop in scan_flops if not reaches_port_back(net_of.get((flop, "SCE")), "scan_en", driver, components, net_of)]
    faults.check(not unreached, f"scan: {len(unreached)} scan enables do not come from scan_en, such as {unreached[:1]}")


def pass_kind(master):
    """Output pin and inversion of a buffer, delay cell or inverter, else None."""
    if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
        return ("X", False)
    if master.startswith("sg13g2_inv"):
        return ("Y", True)
    return None


def reaches_port_back(net, port, driver, components, net_of):
    inverted = False
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return False
        inst, pin = source
        if inst == "PIN":
            return pin == port and not inverted
        kind = pass_kind(components[inst]["master"])
        if kind is None:
            return False
        inverted ^= kind[1]
        net = net_of.get((inst, "A"))
    return False


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True, action="append", help="settings files, later ones override")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef([
        os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
        os.path.join(PLATFORM, "lef", settings["node_master"] + ".lef"),
        os.path.join(SRAMS, "lef", settings["sym_master"] + ".lef"),
    ])
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    faults = Faults()

    check_settings(settings, faults)
    core = check_outline(floorplan, placed, masters, settings, faults)
    check_macros(placed, masters, settings, core, faults)
    check_pins(placed, settings, faults)
    check_chains(placed, masters, settings, faults)

    for fault in faults.items:
        print(f"FAIL {fault}")
    if faults.items:
        print(f"check_floorplan: {len(faults.items)} faults")
        sys.exit(1)
    print("check_floorplan: floorplan, pins, keep-outs, layers and scan chains meet their targets")


if __name__ == "__main__":
    main()
