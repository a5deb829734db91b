#!/usr/bin/env python3
# =============================================================================
# crossing_supply.py : horizontal tracks and nets over the line cache pair
# =============================================================================

"""Usage: crossing_supply.py GRT_DEF ROUTE_GUIDE

Counts the horizontal tracks and the global routes that cross a vertical cut
through the centre of the two line cache macros, from the lower macro's
bottom to the upper macro's top, by layer and by part (each macro and the
channel between them). A track is blocked where a macro covers its layer or
where a shape of the supply grid covers the track at the cut. Demand is the
number of distinct nets whose guide on that layer runs through the cut. Exits
1 when a section of the DEF or the guide is missing or empty.
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
import floorplan  # noqa: E402

LAYERS         = ["M2", "M4", "M6"]
MACRO_LAYERS   = {"M1", "M2", "M3", "M4"}
LINE_CACHE     = re.compile(r"u_line_cache_ram(\d+)\S*\.u_macro$")
RETURN_NETS    = re.compile(r"cache_rdata|cache_rsp_data")
RETURN_FLOPS   = re.compile(r"u_cache_port\.(return_data_q|rsp_data_q)\[\d+\]")
RETURN_PINS    = {"D", "Q", "QN"}
PASS_CELLS     = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")


def fail(message):
    sys.exit(f"crossing_supply: {message}")


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}")
    if not start or end < 0:
        fail(f"no {name} section in {path}")
    return text[start.end():end]


# =============================================================================
# DEF reading
# =============================================================================

def read_tracks(text):
    """Return the y of every horizontal track, by layer."""
    tracks = {layer: set() for layer in LAYERS}
    for start, count, step, layer in re.findall(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        if layer in tracks:
            tracks[layer].update(int(start) + index * int(step) for index in range(int(count)))
    return {layer: sorted(values) for layer, values in tracks.items()}


def read_macros(text, path):
    masters, _ = floorplan.read_lef([floorplan.PLATFORM_DIR / "lef/fakeram7_64x256.lef"])
    macros = {}
    for name, master, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
            section(text, "COMPONENTS", path), re.M):
        name = name.replace("\\", "")
        match = LINE_CACHE.search(name)
        if not match:
            continue
        if master not in masters:
            fail(f"no LEF size for {master}")
        width, height = masters[master]["width"], masters[master]["height"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros[f"ram{match.group(1)}"] = (int(x), int(y), int(x) + width, int(y) + height)
    if len(macros) != 2:
        fail(f"{len(macros)} line cache macros in {path}, two expected")
    return macros


def special_shapes(text, path):
    """Return the rectangles of the supply nets on the horizontal layers."""
    vias = check_floorplan.parse_vias(text)
    vias.update({name: shapes for name, shapes in check_floorplan.lef_vias(
        floorplan.PLATFORM_DIR / "lef/asap7_tech_1x_201209.lef").items() if name not in vias})
    shapes = {layer: [] for layer in LAYERS}
    body = section(text, "SPECIALNETS", path)
    for statement in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b", body):
        head = re.match(r"\s*(\S+) (\d+)", statement)
        if not head:
            continue
        layer, width = head.group(1), int(head.group(2))
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if not points:
            continue
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if layer in shapes and width:
                half = width // 2
                if y0 == y1:
                    shapes[layer].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                else:
                    shapes[layer].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        via = re.search(r"\)\s+([A-Za-z]\w*)\s*(?:;|\+|$)", statement)
        if via and via.group(1) in vias:
            x, y = points[-1]
            for via_layer, x0, y0, x1, y1 in vias[via.group(1)]:
                if via_layer in shapes:
                    shapes[via_layer].append((x + x0, y + y0, x + x1, y + y1))
    return shapes


# =============================================================================
# Return nets
# =============================================================================

def return_nets(text, path):
    """Names of the cache return nets, followed through buffers and inverters."""
    nets = {}
    for block in section(text, "NETS", path).split(";"):
        head = re.match(r"\s*- (\S+)", block)
        if head:
            nets[head.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
    if not nets:
        fail(f"no nets in {path}")
    masters = {name.replace("\\", ""): master for name, master in re.findall(
        r"^\s+- (\S+) (\S+)", section(text, "COMPONENTS", path), re.M)}
    pins = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pins.setdefault(inst, {})[pin] = net
    found = {net for net, connections in nets.items()
             if RETURN_NETS.search(net) or any(RETURN_FLOPS.search(inst) and pin in RETURN_PINS
                                               for inst, pin in connections)}
    pending = list(found)
    while pending:
        for inst, pin in nets[pending.pop()]:
            if pin == "A" and PASS_CELLS.match(masters.get(inst, "")):
                output = pins[inst].get("Y")
                if output and output not in found:
                    found.add(output)
                    pending.append(output)
    return found


# =============================================================================
# Guides
# =============================================================================

def crossing_guides(path, cut, gcell, parts):
    """Return, by layer and part, the nets whose guide runs through the cut."""
    crossing = {(layer, part): set() for layer in LAYERS for part in parts}
    net = None
    rectangles = 0
    depth = 0
    with open(path) as guide:
        for line in guide:
            fields = line.split()
            if fields in (["("], [")"]):
                depth += 1 if fields[0] == "(" else -1
                continue
            if len(fields) == 1:
                net = fields[0].replace("\\", "")
                continue
            if len(fields) != 5:
                continue
            rectangles += 1
            layer = fields[4]
            if layer not in LAYERS:
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            if not (x0 < cut < x1 and x1 - x0 > gcell):
                continue
            middle = (y0 + y1) // 2
            for part, (low, high) in parts.items():
                if low <= middle < high:
                    crossing[(layer, part)].add(net)
    if not rectangles:
        fail(f"no guide rectangles in {path}")
    if depth:
        fail(f"{path} ends inside the guide of {net}")
    return crossing


# =============================================================================
# Report
# =============================================================================

def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, guide_path = sys.argv[1:]
    text = Path(def_path).read_text()
    if "\nEND DESIGN" not in text:
        fail(f"{def_path} ends before END DESIGN")

    tracks = read_tracks(text)
    for layer in LAYERS:
        if not tracks[layer]:
            fail(f"no horizontal tracks on {layer} in {def_path}")
    gcell = re.search(r"^GCELLGRID X -?\d+ DO \d+ STEP (\d+) ;", text, re.M)
    if not gcell:
        fail(f"no GCELLGRID in {def_path}")
    macros = read_macros(text, def_path)
    lower, upper = sorted(macros, key=lambda name: macros[name][1])
    cut = sum(macros[name][0] + macros[name][2] for name in macros) // 4
    parts = {f"over {upper}": (macros[upper][1], macros[upper][3]),
             "channel":       (macros[lower][3], macros[upper][1]),
             f"over {lower}": (macros[lower][1], macros[lower][3])}
    if parts["channel"][0] >= parts["channel"][1]:
        fail("the line cache macros overlap")
    shapes = special_shapes(text, def_path)
    returns = return_nets(text, def_path)
    crossing = crossing_guides(guide_path, cut, int(gcell.group(1)), parts)

    print(f"cut x = {cut / 1000:.3f} um, y = {parts[f'over {lower}'][0] / 1000:.3f} to "
          f"{parts[f'over {upper}'][1] / 1000:.3f} um ({def_path})")
    for part, (low, high) in parts.items():
        print(f"  {part:<12} y {low / 1000:8.3f} to {high / 1000:8.3f} um, {(high - low) / 1000:6.3f} um")
    print()
    print(f"{'layer':<6}{'part':<13}{'tracks':>8}{'blocked':>9}{'supply':>8}{'demand':>8}{'use':>7}"
          f"{'return':>8}{'pads':>6}{'use*':>7}")
    west = min(box[0] for box in macros.values())
    east = max(box[2] for box in macros.values())
    totals = {"tracks": 0, "blocked": 0, "supply": 0, "demand": 0, "return": 0, "pads": 0}
    all_nets = set()
    for layer in LAYERS:
        at_cut = [(y0, y1) for x0, y0, x1, y1 in shapes[layer] if x0 <= cut <= x1]
        across = [(y0, y1) for x0, y0, x1, y1 in shapes[layer] if x0 <= east and x1 >= west]
        for part, (low, high) in parts.items():
            inside = [y for y in tracks[layer] if low <= y < high]
            covered = {y for y in inside for y0, y1 in at_cut if y0 <= y <= y1}
            if layer in MACRO_LAYERS and part != "channel":
                covered = set(inside)
            padded = {y for y in inside for y0, y1 in across if y0 <= y <= y1} - covered
            supply = len(inside) - len(covered)
            nets = crossing[(layer, part)]
            all_nets |= nets
            row = {"tracks": len(inside), "blocked": len(covered), "supply": supply, "demand": len(nets),
                   "return": len(nets & returns), "pads": len(padded)}
            print(line(layer, part, row))
            for key in totals:
                totals[key] += row[key]
    print(line("total", "", totals))
    print(f"distinct nets through the cut: {len(all_nets)}, of them cache return nets: {len(all_nets & returns)} "
          f"(of {len(returns)} in the design)")
    print("blocked: at the cut (M2 and M4 over a macro, or a supply shape); pads: tracks free at the cut "
          "but crossed by a supply shape elsewhere over the macros' width; use* = demand / (supply - pads)")


def ratio(demand, supply):
    return f"{demand / supply:7.2f}" if supply > 0 else "      -"


def line(layer, part, row):
    return (f"{layer:<6}{part:<13}{row['tracks']:>8}{row['blocked']:>9}{row['supply']:>8}{row['demand']:>8}"
            f"{ratio(row['demand'], row['supply'])}{row['return']:>8}{row['pads']:>6}"
            f"{ratio(row['demand'], row['supply'] - row['pads'])}")

if __name__ == "__main__":
    main()
