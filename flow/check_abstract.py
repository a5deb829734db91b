#!/usr/bin/env python3
# =============================================================================
# check_abstract.py : abstract LEF pins and obstructions against the DEF
# =============================================================================

"""Compare the pins and obstructions of the block's abstract with its DEF.

Usage: check_abstract.py LEF DEF REPORT [--supply-layers M8 M9]

Every pin must have the same name, direction, layers and shapes in both. A
supply pin's shapes on the supply layers that the DEF's pin lacks must equal
the stripes of its net there, and it must have shapes on every supply layer.
The outline must equal the die area. The obstructions must cover the die on
every signal layer, but on M6 and M7 leave each reserved track of the DEF's
track grids open by the rule report's clearance, and a declared symmetry
must keep the free tracks on the mesh step. Exits 1 on any difference, on a
file that cannot be read or on a line of the abstract that does not parse.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
import floorplan  # noqa: E402
import rule_report  # noqa: E402

TECH_LEF = floorplan.PLATFORM_DIR / "lef/asap7_tech_1x_201209.lef"

# Axis of the LEF symmetry that mirrors each mesh layer's tracks
MIRROR_AXIS = {"Y": "X", "X": "Y"}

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
    tracks = [(match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), match.group(5))
              for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)\s*;", text, re.M)]
    return units, die, pins, stripes, tracks


# =============================================================================
# LEF
# =============================================================================

# Statements of the abstract, with the number of words after the keyword
STATEMENTS = {
    "VERSION": 1, "BUSBITCHARS": 1, "DIVIDERCHAR": 1, "CLASS": 1, "ORIGIN": 2, "FOREIGN": 3,
    "SIZE": 3, "DIRECTION": 1, "USE": 1, "LAYER": 1, "RECT": 4,
}


def read_lef(path, units):
    """Return the size, symmetry, pins and obstructions ({layer: rectangles})."""
    with open(path) as file:
        lines = file.read().splitlines()
    size = None
    symmetry = []
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword in STATEMENTS or keyword == "SYMMETRY":
            if words[-1] != ";" or (keyword in STATEMENTS and len(words) != STATEMENTS[keyword] + 2):
                raise ValueError(f"line {number} does not parse: {line.strip()}")
            words = words[:-1]
        elif keyword not in ("MACRO", "PIN", "PORT", "OBS", "END") or (keyword != "END" and len(words) > 2):
            raise ValueError(f"line {number} does not parse: {line.strip()}")
        try:
            if keyword == "SIZE":
                if words[2] != "BY":
                    raise ValueError
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif keyword == "SYMMETRY":
                symmetry = words[1:]
                if not symmetry or set(symmetry) - {"X", "Y", "R90"}:
                    raise ValueError
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                pins[words[1]] = pin
                layer = None
            elif keyword == "OBS":
                in_obs = True
                layer = None
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in pins:
                pin = None
            elif keyword == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                numbers = [round(float(value) * units) for value in words[1:5]]
                if layer is None:
                    raise ValueError
                if in_obs:
                    obstructions[layer].append(rectangle(layer, *numbers)[1:])
                elif pin is not None:
                    pin["shapes"].add(rectangle(layer, *numbers))
            elif pin is not None and keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = words[1]
        except ValueError:
            raise ValueError(f"line {number} does not parse: {line.strip()}") from None
    if size is None:
        raise ValueError("no SIZE in the abstract")
    return size, symmetry, pins, obstructions


# =============================================================================
# Obstructions
# =============================================================================

def open_gaps(mesh, clearance, layer, low, high):
    """Return the reserved tracks over the die with their gaps, clipped to it."""
    first, step = mesh[layer]
    track = first - (first - low) // step * step
    gaps = []
    while track <= high:
        if track >= low:
            gaps.append((track, max(low, track - clearance), min(high, track + clearance)))
        track += step
    return gaps


def uncovered(rectangles, die, gaps, axis):
    """Return the parts of the die outside the gaps that no rectangle covers.

    The die is cut into slabs across the tracks (along y for axis 1) at
    every rectangle and gap edge, and each slab outside a gap must be
    covered along its length.
    """
    low, high = die[axis], die[axis + 2]
    along_low, along_high = die[1 - axis], die[3 - axis]
    edges = {low, high}
    for gap in gaps:
        edges.update(gap[1:])
    for box in rectangles:
        edges.update(value for value in (box[axis], box[axis + 2]) if low < value < high)
    edges = sorted(edge for edge in edges if low <= edge <= high)
    ordered = sorted(rectangles, key=lambda box: box[axis])
    gap_index = 0
    active = []
    next_box = 0
    holes = []
    for slab_low, slab_high in zip(edges, edges[1:]):
        while gap_index < len(gaps) and gaps[gap_index][2] <= slab_low:
            gap_index += 1
        if gap_index < len(gaps) and gaps[gap_index][1] <= slab_low and slab_high <= gaps[gap_index][2]:
            continue
        while next_box < len(ordered) and ordered[next_box][axis] <= slab_low:
            active.append(ordered[next_box])
            next_box += 1
        active = [box for box in active if box[axis + 2] >= slab_high]
        reach = along_low
        for box in sorted(active, key=lambda box: box[1 - axis]):
            if box[1 - axis] > reach:
                break
            reach = max(reach, box[3 - axis])
        if reach < along_high:
            holes.append((slab_low, slab_high, reach))
    return holes


def check_obstructions(obstructions, die, mesh, clearance, symmetry, faults):
    """Check the obstructions of every signal layer and return report lines."""
    lines = []
    for layer in check_floorplan.SIGNAL_LAYERS:
        rectangles = obstructions.get(layer, [])
        across = rule_report.MESH_LAYERS.get(layer)
        axis = 0 if across == "X" else 1
        gaps = open_gaps(mesh, clearance[layer], layer, die[axis], die[axis + 2]) if across else []
        if not rectangles:
            faults.append(f"{layer}: no obstruction")
        outside = [box for box in rectangles
                   if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
        if outside:
            faults.append(f"{layer}: {len(outside)} obstructions beyond the die, first {outside[0]}")

        blocked = []
        for track, gap_low, gap_high in gaps:
            for box in rectangles:
                if box[axis] < gap_high and box[axis + 2] > gap_low and box[3 - axis] > box[1 - axis]:
                    blocked.append((track, box))
                    break
        if blocked:
            track, box = blocked[0]
            faults.append(f"{layer}: {len(blocked)} of {len(gaps)} reserved tracks obstructed, first at "
                          f"{track / 1000:.3f} um by RECT {' '.join(f'{value / 1000:g}' for value in box)}")

        holes = uncovered(rectangles, die, gaps, axis)
        if holes:
            slab_low, slab_high, reach = holes[0]
            faults.append(f"{layer}: {len(holes)} stretches outside the gaps not obstructed, first across "
                          f"{slab_low / 1000:.3f} to {slab_high / 1000:.3f} um, from {reach / 1000:.3f} um along")

        if across:
            step = mesh[layer][1]
            near = gaps[0][0] - die[axis] if gaps else 0
            far = (die[axis + 2] - die[axis] - near) % step
            mirror = MIRROR_AXIS[across]
            if mirror in symmetry and far != near:
                faults.append(f"{layer}: SYMMETRY {mirror} puts the free tracks at {far / 1000:.3f} + "
                              f"{step / 1000:.3f} k um, off the mesh at {near / 1000:.3f} + {step / 1000:.3f} k um")
            lines.append(f"{layer}  {len(gaps) - len(blocked)} of {len(gaps)} reserved tracks open, "
                         f"{clearance[layer] / 1000:.3f} um each side of {near / 1000:.3f} + {step / 1000:.3f} k um, "
                         f"{len(holes)} stretches unobstructed; mirrored at {far / 1000:.3f} + {step / 1000:.3f} k um")
        else:
            lines.append(f"{layer}  {len(rectangles)} obstructions, {len(holes)} stretches unobstructed")
    if "R90" in symmetry:
        faults.append("SYMMETRY R90 turns the M6 and M7 gaps across the chip's mesh")
    return lines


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
        units, die, def_pins, stripes, tracks = read_def(arguments.def_file)
        size, symmetry, lef_pins, obstructions = read_lef(arguments.lef, units)
        mesh = rule_report.mesh_tracks(tracks)
        clearance = rule_report.mesh_clearance(TECH_LEF)
    except (OSError, ValueError, AttributeError, IndexError, KeyError) as error:
        faults.append(f"cannot read the views: {error}")
        units, die, def_pins, stripes, size, lef_pins = 1000, [0, 0, 0, 0], {}, {}, (0, 0), {}
        obstructions = None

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

    # Obstructions in the abstract's frame, which starts at the die origin
    obstruction_lines = []
    if obstructions is not None:
        shifted = {layer: [(box[0] + die[0], box[1] + die[1], box[2] + die[0], box[3] + die[1]) for box in boxes]
                   for layer, boxes in obstructions.items()}
        obstruction_lines = check_obstructions(shifted, die, mesh, clearance, symmetry, faults)

    with open(arguments.report, "w") as report:
        report.write(f"abstract {arguments.lef}\nDEF      {arguments.def_file}\n")
        report.write(f"{compared} pins compared, {len(faults)} differences\n")
        for line in obstruction_lines:
            report.write(f"{line}\n")
        for fault in faults:
            report.write(f"MISS  {fault}\n")
        report.write("PASS\n" if not faults else "FAIL\n")
    print(f"abstract: {compared} pins compared with the DEF, {len(faults)} differences")
    for line in obstruction_lines:
        print(f"abstract obstructions: {line}")
    for fault in faults[:10]:
        print(f"MISS  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
