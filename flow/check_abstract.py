#!/usr/bin/env python3
# =============================================================================
# check_abstract.py : abstract LEF pins against the final DEF
# =============================================================================

"""Compare the pins of the block's abstract with those of its DEF.

Usage: check_abstract.py LEF DEF REPORT [--supply-layers M8 M9]

Every pin must have the same name, direction, layers and shapes in both. A
supply pin's shapes on the supply layers that the DEF's pin lacks must equal
the stripes of its net there, and it must have shapes on every supply layer.
The outline must equal the die area. Exits 1 on any difference or on a file
that cannot be read.
"""

import argparse
import re
import sys
from collections import defaultdict

# =============================================================================
# DEF
# =============================================================================

# Shape of a pin placed with an orientation, as (dx, dy) -> (x, y) factors.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def rectangle(layer, x1, y1, x2, y2):
    return (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text, re.M).groups()]

    pins = {}
    for entry in section(text, "PINS").split(";"):
        tokens = entry.split()
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        pin = {"direction": None, "use": "SIGNAL", "net": name, "shapes": set()}
        port = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "NET":
                pin["net"] = tokens[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "PORT":
                port = []
            elif token == "LAYER":
                layer = tokens[index + 1]
                numbers = [int(tokens[index + offset]) for offset in (3, 4, 7, 8)]
                port.append((layer, numbers))
                index += 9
                continue
            elif token in ("FIXED", "PLACED", "COVER"):
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                turn = ORIENTATIONS[tokens[index + 5]]
                for layer, (x1, y1, x2, y2) in port:
                    ax, ay = turn(x1, y1)
                    bx, by = turn(x2, y2)
                    pin["shapes"].add(rectangle(layer, x + ax, y + ay, x + bx, y + by))
                index += 6
                continue
            index += 1
        pins[name] = pin

    # Stripes of the special nets, by net and layer. Vias and shapes of no
    # width are left out.
    stripes = defaultdict(set)
    for entry in section(text, "SPECIALNETS").split(";"):
        tokens = entry.split()
        if not tokens or tokens[0] != "-":
            continue
        net = tokens[1]
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)",
                                 entry):
            layer, width, x1, y1, x2, y2 = match.groups()
            width = int(width)
            if width == 0:
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = width // 2
            if y1 == y2:
                stripes[net].add(rectangle(layer, x1, y1 - half, x2, y1 + half))
            elif x1 == x2:
                stripes[net].add(rectangle(layer, x1 - half, y1, x1 + half, y2))
    return units, die, pins, stripes


# =============================================================================
# LEF
# =============================================================================

def read_lef(path, units):
    with open(path) as file:
        lines = file.read().splitlines()
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            pins[words[1]] = pin
            layer = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in pins:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif pin is not None and not in_obs:
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [round(float(value) * units) for value in words[1:5]]
                pin["shapes"].add(rectangle(layer, *numbers))
    if size is None:
        raise ValueError("no SIZE in the abstract")
    return size, pins


# =============================================================================
# Comparison
# =============================================================================

def layers(shapes):
    return sorted({shape[0] for shape in shapes})


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("report")
    parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
    arguments = parser.parse_args()

    faults = []
    try:
        units, die, def_pins, stripes = read_def(arguments.def_file)
        size, lef_pins = read_lef(arguments.lef, units)
    except (OSError, ValueError, AttributeError, IndexError, KeyError) as error:
        faults.append(f"cannot read the views: {error}")
        units, die, def_pins, stripes, size, lef_pins = 1000, [0, 0, 0, 0], {}, {}, (0, 0), {}

    outline = (die[2] - die[0], die[3] - die[1])
    if not faults and size != outline:
        faults.append(f"outline {size} differs from the die area {outline}")
    if not faults and not def_pins:
        faults.append("the DEF has no pins")

    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name}: in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name}: in the abstract only")

    compared = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        expected = def_pins[name]
        found = lef_pins[name]
        if expected["direction"] != found["direction"]:
            faults.append(f"{name}: direction {found['direction']}, DEF {expected['direction']}")
        shapes = set(expected["shapes"])
        if expected["use"] in ("POWER", "GROUND"):
            pin_layers = set(layers(expected["shapes"]))
            for layer in arguments.supply_layers:
                if layer not in pin_layers:
                    shapes |= {shape for shape in stripes.get(expected["net"], ()) if shape[0] == layer}
            missing = [layer for layer in arguments.supply_layers if layer not in layers(found["shapes"])]
            if missing:
                faults.append(f"{name}: no shapes on {', '.join(missing)}")
        if found["shapes"] != shapes:
            extra = sorted(found["shapes"] - shapes)
            lost = sorted(shapes - found["shapes"])
            faults.append(f"{name}: {len(extra)} shapes not in the DEF (first {extra[:1]}), "
                          f"{len(lost)} DEF shapes missing (first {lost[:1]})")
        compared += 1

    with open(arguments.report, "w") as report:
        report.write(f"abstract {arguments.lef}\nDEF      {arguments.def_file}\n")
        report.write(f"{compared} pins compared, {len(faults)} differences\n")
        for fault in faults:
            report.write(f"MISS  {fault}\n")
        report.write("PASS\n" if not faults else "FAIL\n")
    print(f"abstract pins: {compared} compared with the DEF, {len(faults)} differences")
    for fault in faults[:10]:
        print(f"MISS  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
