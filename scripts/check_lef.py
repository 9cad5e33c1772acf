#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_lef.py  Abstract LEF against the floorplan's pins and layers
# -----------------------------------------------------------------------------

import argparse
import re
import sys

from check_floorplan import PIN_SIDES, Faults, read_def, read_settings

BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"


# -----------------------------------------------------------------------------
# Reader
# -----------------------------------------------------------------------------

def read_abstract(path):
    """The macro's size, pins with their direction, use and shapes, and obstructions."""
    macro = {"size": None, "pins": {}, "obstructions": {}, "macros": 0}
    pin = None
    in_obstruction = False
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macro["macros"] += 1
            macro["name"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif key == "OBS":
            in_obstruction = True
        elif key == "END" and len(words) == 1:
            in_obstruction = False
            layer = None
        elif key == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
            pin = None
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key in ("RECT", "POLYGON"):
            numbers = [float(word) for word in words[1:] if re.match(r"^-?[0-9.]+$", word)]
            if key == "POLYGON":
                xs, ys = numbers[0::2], numbers[1::2]
                numbers = [min(xs), min(ys), max(xs), max(ys)]
            if len(numbers) != 4 or layer is None:
                sys.exit(f"check_lef: {path}:{number}: unparsed shape")
            if in_obstruction:
                macro["obstructions"].setdefault(layer, []).append(numbers)
            elif pin is not None:
                pin["shapes"].append((layer, numbers))
            else:
                sys.exit(f"check_lef: {path}:{number}: a shape outside a pin or obstruction")
    if macro["size"] is None:
        sys.exit(f"check_lef: {path} gives no macro size")
    return macro


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def side_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    gaps = [(height - y1, "north"), (y0, "south"), (x0, "west"), (width - x1, "east")]
    gap, side = min(gaps)
    return side, gap


def check_abstract(macro, design, settings, faults):
    faults.check(macro["macros"] == 1, f"lef: {macro['macros']} macros, not one")
    die = design["die"]
    size = (die[2] - die[0], die[3] - die[1])
    faults.check(abs(macro["size"][0] - size[0]) < 0.005 and abs(macro["size"][1] - size[1]) < 0.005,
                 f"lef: size {macro['size'][0]} x {macro['size'][1]} um, the die is {size[0]:.2f} x {size[1]:.2f} um")

    edge_layer = {"north": settings["pin_ver_layer"], "south": settings["pin_ver_layer"],
                  "west": settings["pin_hor_layer"], "east": settings["pin_hor_layer"]}
    signal_pins = {name for name, pin in design["pins"].items() if not pin["special"]}
    supply_pins = {pin["net"] for pin in design["pins"].values() if pin["special"]}
    for name in sorted(signal_pins - set(macro["pins"])):
        faults.add(f"lef: port {name} has no pin")
    for name, pin in sorted(macro["pins"].items()):
        layers = {layer for layer, _ in pin["shapes"]}
        faults.check(pin["shapes"], f"lef: pin {name} has no shape")
        faults.check(CHIP_LAYER not in layers, f"lef: pin {name} on {CHIP_LAYER}")
        if pin["use"] in ("POWER", "GROUND"):
            faults.check(name in supply_pins, f"lef: supply pin {name} is no supply net of the layout")
            faults.check(layers == {SUPPLY_LAYER}, f"lef: supply pin {name} on {sorted(layers)}, not {SUPPLY_LAYER}")
            continue
        if name not in signal_pins:
            faults.add(f"lef: pin {name} is no port of the layout")
            continue
        wanted = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
        faults.check(wanted is not None, f"lef: pin {name} has no side")
        for layer, box in pin["shapes"]:
            side, gap = side_of(box, macro["size"])
            faults.check(gap < 0.005, f"lef: pin {name} stands {gap:.2f} um inside the {side} edge")
            faults.check(wanted is None or side == wanted, f"lef: pin {name} is on the {side} edge, not the {wanted}")
            faults.check(wanted is None or layer == edge_layer[wanted],
                         f"lef: pin {name} on {layer}, the {wanted} edge takes {edge_layer.get(wanted)}")
    for name in ("VDD", "VSS"):
        faults.check(name in macro["pins"] and macro["pins"][name]["use"] in ("POWER", "GROUND"),
                     f"lef: no supply pin {name}")

    for layer in BLOCKED_LAYERS:
        boxes = macro["obstructions"].get(layer, [])
        faults.check(boxes, f"lef: no obstruction on {layer}")
    faults.check(CHIP_LAYER not in macro["obstructions"], f"lef: an obstruction on {CHIP_LAYER}")
    other = sorted(set(macro["obstructions"]) - set(BLOCKED_LAYERS) - {CHIP_LAYER})
    faults.check(not [layer for layer in other if not layer.startswith(("Via", "TopVia", "Cont"))],
                 f"lef: obstructions on {other}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF, for the ports and the die")
    parser.add_argument("--settings", required=True, action="append", help="settings files, later ones override")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macro = read_abstract(args.lef)
    design = read_def(args.layout)
    faults = Faults()
    check_abstract(macro, design, settings, faults)

    for fault in faults.items:
        print(f"FAIL {fault}")
    if faults.items:
        print(f"check_lef: {len(faults.items)} faults")
        sys.exit(1)
    signals = sum(1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"check_lef: {signals} signal pins on their edges and layers, supply pins on {SUPPLY_LAYER}, "
          f"obstructions on {', '.join(BLOCKED_LAYERS)}, nothing on {CHIP_LAYER}")


if __name__ == "__main__":
    main()
