#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# =============================================================================

"""Check a placed DEF and the flow settings against the floorplan targets.

Usage: check_floorplan.py FLOORPLAN_DEF FIRST_PLACEMENT_DEF PLACED_DEF
       check_floorplan.py --global FLOORPLAN_DEF FIRST_PLACEMENT_DEF

The utilization of the netlist with scan flops is read from the floorplan,
and that of the first placement after global placement. Every other check
reads the placed DEF. With --global the first placement stands in for the
placed design, and the halo and tap checks, which need cells on their rows,
are skipped. Exits 1 on a miss.
"""

import bisect
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

# =============================================================================
# Targets (Capoeira-IPF specification, sections 7 and 8)
# =============================================================================

# The utilization, the share of the frozen netlist, the first placement's
# allowance and the row count are the level's own (IPF_UTILIZATION,
# IPF_FROZEN_SHARE, IPF_PLACEMENT_ADD in points or IPF_PLACEMENT_ADD_UM2,
# IPF_CORE_ROWS).
TOLERANCE     = 0.5     # percentage points, netlist with scan flops
ASPECT        = 1.5     # core and outline, height over width
HALO          = 2000    # nm, no cell this close to a macro
CHANNEL       = 8000    # nm, between macros not paired back to back
MIDDLE_WINDOW = 2000    # nm, clock, phase and reset around the west middle
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
TAP_REACH     = 30000   # nm, the kit's well tap distance

# Pin side of each macro, by instance pattern: W means the pins face west.
MACRO_SIDES = {"*u_write_buffer_ram0*": "E", "*u_write_buffer_ram1*": "E",
               "*u_line_cache_ram0*": "W", "*u_line_cache_ram1*": "W"}
MACRO_SIDES.update({f"*u_index_bank{bank}*": "E" if bank % 2 == 0 else "W" for bank in range(8)})

# The kit's macros have their pins on the west edge in orientation N.
PIN_SIDE = {"N": "W", "S": "E", "FN": "E", "FS": "W"}


# =============================================================================
# DEF reading
# =============================================================================

class Layout:
    def __init__(self, path, row_height):
        text = Path(path).read_text()
        self.die = tuple(int(value) for value in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
        rows = [tuple(int(value) for value in match.groups()) for match in re.finditer(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
        self.rows = rows
        self.core = (min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
                     max(x + count * step for x, _, count, step in rows), max(y for _, y, _, _ in rows) + row_height)
        self.components = [
            {"name": match.group(1).replace("\\", ""), "master": match.group(2), "x": int(match.group(4)),
             "y": int(match.group(5)), "orient": match.group(6), "status": match.group(3)}
            for match in re.finditer(
                r"^\s+- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                text, re.M)]
        self.unplaced = len(re.findall(r"^\s+- \S+ \S+(?: \+ SOURCE \w+)? ;", text, re.M))
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        self.masters = re.findall(r"^\s+- \S+ (\S+)[ ;]", section, re.M)
        self.pins = []
        section = text[text.index("\nPINS "):text.index("END PINS")]
        for block in section.split("\n    - ")[1:]:
            name = block.split()[0].replace("\\", "")
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
            use = re.search(r"\+ USE (\w+)", block)
            self.pins.append({"name": name, "layer": layer.group(1) if layer else None,
                              "x": int(place.group(1)) if place else None,
                              "y": int(place.group(2)) if place else None,
                              "use": use.group(1) if use else "SIGNAL"})
        self.tracks = [(match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), match.group(5))
                       for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M)]
        self.vias = parse_vias(text)
        self.special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")] if "\nSPECIALNETS" in text else ""
        self.nets = {}
        section = text[text.index("\nNETS "):text.index("END NETS")]
        for block in section.split("\n    - ")[1:]:
            name = block.split()[0].replace("\\", "")
            self.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]


def parse_vias(text):
    """Return the layer rectangles of each via of the DEF's VIAS section."""
    vias = {}
    if "\nVIAS " not in text:
        return vias
    section = text[text.index("\nVIAS "):text.index("END VIAS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        shapes = []
        for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            shapes.append((match.group(1), *(int(value) for value in match.groups()[1:])))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)"
                         r"\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:\s+\+ ROWCOL (\d+) (\d+))?", block)
        if rule:
            cut_x, cut_y, bottom, cut, top, space_x, space_y = rule.groups()[:7]
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule.groups()[7:11])
            rows = int(rule.group(12) or 1)
            columns = int(rule.group(13) or 1)
            width = columns * int(cut_x) + (columns - 1) * int(space_x)
            height = rows * int(cut_y) + (rows - 1) * int(space_y)
            shapes.append((bottom, -width // 2 - bottom_x, -height // 2 - bottom_y,
                           width // 2 + bottom_x, height // 2 + bottom_y))
            shapes.append((top, -width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y))
        vias[name] = shapes
    return vias


def lef_vias(path):
    """Return the layer rectangles of the fixed vias of a technology LEF."""
    vias = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]+;\s*)+)", match.group(2)):
            for rect in re.findall(r"RECT ([^;]+);", rects):
                x0, y0, x1, y1 = (floorplan.um_to_nm(value) for value in rect.split())
                shapes.append((layer, x0, y0, x1, y1))
        vias[match.group(1)] = shapes
    return vias


def trace_chains(layout):
    """Follow each scan_in port to a scan_out port, through buffers and inverters.

    Returns (flops, end port) for every chain and the number of scan flops
    on chains.
    """
    masters = {component["name"]: component["master"] for component in layout.components}
    net_of = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    chains = []
    covered = 0
    for name in sorted(net for net in layout.nets if net.startswith("scan_in[")):
        net, flops, end = name, 0, None
        for _ in range(100000):
            frontier, found = [net], None
            for _ in range(30):
                following = []
                for current in frontier:
                    for inst, pin in layout.nets.get(current, []):
                        master = masters.get(inst, "")
                        if inst == "PIN" and pin.startswith("scan_out["):
                            found = ("out", pin)
                        elif master.startswith("SDF") and pin == "SI":
                            found = ("flop", inst)
                        elif master.startswith(("BUF", "INV", "HB")) and pin == "A":
                            following.append(net_of.get((inst, "Y")))
                if found:
                    break
                frontier = [current for current in following if current]
            if not found:
                break
            if found[0] == "out":
                end = found[1]
                break
            flops += 1
            net = net_of.get((found[1], "QN"))
        chains.append((flops, end))
        covered += flops
    return chains, covered


# =============================================================================
# Checks
# =============================================================================

class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, label, detail=""):
        print(f"{'pass' if ok else 'MISS'}  {label:42s} {detail}")
        self.misses += not ok

    def skip(self, label, reason):
        print(f"skip  {label:42s} {reason}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    arguments = sys.argv[1:]
    global_only = arguments[:1] == ["--global"]
    paths = arguments[1:] + arguments[2:] if global_only else arguments
    if len(paths) != 3 or "--global" in paths:
        sys.exit(__doc__)
    settings = floorplan.level_settings()
    print(f"level {settings['IPF_LEVEL']}")
    lefs = [floorplan.PLATFORM_DIR / "lef/asap7_tech_1x_201209.lef"]
    lefs += sorted((floorplan.PLATFORM_DIR / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [floorplan.PLATFORM_DIR / "lef/fakeram7_64x256.lef", floorplan.PLATFORM_DIR / "lef/fakeram7_256x34.lef"]
    masters, sites = floorplan.read_lef(lefs)
    row_height = sites[settings.get("PLACE_SITE", "asap7sc7p5t")][1]
    floorplan_def, first, placed = (Layout(path, row_height) for path in paths)
    report = Report()

    # Outline
    core_x0, core_y0, core_x1, core_y1 = placed.core
    core_width, core_height = core_x1 - core_x0, core_y1 - core_y0
    die_width, die_height = placed.die[2] - placed.die[0], placed.die[3] - placed.die[1]
    report.check(abs(core_height / core_width - ASPECT) < 1e-3, "core 1.5 times taller than wide",
                 f"{core_width / 1000:.3f} x {core_height / 1000:.3f} um")
    report.check(abs(die_height / die_width - ASPECT) < 1e-3, "outline 1.5 times taller than wide",
                 f"{die_width / 1000:.3f} x {die_height / 1000:.3f} um")

    # Utilization of the netlist with scan flops, and at the first placement.
    # Global placement adds port buffers and the buffer trees of high-fanout
    # nets (scan enable reaches every scan flop), which may add a little.
    def utilization(layout, components):
        used = sum(masters[name]["width"] * masters[name]["height"] for name in components
                   if name in masters and not name.startswith(("FILLER", "DECAP")))
        x0, y0, x1, y1 = layout.core
        return 100 * used / ((x1 - x0) * (y1 - y0))

    # The core was sized at RTL freeze and is held since, so a later netlist
    # is checked against that core: it must not fill it beyond the target,
    # and a netlist that fills less of it is reported with the freeze figure.
    target = 100 * float(settings["IPF_UTILIZATION"])
    frozen_share = float(settings["IPF_FROZEN_SHARE"])
    if settings.get("IPF_PLACEMENT_ADD_UM2"):
        allowance = 100 * float(settings["IPF_PLACEMENT_ADD_UM2"]) * 1e6 / (core_width * core_height)
        allowance_text = f"{settings['IPF_PLACEMENT_ADD_UM2']} um2 = {allowance:.2f} points"
    else:
        allowance = float(settings["IPF_PLACEMENT_ADD"])
        allowance_text = f"{allowance} points"
    netlist_share = utilization(floorplan_def, floorplan_def.masters)
    site = sites[settings.get("PLACE_SITE", "asap7sc7p5t")]
    frozen_rows = int(settings["IPF_CORE_ROWS"])
    frozen_x, frozen_y = 20 * site[0], 6 * site[1]
    frozen = (frozen_x, frozen_y, frozen_x + frozen_rows * 10 // 3 * site[0], frozen_y + frozen_rows * site[1])
    report.check(tuple(floorplan_def.core) == frozen, "core of the RTL freeze",
                 f"{core_width / 1000:.3f} x {core_height / 1000:.3f} um, frozen "
                 f"{(frozen[2] - frozen[0]) / 1000:.3f} x {(frozen[3] - frozen[1]) / 1000:.3f} um")
    report.check(netlist_share <= target + TOLERANCE, "utilization of the netlist with scan flops",
                 f"{netlist_share:.1f} % in the frozen core (at most {target + TOLERANCE:.1f}, "
                 f"{frozen_share} at the outline's derivation)")
    first_share = utilization(first, [component["master"] for component in first.components])
    report.check(target - TOLERANCE <= first_share <= target + allowance,
                 "utilization at the first placement",
                 f"{first_share:.1f} % (target {target:.0f}, placement buffers up to +{allowance_text})")
    report.check(placed.unplaced == 0, "every instance placed", f"{placed.unplaced} unplaced")

    # Macros: orientation, position, keep-outs and channels
    macros = []
    for pattern, side in MACRO_SIDES.items():
        found = [component for component in placed.components if fnmatch.fnmatchcase(component["name"], pattern)
                 and masters[component["master"]]["class"].startswith("BLOCK")]
        if len(found) != 1:
            report.check(False, f"macro {pattern}", f"{len(found)} found")
            continue
        macro = found[0]
        size = masters[macro["master"]]
        width, height = (size["width"], size["height"]) if macro["orient"] in PIN_SIDE else (size["height"], size["width"])
        macro["box"] = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        macro["side"] = PIN_SIDE.get(macro["orient"], "?")
        macros.append(macro)
        inside = core_x0 <= macro["box"][0] and macro["box"][2] <= core_x1 and core_y0 <= macro["box"][1] \
            and macro["box"][3] <= core_y1
        report.check(macro["side"] == side and inside and macro["status"] in ("FIXED", "FIRM", "PLACED"),
                     f"macro {macro['name'].split('.')[-2] if '.' in macro['name'] else macro['name']}",
                     f"{macro['orient']} at {macro['x'] / 1000:.3f} {macro['y'] / 1000:.3f}, pins facing {macro['side']}")
    report.check(len(macros) == 12 and sum(masters[c["master"]]["class"].startswith("BLOCK")
                                           for c in placed.components) == 12, "twelve macros")

    intruders = []
    for component in [] if global_only else placed.components:
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("BLOCK"):
            continue
        box = (component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"])
        for macro in macros:
            keep_out = (macro["box"][0] - HALO, macro["box"][1] - HALO, macro["box"][2] + HALO, macro["box"][3] + HALO)
            if overlaps(box, keep_out):
                intruders.append(component["name"])
    if global_only:
        report.skip("no cell within 2 um of a macro", "cells not yet legalized")
    else:
        report.check(not intruders, "no cell within 2 um of a macro", ", ".join(intruders[:3]))

    narrow = []
    for index, a in enumerate(macros):
        for b in macros[index + 1:]:
            gap_x = max(b["box"][0] - a["box"][2], a["box"][0] - b["box"][2])
            gap_y = max(b["box"][1] - a["box"][3], a["box"][1] - b["box"][3])
            west, east = (a, b) if a["box"][0] < b["box"][0] else (b, a)
            back_to_back = gap_x == 0 and gap_y < 0 and west["side"] == "W" and east["side"] == "E"
            if max(gap_x, gap_y) < CHANNEL and not back_to_back:
                narrow.append(f"{a['name']} / {b['name']} {max(gap_x, gap_y) / 1000:.2f} um")
    report.check(not narrow, "macro channels of 8 um or back to back", "; ".join(narrow[:2]))

    # Well taps in reach of every cell, counted in the cell's own row
    taps = {}
    for component in placed.components:
        if component["master"].startswith("TAPCELL"):
            taps.setdefault(component["y"], []).append(component["x"] + masters[component["master"]]["width"] // 2)
    for row in taps.values():
        row.sort()
    farthest, far_cell = 0, ""
    for component in [] if global_only else placed.components:
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["master"].startswith("TAPCELL"):
            continue
        centre = component["x"] + master["width"] / 2
        row = taps.get(component["y"], [])
        index = bisect.bisect(row, centre)
        reach = min((abs(centre - row[near]) for near in (index - 1, index) if 0 <= near < len(row)), default=1e12)
        if reach > farthest:
            farthest, far_cell = reach, component["name"]
    if global_only:
        report.skip("every cell within 30 um of a tap in its row", "cells not yet on rows")
    else:
        report.check(farthest <= TAP_REACH, "every cell within 30 um of a tap in its row",
                     f"farthest {farthest / 1000:.1f} um ({far_cell})")

    # Pins by interface and edge
    signal_pins = [pin for pin in placed.pins if pin["use"] not in ("POWER", "GROUND")]
    edge = {}
    for pin in signal_pins:
        if pin["x"] is None:
            edge[pin["name"]] = "unplaced"
        elif pin["x"] <= placed.die[0] + 300:
            edge[pin["name"]] = "W"
        elif pin["x"] >= placed.die[2] - 300:
            edge[pin["name"]] = "E"
        elif pin["y"] >= placed.die[3] - 300:
            edge[pin["name"]] = "N"
        elif pin["y"] <= placed.die[1] + 300:
            edge[pin["name"]] = "S"
        else:
            edge[pin["name"]] = "inside"
    rules = [("core", "W"), ("clk", "W"), ("rst_n", "W"), ("cache_", "E"), ("bus_in", "N"),
             ("bus_out", "S"), ("axi_", "S"), ("scan_", "S"), ("rst_axi_n", "S")]
    for prefix, side in rules:
        pins = [pin for pin in signal_pins if pin["name"].startswith(prefix)]
        wrong = [pin["name"] for pin in pins if edge[pin["name"]] != side]
        report.check(pins and not wrong, f"pins {prefix}* on the {side} edge", f"{len(pins)} pins {' '.join(wrong[:3])}")
    unknown = [pin["name"] for pin in signal_pins if not any(pin["name"].startswith(prefix) for prefix, _ in rules)]
    report.check(not unknown, "every pin has an edge rule", " ".join(unknown[:3]))

    middle = (core_y0 + core_y1) / 2
    clocks = [pin for pin in signal_pins if pin["name"] in ("clk", "clk_phase", "rst_n")]
    report.check(len(clocks) == 3 and all(abs(pin["y"] - middle) <= MIDDLE_WINDOW for pin in clocks),
                 "clk, clk_phase, rst_n at the west middle",
                 " ".join(f"{pin['name']} {pin['y'] / 1000:.2f}" for pin in clocks))
    outside = []
    for core in range(4):
        top = core_y1 - core * core_height / 4
        for pin in signal_pins:
            if pin["name"].startswith(f"core{core}_") and not top - core_height / 4 <= pin["y"] <= top:
                outside.append(pin["name"])
    report.check(not outside, "core c pins in band c, core 0 north", " ".join(outside[:3]))
    by_name = {pin["name"]: pin for pin in signal_pins}
    unpaired = [name for name in by_name if name.startswith("bus_in")
                and by_name.get(name.replace("bus_in", "bus_out"), {}).get("x") != by_name[name]["x"]]
    bus_x = [pin["x"] for pin in signal_pins if pin["name"].startswith("bus_")]
    report.check(bus_x and not unpaired, "bus_in over bus_out in one column",
                 f"{(min(bus_x) - core_x0) / 1000:.1f} to {(max(bus_x) - core_x0) / 1000:.1f} um" if bus_x else "")
    bad_layers = [pin["name"] for pin in signal_pins if pin["layer"] not in SIGNAL_LAYERS]
    report.check(not bad_layers, "pins on M1 to M7", " ".join(bad_layers[:3]))

    # Pin access: every pin on a routing track of its layer, along its edge,
    # and no two pins of one edge and layer on one track.
    for side in "WENS":
        axis = "Y" if side in "WE" else "X"
        pins = [pin for pin in signal_pins if edge[pin["name"]] == side]
        off_track, crowded, gaps = [], [], []
        for layer in sorted({pin["layer"] for pin in pins}):
            grids = [(start, count, step) for grid_axis, start, count, step, name in placed.tracks
                     if name == layer and grid_axis == axis]
            lines = {start + index * step for start, count, step in grids for index in range(count)}
            pitch = min((step for _, _, step in grids), default=0)
            along = sorted(pin["y"] if axis == "Y" else pin["x"] for pin in pins if pin["layer"] == layer)
            off_track += [f"{layer} {value / 1000:.3f}" for value in along if value not in lines]
            steps = [b - a for a, b in zip(along, along[1:])]
            crowded += [f"{layer} {a / 1000:.3f} shared" for a, b in zip(along, along[1:]) if b - a < pitch]
            if steps:
                gaps.append(f"{layer} {min(steps) / 1000:.3f} um least, {sum(steps) / len(steps) / 1000:.3f} um mean")
        report.check(pins and not off_track and not crowded, f"{side} pins on tracks, one pin a track",
                     f"{len(pins)} pins, " + "; ".join(gaps + off_track[:2] + crowded[:2]))

    # Routing layers and the chip's mesh tracks
    layer_settings = [settings.get(name, "") for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER")]
    report.check(all(layer in SIGNAL_LAYERS for layer in layer_settings), "flow routes signals on M1 to M7 only",
                 " ".join(layer_settings))
    mesh = {}
    for layer, axis in (("M6", "Y"), ("M7", "X")):
        grids = [(start, count, step) for grid_axis, start, count, step, name in placed.tracks
                 if name == layer and grid_axis == axis]
        lines = sorted(start + index * step for start, count, step in grids for index in range(count))
        pitch = min(step for _, _, step in grids) // 4 if grids else 0
        first_track = lines[0] - pitch if lines else 0
        mesh[layer] = (first_track, 4 * pitch, axis)
        reserved = [line for line in lines if (line - first_track) % (4 * pitch) == 0]
        expected = set(range(first_track, lines[-1] + 1, pitch)) - set(range(first_track, lines[-1] + 1, 4 * pitch))
        report.check(grids and not reserved and set(lines) == expected,
                     f"{layer} tracks skip every fourth from the origin",
                     f"{len(lines)} tracks, mesh from {first_track / 1000:.3f} um every {4 * pitch / 1000:.3f} um")

    # Supply shapes off the mesh tracks
    via_shapes = dict(lef_vias(lefs[0]))
    via_shapes.update(placed.vias)
    # The clearance comes from the rule report's own rule. That script imports
    # this one, so it is imported here rather than at the top.
    from rule_report import mesh_clearance
    clearance = mesh_clearance(lefs[0])
    hits = []
    for match in re.finditer(r"(?:NEW|\+ ROUTED) (M\d) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \)"
                             r"(?: \( (\*|-?\d+) (\*|-?\d+) \))?(?: (\S+))?", placed.special):
        layer, width, x0, y0 = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        shapes = []
        if match.group(7) and match.group(7) in via_shapes:
            shapes = [(name, x0 + a, y0 + b, x0 + c, y0 + d) for name, a, b, c, d in via_shapes[match.group(7)]]
        elif match.group(5):
            x1 = x0 if match.group(5) == "*" else int(match.group(5))
            y1 = y0 if match.group(6) == "*" else int(match.group(6))
            horizontal = y1 == y0
            shapes = [(layer, min(x0, x1) - (0 if horizontal else width // 2), min(y0, y1) - (width // 2 if horizontal else 0),
                       max(x0, x1) + (0 if horizontal else width // 2), max(y0, y1) + (width // 2 if horizontal else 0))]
        for name, a, b, c, d in shapes:
            if name not in mesh:
                continue
            first_track, step, axis = mesh[name]
            low, high = (b, d) if axis == "Y" else (a, c)
            track = first_track + ((low - clearance[name] - first_track) // step + 1) * step
            if track - clearance[name] < high:
                hits.append(f"{name} at {a / 1000:.3f} {b / 1000:.3f}")
    report.check(not hits, "no supply shape on an M6 or M7 mesh track", "; ".join(hits[:3]))

    # Scan flops
    keep_plain = settings["SCAN_KEEP_PLAIN"].split()
    scan = [c for c in placed.components if c["master"].startswith("SDF")]
    plain = [c for c in placed.components if re.match(r"^DFF", c["master"])]
    stray = [c["name"] for c in plain if not any(fnmatch.fnmatchcase(c["name"], p) for p in keep_plain)]
    wrong = [c["name"] for c in scan if any(fnmatch.fnmatchcase(c["name"], p) for p in keep_plain)]
    report.check(scan and not stray and not wrong, "every flop a scan flop but the kept ones",
                 f"{len(scan)} scan flops, {len(plain)} plain {' '.join((stray + wrong)[:3])}")

    chains, covered = trace_chains(placed)
    ends = [chain for chain in chains if chain[1] is None]
    report.check(chains and not ends and covered == len(scan), "scan chains from scan_in to scan_out",
                 f"{len(chains)} chains of {min(c[0] for c in chains) if chains else 0} to "
                 f"{max(c[0] for c in chains) if chains else 0} flops, {covered} of {len(scan)} flops")

    print(f"{report.misses} missed")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
