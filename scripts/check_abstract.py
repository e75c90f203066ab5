#!/usr/bin/env python3
"""Abstract check of a hardened level."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import read_settings

# Outlines fixed at RTL freeze, in um
PLANNED_OUTLINES = {"kvs_bank": (139.968, 98.280), "kvs": (601.344, 254.610)}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOLERANCE = 0.0005
LISTED_MISSES = 12


class CheckError(Exception):
    pass


def resolve(word, settings):
    """Return the layers that a script word names, a settings variable or a literal list."""
    word = word.strip()
    if word.startswith("$"):
        name = word[1:]
        if name not in settings:
            raise CheckError(f"the settings do not set {name}")
        value = settings[name]
        return value if isinstance(value, list) else [value]
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1].split()
    return [word]


def layers_up_to(top_layer):
    if top_layer not in LAYER_ORDER:
        raise CheckError(f"unknown layer {top_layer}")
    return LAYER_ORDER[:LAYER_ORDER.index(top_layer) + 1]


def read_lef(path):
    """Read the macro of a LEF abstract: name, size, pins with their shapes, and obstructions."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    state = []
    pin = None
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = state[-1] if state else None
        if where is None:
            if keyword == "MACRO":
                if macro["name"] is not None:
                    raise CheckError(f"{path}:{number}: a second macro, one expected")
                macro["name"] = words[1]
                state.append("macro")
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END",
                             "NAMESCASESENSITIVE"):
                continue
            else:
                raise CheckError(f"{path}:{number}: cannot read '{line}'")
        elif where == "macro":
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                state.append("pin")
            elif keyword == "OBS":
                layer = None
                state.append("obs")
            elif keyword == "END":
                state.pop()
            elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                continue
            else:
                raise CheckError(f"{path}:{number}: cannot read '{line}' in the macro")
        elif where == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                layer = None
                state.append("port")
            elif keyword == "END":
                state.pop()
            elif keyword in ("SHAPE", "PROPERTY") or keyword.startswith("ANTENNA"):
                continue
            else:
                raise CheckError(f"{path}:{number}: cannot read '{line}' in pin {pin['name']}")
        elif where in ("port", "obs"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [float(word) for word in words[1:] if word != "MASK"]
                if words[1] == "MASK":
                    values = values[1:]
                if layer is None or len(values) != 4:
                    raise CheckError(f"{path}:{number}: cannot read '{line}'")
                box = tuple(values)
                if where == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif keyword == "END":
                state.pop()
            elif keyword == "CLASS":
                continue
            else:
                raise CheckError(f"{path}:{number}: cannot read '{line}' (only LAYER and RECT are read)")
    if macro["name"] is None or macro["size"] is None:
        raise CheckError(f"{path}: no macro with a size")
    return macro


def planned_sides(settings):
    """Return ([(pattern, side)], default side, {side: layers}) of the signal pins from the settings."""
    if "pin_edge" not in settings:
        raise CheckError("the settings name no pin_edge: give the floorplan DEF instead")
    side = settings["pin_edge"]
    return [], side, {side: resolve("$pin_layers", settings)}


def floorplan_pins(def_path):
    """Return {pin: (side, layers)} of the signal pins that the floorplan placed on the die's edges."""
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not units or not die or not section:
        raise CheckError(f"{def_path}: cannot read the units, the die area or the pins")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "+ SPECIAL" in entry or re.search(r"USE (POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shapes or not place:
            raise CheckError(f"{def_path}: pin {name.group(1)} has no layer or place")
        if place.group(3) not in ("N", "S", "E", "W"):
            raise CheckError(f"{def_path}: pin {name.group(1)} has the orientation {place.group(3)}")
        layers = sorted({shape[0] for shape in shapes})
        x, y = (int(value) for value in place.groups()[:2])
        sides = set()
        for _, *corners in shapes:
            ax, ay, bx, by = (int(value) for value in corners)
            # Turn the shape by the pin's orientation about its place
            turned = {"N": (ax, ay, bx, by), "S": (-bx, -by, -ax, -ay), "E": (ay, -bx, by, -ax),
                      "W": (-by, ax, -ay, bx)}[place.group(3)]
            left, bottom, right, top = x + turned[0], y + turned[1], x + turned[2], y + turned[3]
            sides.update(side for side, hit in (("west", left <= x0), ("east", right >= x1), ("south", bottom <= y0),
                                                ("north", top >= y1)) if hit)
        sides = sorted(sides)
        if len(sides) != 1:
            raise CheckError(f"{def_path}: pin {name.group(1)} is not on one edge of the die")
        pins[name.group(1).replace("\\", "")] = (sides[0], layers)
    if not pins:
        raise CheckError(f"{def_path}: no signal pin")
    return pins


def supply_layers(settings, pdn_script):
    """Return the layers of the supply pins: the grid's -pins layers, else its top strap layer."""
    text = Path(pdn_script).read_text()
    layers = []
    for match in re.finditer(r"define_pdn_grid\b[^\n]*?-pins\s+(\S+)", text):
        layers += resolve(match.group(1), settings)
    if layers:
        return layers, "the grid's pin layers"
    straps = re.findall(r"add_pdn_stripe\b[^\n]*?-layer\s+(\S+)", text)
    if not straps:
        raise CheckError(f"{pdn_script}: no add_pdn_stripe layer found")
    straps = [layer for word in straps for layer in resolve(word, settings)]
    top = max(straps, key=LAYER_ORDER.index)
    return [top], "the grid's top straps, where the bumps land"


def touches(side, box, width, height):
    x0, y0, x1, y1 = box
    inside = x0 >= -TOLERANCE and y0 >= -TOLERANCE and x1 <= width + TOLERANCE and y1 <= height + TOLERANCE
    edge = {"north": abs(y1 - height) <= TOLERANCE, "south": abs(y0) <= TOLERANCE,
            "west": abs(x0) <= TOLERANCE, "east": abs(x1 - width) <= TOLERANCE}[side]
    return inside and edge


def covers(boxes, width, height):
    """Tell whether the union of the boxes covers the outline."""
    xs = sorted({0.0, width} | {min(max(value, 0.0), width) for box in boxes for value in (box[0], box[2])})
    ys = sorted({0.0, height} | {min(max(value, 0.0), height) for box in boxes for value in (box[1], box[3])})
    for left, right in zip(xs, xs[1:]):
        if right - left <= TOLERANCE:
            continue
        for bottom, top in zip(ys, ys[1:]):
            if top - bottom <= TOLERANCE:
                continue
            x = (left + right) / 2
            y = (bottom + top) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False
    return True


def check(lef_path, settings_path, pdn_script, floorplan_def=None):
    settings = read_settings(settings_path)
    design = settings.get("design")
    if design not in PLANNED_OUTLINES:
        raise CheckError(f"{settings_path}: design {design} has no planned outline")
    print(f"abstract check: {design} from {lef_path}")
    macro = read_lef(lef_path)
    misses = []

    # Compare the outline
    width, height = macro["size"]
    planned_width, planned_height = PLANNED_OUTLINES[design]
    if macro["name"] != design:
        misses.append(f"the macro is {macro['name']}, not {design}")
    if abs(width - planned_width) > TOLERANCE or abs(height - planned_height) > TOLERANCE:
        misses.append(f"outline {width:.3f} x {height:.3f} um, planned {planned_width:.3f} x {planned_height:.3f} um")
    print(f"abstract check: outline {width:.3f} x {height:.3f} um, planned {planned_width:.3f} x {planned_height:.3f} um")

    # Hold every signal pin to its side and layers, as the floorplan placed it or as the settings plan it
    signal_pins = [pin for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    counts = {}
    pin_misses = []
    if floorplan_def:
        placed = floorplan_pins(floorplan_def)
        side_layers = {}
        for side, layers in placed.values():
            side_layers.setdefault(side, set()).update(layers)
        side_layers = {side: sorted(layers) for side, layers in side_layers.items()}
        missing = sorted(set(placed) - {pin["name"] for pin in signal_pins})
        if missing:
            misses.append(f"{len(missing)} pins of the floorplan are not in the abstract, first {missing[0]}")
        print(f"abstract check: pin sides and layers from {floorplan_def}")
    else:
        patterns, default_side, side_layers = planned_sides(settings)
    for pin in signal_pins:
        if floorplan_def:
            if pin["name"] not in placed:
                pin_misses.append(f"pin {pin['name']} is not in the floorplan")
                continue
            side = placed[pin["name"]][0]
        else:
            side = next((side for pattern, side in patterns
                         if re.fullmatch(pattern.replace("*", ".*"), pin["name"])), default_side)
        counts[side] = counts.get(side, 0) + 1
        if not pin["shapes"]:
            pin_misses.append(f"pin {pin['name']} has no shape")
        for layer, box in pin["shapes"]:
            if layer not in side_layers[side]:
                pin_misses.append(f"pin {pin['name']} is on {layer}, not on {' or '.join(side_layers[side])}")
            if not touches(side, box, width, height):
                pin_misses.append(f"pin {pin['name']} at {box} is not on the {side} edge")
    for side, layers in side_layers.items():
        print(f"abstract check: {counts.get(side, 0)} signal pins planned on the {side} edge on {' '.join(layers)}")
        if not counts.get(side):
            misses.append(f"no signal pin on the {side} edge")
    misses += pin_misses

    # Cover every routed layer with obstructions
    routed = layers_up_to(str(settings.get("signal_layers", "")).split("-")[-1])
    for layer in routed:
        if not covers(macro["obstructions"].get(layer, []), width, height):
            misses.append(f"obstructions on {layer} do not cover the outline")
    print(f"abstract check: obstructions checked on {' '.join(routed)}")

    # Find the supply pins on the grid's layers
    layers, reason = supply_layers(settings, pdn_script)
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        if pin is None or pin["use"] != use:
            misses.append(f"no {use.lower()} pin {net}")
            continue
        for layer in layers:
            shapes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
            print(f"abstract check: {net} has {len(shapes)} shapes on {layer} ({reason})")
            if not shapes:
                misses.append(f"{net} has no shape on {layer}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", required=True, type=Path)
    parser.add_argument("--pdn", type=Path, help="power grid script, by default beside the settings")
    parser.add_argument("--floorplan-def", type=Path, help="floorplan whose pin sides and layers the abstract must keep")
    args = parser.parse_args()
    pdn_script = args.pdn or args.settings.parent / "pdn.tcl"
    try:
        misses = check(args.lef, args.settings, pdn_script, args.floorplan_def)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"abstract check: FAIL: {error}")
        return 1
    for miss in misses[:LISTED_MISSES]:
        print(f"abstract check: miss: {miss}")
    if len(misses) > LISTED_MISSES:
        print(f"abstract check: and {len(misses) - LISTED_MISSES} more misses")
    if misses:
        print(f"abstract check: FAIL: {len(misses)} misses")
        return 1
    print("abstract check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
