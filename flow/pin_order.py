#!/usr/bin/env python3
# =============================================================================
# pin_order.py : pin order tables of each edge
# =============================================================================

"""Write the pin order of every edge of the final layout as tables.

Usage: pin_order.py FINAL_DEF RUN OUTPUT

RUN names the layout run that wrote FINAL_DEF. Exits 1 when a signal pin
lies on no edge or on the wrong one, or is in no table, and when the DEF has
no supply pin.
"""

import fnmatch
import os
import re
import sys
import textwrap
from pathlib import Path

# =============================================================================
# Tables, in the pin placement of the specification, section 14.4
# =============================================================================

# Each table takes the pins of one edge whose names match its patterns.
# Tables of one edge are written in the order of their first pin.
TABLES = [
    ("Clock and reset", "west", ["clk", "clk_phase", "rst_n"]),
    ("Core 0", "west", ["core0_*"]),
    ("Core 1", "west", ["core1_*"]),
    ("Core 2", "west", ["core2_*"]),
    ("Core 3", "west", ["core3_*"]),
    ("Cache port", "east", ["cache_*"]),
    ("Response bus in", "north", ["bus_in*"]),
    ("Response bus out", "south", ["bus_out*"]),
    ("AXI4-Lite, scan and AXI reset", "south", ["axi_*", "scan_*", "rst_axi_n"]),
]

# West and east edges are listed north to south, the others west to east.
EDGES = {
    "west":  {"axis": 1, "descending": True},
    "east":  {"axis": 1, "descending": True},
    "north": {"axis": 0, "descending": False},
    "south": {"axis": 0, "descending": False},
}

# DEF orientation as a map of (x, y)
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class PinError(Exception):
    pass


# =============================================================================
# DEF
# =============================================================================

def read_def(path):
    """Return the units, die box and pin statements of a DEF file."""
    units = None
    die = None
    statements = []
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            if inside:
                if line.startswith("END PINS"):
                    break
                text.append(line)
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise PinError("the die area is not a rectangle")
                die = tuple(numbers)
            elif line.startswith("PINS "):
                inside = True
        else:
            raise PinError("no complete PINS section")
    if units is None or die is None:
        raise PinError("no units or die area before the PINS section")
    for statement in " ".join(text).split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if tokens:
            statements.append(tokens)
    return units, die, statements


def parse_pin(tokens):
    """Return the name, use and placed shapes (layer, box) of one pin."""
    if tokens[0] != "-":
        raise PinError(f"unexpected text in the PINS section: {' '.join(tokens[:4])}")
    name = tokens[1]
    use = "SIGNAL"
    ports = [[]]
    shapes = []
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "USE":
            use = tokens[index + 1]
        elif word == "PORT":
            if ports[-1]:
                ports.append([])
        elif word == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while not tokens[index].lstrip("-").isdigit():
                index += 2
            numbers = [int(value) for value in tokens[index:index + 4]]
            ports[-1].append(("box", layer, numbers))
            index += 4
            continue
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 3]
            ports[-1].append(("place", x, y, orient))
            index += 4
            continue
        index += 1

    for port in ports:
        places = [item for item in port if item[0] == "place"]
        if not places:
            raise PinError(f"pin {name} is not placed")
        _, x0, y0, orient = places[-1]
        turn = ORIENTATIONS[orient]
        for item in port:
            if item[0] != "box":
                continue
            _, layer, (xl, yl, xh, yh) = item
            corners = [turn(xl, yl), turn(xh, yh)]
            xs = [x0 + point[0] for point in corners]
            ys = [y0 + point[1] for point in corners]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not shapes:
        raise PinError(f"pin {name} has no shape")
    return name, use, shapes


def edge_of(box, die):
    """Return the die edge that a shape touches, or None."""
    xl, yl, xh, yh = box
    touched = [edge for edge, hit in (
        ("west", xl <= die[0]),
        ("east", xh >= die[2]),
        ("south", yl <= die[1]),
        ("north", yh >= die[3]),
    ) if hit]
    return touched[0] if len(touched) == 1 else None


# =============================================================================
# Tables
# =============================================================================

def um(value, units):
    return f"{value / units:.3f}"


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def title(text, mark):
    return [text, mark * len(text), ""]


def main(def_path, run, output):
    units, die, statements = read_def(def_path)
    pins = [parse_pin(tokens) for tokens in statements]

    # signal pins by edge
    signals = {}
    supplies = []
    errors = []
    for name, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            supplies.extend((name, layer, box) for layer, box in shapes)
            continue
        edges = {edge_of(box, die) for _, box in shapes}
        if len(edges) != 1 or None in edges:
            errors.append(f"pin {name} is not on exactly one die edge")
            continue
        layer, box = shapes[0]
        edge = edges.pop()
        axis = EDGES[edge]["axis"]
        centre = (box[axis] + box[axis + 2]) / 2
        width = box[axis + 2] - box[axis]
        depth = box[3 - axis] - box[1 - axis]
        signals[name] = (edge, layer, centre, width, depth)

    # pins into tables
    groups = []
    taken = set()
    for heading, edge, patterns in TABLES:
        names = [name for name in signals if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not names:
            errors.append(f"table {heading} has no pin")
            continue
        for name in names:
            if signals[name][0] != edge:
                errors.append(f"pin {name} is on the {signals[name][0]} edge, its table on the {edge} edge")
            if name in taken:
                errors.append(f"pin {name} is in two tables")
            taken.add(name)
        order = EDGES[edge]
        names.sort(key=lambda name: (signals[name][2], name), reverse=order["descending"])
        groups.append((heading, edge, names))
    errors.extend(f"pin {name} is in no table" for name in sorted(set(signals) - taken))
    if not supplies:
        errors.append("the DEF has no supply pin")

    # response bus bits stacked
    bus = {}
    for name, (_, layer, centre, width, _) in signals.items():
        match = re.fullmatch(r"bus_(in|out)\[(\d+)\]", name)
        if match:
            bus.setdefault(int(match.group(2)), {})[match.group(1)] = (layer, centre, width)
    if not bus or any(len(pair) != 2 for pair in bus.values()):
        errors.append("bus_in and bus_out are not paired bit for bit")
    unstacked = sum(1 for pair in bus.values() if pair.get("in") != pair.get("out"))

    if errors:
        for error in errors:
            print(f"pin_order: {error}", file=sys.stderr)
        return 1

    # document
    width = um(die[2] - die[0], units)
    height = um(die[3] - die[1], units)
    depths = sorted({um(signals[name][4], units) for name in signals})
    introduction = (
        f"This file is generated by ``flow/pin_order.py`` from the final DEF of run {run} "
        f"(``make pin-order``) and is not edited by hand. The die is {width} x {height} um. "
        "Every offset is that of the pin centre along its edge, in um from the lower left "
        "corner of the die, so it is y on the west and east edges and x on the north and "
        "south edges. "
        "The width is the pin's extent along the edge, and every signal pin reaches "
        f"{' to '.join(depths)} um into the block from the die edge. The west and east edges "
        "are listed from north to south, and the north and south edges from west to east."
    )
    if unstacked:
        introduction += (f" Of the {len(bus)} ``bus_out`` bits, {unstacked} differ from the same bit "
                         "of ``bus_in`` in layer, offset or width.")
    else:
        introduction += " Every ``bus_out[i]`` has the layer, offset and width of ``bus_in[i]``."
    level = os.environ.get("IPF_LEVEL", "ipf") or "ipf"
    name = "Capoeira-IPF pin order" + ("" if level == "ipf" else f" of level {level}")
    lines = [
        ".. " + "=" * 77,
        f".. {Path(output).name} : pin order of each edge, generated",
        ".. " + "=" * 77,
        "",
        "=" * len(name),
        name,
        "=" * len(name),
        "",
        "1. Layout",
        "=========",
        "",
    ] + textwrap.wrap(introduction, 78) + [""]

    section = 1
    for edge in ("west", "east", "north", "south"):
        edge_groups = [group for group in groups if group[1] == edge]
        if not edge_groups:
            continue
        first = {heading: signals[names[0]][2] for heading, _, names in edge_groups}
        edge_groups.sort(key=lambda group: first[group[0]], reverse=EDGES[edge]["descending"])
        section += 1
        lines += title(f"{section}. {edge.capitalize()} edge", "=")
        for number, (heading, _, names) in enumerate(edge_groups, 1):
            lines += title(f"{section}.{number} {heading}", "-")
            lines += [f"The {len(names)} pins of this group are placed as follows, in {run}.", ""]
            rows = [[f"``{name}``", signals[name][1], um(signals[name][2], units), um(signals[name][3], units)]
                    for name in names]
            lines += rst_table(["Pin", "Layer", "Offset (um)", "Width (um)"], rows)
            lines.append("")

    section += 1
    lines += title(f"{section}. Supply pins", "=")
    lines += [f"The supply pins are the straps below, in {run}. Offsets are of the strap",
              "centre along x, and each strap runs from y low to y high.", ""]
    rows = [[name, layer, um((box[0] + box[2]) / 2, units), um(box[2] - box[0], units),
             um(box[1], units), um(box[3], units)]
            for name, layer, box in sorted(supplies, key=lambda item: (item[2][0], item[0]))]
    lines += rst_table(["Net", "Layer", "Offset (um)", "Width (um)", "y low (um)", "y high (um)"], rows)

    Path(output).write_text("\n".join(lines) + "\n")
    print(f"pin_order: {len(signals)} signal pins and {len(supplies)} supply straps of {run} in {output}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, PinError) as error:
        sys.exit(f"pin_order: {error}")
