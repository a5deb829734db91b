#!/usr/bin/env python3
# =============================================================================
# rule_report.py : clock trunks, padding and mesh tracks of the final layout
# =============================================================================

"""Check the final layout against the three product rules.

Usage: rule_report.py FINAL_DEF REPORT

FINAL_DEF is the DEF written from the final database. The report gives the
clock trunk wire by layer, the padding violations and the wire on the
reserved M6 and M7 tracks. Exits 1 when a trunk has wire off M6 and M7, or
when either count is not zero.
"""

import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
import floorplan  # noqa: E402

# =============================================================================
# Rules (Capoeira-IPF specification, section 8)
# =============================================================================

TRUNK_LAYERS = ("M6", "M7")
ACCESS_REACH = 1000                        # nm, via stacks into a trunk's own pins
MESH_LAYERS  = {"M6": "Y", "M7": "X"}      # axis across which the tracks are counted
MESH_EVERY   = 4                           # every fourth track from the block origin
PAD_SITES    = 1                           # sites on each side
PAD_PINS     = 5                           # signal pins that call for padding
PHYSICAL     = ("FILLER", "DECAP")         # cells placed after routing, into the gaps

# =============================================================================
# Kit
# =============================================================================


def read_cells(paths):
    """Return each LEF macro's size, class and pins ({name: (direction, use)})."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            cells[match.group(1)] = {
                "width":  floorplan.um_to_nm(size.group(1)),
                "height": floorplan.um_to_nm(size.group(2)),
                "class":  kind.group(1).strip() if kind else "CORE",
                "pins":   pins,
            }
    return cells


def layer_widths(path, keyword="WIDTH"):
    widths = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
        width = re.search(rf"^\s*{keyword}\s+(\S+)\s*;", match.group(2), re.M)
        if width and "TYPE ROUTING" in match.group(2):
            widths[match.group(1)] = floorplan.um_to_nm(width.group(1))
    return widths


def mesh_clearance(path):
    """Return the room that a reserved track keeps each side of its centre line.

    The chip's mesh wire takes the layer's width and needs the layer's
    minimum spacing to any shape of the block.
    """
    widths = layer_widths(path)
    spacings = layer_widths(path, "SPACING")
    missing = [layer for layer in MESH_LAYERS if layer not in widths or layer not in spacings]
    if missing:
        raise ValueError(f"no width or spacing of {', '.join(missing)} in {path}")
    return {layer: widths[layer] // 2 + spacings[layer] for layer in MESH_LAYERS}


# =============================================================================
# Routed nets
# =============================================================================

def nondefault_widths(text):
    """Return {rule: {layer: width}} from the DEF's non-default rules."""
    rules = {}
    if "\nNONDEFAULTRULES" not in text:
        return rules
    section = text[text.index("\nNONDEFAULTRULES"):text.index("END NONDEFAULTRULES")]
    for block in section.split("\n    - ")[1:]:
        rules[block.split()[0]] = {layer: int(width) for layer, width in
                                   re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", block)}
    return rules


def net_shapes(routing, widths, vias):
    """Yield (layer, length, rectangle) for each wire, patch and via shape.

    Wires give their length; patches and via shapes give a length of zero.
    """
    for statement in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                x = previous[0] if values[0] == "*" and previous else int(values[0])
                y = previous[1] if values[1] == "*" and previous else int(values[1])
                width = widths.get(layer, 0)
                extension = int(values[2]) if len(values) > 2 else width // 2
                if previous is not None:
                    (x0, y0), half = previous, width // 2
                    if y0 == y:
                        yield layer, abs(x - x0), (min(x, x0) - extension, y - half, max(x, x0) + extension, y + half)
                    else:
                        yield layer, abs(y - y0), (x - half, min(y, y0) - extension, x + half, max(y, y0) + extension)
                previous = (x, y)
            elif token == "RECT":
                x0, y0, x1, y1 = (int(value) for value in tokens[index + 2:index + 6])
                yield layer, 0, (previous[0] + x0, previous[1] + y0, previous[0] + x1, previous[1] + y1)
                index += 7
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            else:
                # A via: its shapes, and the wire goes on on its other layer.
                shapes = vias.get(token, [])
                for via_layer, x0, y0, x1, y1 in shapes:
                    yield via_layer, 0, (previous[0] + x0, previous[1] + y0, previous[0] + x1, previous[1] + y1)
                others = [via_layer for via_layer, *_ in shapes if via_layer in widths and via_layer != layer]
                layer = others[0] if others else layer
                index += 1


def read_nets(text):
    """Return {net: (connections, routing text, non-default rule)}."""
    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for block in section.split("\n    - ")[1:]:
        head, _, routing = block.partition("+ ROUTED")
        name = head.split()[0].replace("\\", "")
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
        routing = re.sub(r"\+ (?:USE|SOURCE|WEIGHT|NONDEFAULTRULE) \S+|;", " ", routing)
        nets[name] = (connections, routing, rule.group(1) if rule else None)
    return nets


# =============================================================================
# Clock network
# =============================================================================

def clock_network(nets, components, cells, divider):
    """Return the clock nets from the clk port, and those that reach a sink.

    The walk passes through combinational cells, clock gates and the divider
    register. A sink is a clock pin of a register, the divider's too, or of a
    macro.
    """
    outputs = defaultdict(list)
    for name, (connections, _, _) in nets.items():
        for inst, pin in connections:
            master = components.get(inst)
            if master and cells[master]["pins"].get(pin, ("INPUT",))[0] == "OUTPUT":
                outputs[inst].append(name)

    start = next((name for name, (connections, _, _) in nets.items() if ("PIN", "clk") in connections), None)
    clock, leaves, frontier = set(), set(), [start] if start else []
    while frontier:
        net = frontier.pop()
        if net in clock:
            continue
        clock.add(net)
        for inst, pin in nets[net][0]:
            master = components.get(inst)
            if master is None or cells[master]["pins"].get(pin, ("OUTPUT",))[0] != "INPUT":
                continue
            register = master.startswith(("DFF", "SDF", "DHL", "DLL")) or cells[master]["class"].startswith("BLOCK")
            if register:
                leaves.add(net)
            if not register or fnmatch.fnmatchcase(inst, divider):
                frontier.extend(outputs[inst])
    return clock, leaves


# =============================================================================
# Checks
# =============================================================================

def padding_violations(layout, cells, site_width):
    """Return the padded cells that have a neighbour closer than the padding."""
    padded = {name for name, cell in cells.items() if cell["class"] == "CORE"
              and sum(use not in ("POWER", "GROUND") for _, use in cell["pins"].values()) >= PAD_PINS}
    rows = defaultdict(list)
    for component in layout.components:
        if not component["master"].startswith(PHYSICAL) and not cells[component["master"]]["class"].startswith("BLOCK"):
            rows[component["y"]].append(component)
    found = []
    for row in rows.values():
        row.sort(key=lambda component: component["x"])
        for left, right in zip(row, row[1:]):
            gap = right["x"] - left["x"] - cells[left["master"]]["width"]
            if gap < PAD_SITES * site_width and (left["master"] in padded or right["master"] in padded):
                found.append(f"{left['name']} | {right['name']} ({gap} nm)")
    return padded, found


def pin_boxes(connections, layout, cells):
    """Return the outlines of the cells and ports on a net."""
    components = {component["name"]: component for component in layout.components}
    ports = {pin["name"]: pin for pin in layout.pins}
    boxes = []
    for inst, pin in connections:
        if inst == "PIN" and pin in ports and ports[pin]["x"] is not None:
            boxes.append((ports[pin]["x"], ports[pin]["y"], ports[pin]["x"], ports[pin]["y"]))
        elif inst in components:
            component = components[inst]
            width, height = cells[component["master"]]["width"], cells[component["master"]]["height"]
            boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
    return boxes


def near(rectangle, boxes):
    return any(max(box[0] - rectangle[2], rectangle[0] - box[2], box[1] - rectangle[3], rectangle[1] - box[3])
               <= ACCESS_REACH for box in boxes)


def mesh_tracks(tracks):
    """Return {layer: (first mesh track, step)} from the DEF's track grids."""
    mesh = {}
    for layer, axis in MESH_LAYERS.items():
        lines = sorted(start + index * step for grid_axis, start, count, step, name in tracks
                       if name == layer and grid_axis == axis for index in range(count))
        if not lines:
            raise ValueError(f"no {axis} tracks of {layer}")
        pitch = min(step for grid_axis, _, _, step, name in tracks if name == layer and grid_axis == axis)
        pitch //= MESH_EVERY
        mesh[layer] = (lines[0] - pitch, MESH_EVERY * pitch)
    return mesh


def on_mesh(layer, rectangle, mesh, clearance):
    first, step = mesh[layer]
    low, high = (rectangle[1], rectangle[3]) if MESH_LAYERS[layer] == "Y" else (rectangle[0], rectangle[2])
    track = first + ((low - clearance - first) // step + 1) * step
    return track - clearance < high


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    final_def, report_path = sys.argv[1:3]
    settings = floorplan.read_settings(floorplan.FLOW_DIR / "config_route.mk")
    tech = floorplan.PLATFORM_DIR / "lef/asap7_tech_1x_201209.lef"
    lefs = sorted((floorplan.PLATFORM_DIR / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [floorplan.PLATFORM_DIR / "lef/fakeram7_64x256.lef", floorplan.PLATFORM_DIR / "lef/fakeram7_256x34.lef"]
    cells = read_cells(lefs)
    _, sites = floorplan.read_lef([*lefs, tech])
    widths = layer_widths(tech)
    clearance = mesh_clearance(tech)

    text = Path(final_def).read_text()
    row_height = sites["asap7sc7p5t"][1]
    layout = check_floorplan.Layout(final_def, row_height)
    vias = check_floorplan.lef_vias(tech)
    vias.update(layout.vias)
    rules = nondefault_widths(text)
    nets = read_nets(text)
    components = {component["name"]: component["master"] for component in layout.components}
    lines = []
    misses = 0

    # Clock trunk wire by layer
    clock, leaves = clock_network(nets, components, cells, settings["CLOCK_DIVIDER"])
    trunks = clock - leaves
    trunk_wire, access_wire, leaf_wire = defaultdict(int), defaultdict(int), defaultdict(int)
    mesh = mesh_tracks(layout.tracks)
    on_track = []
    for name, (connections, routing, rule) in nets.items():
        net_widths = dict(widths, **rules.get(rule, {}))
        pins = pin_boxes(connections, layout, cells) if name in trunks else []
        for layer, length, rectangle in net_shapes(routing, net_widths, vias):
            if name in leaves:
                leaf_wire[layer] += length
            elif name in clock and layer not in TRUNK_LAYERS and near(rectangle, pins):
                access_wire[layer] += length
            elif name in clock:
                trunk_wire[layer] += length
            if layer in MESH_LAYERS and on_mesh(layer, rectangle, mesh, clearance[layer]):
                on_track.append(f"{name} {layer} {rectangle[0] / 1000:.3f} {rectangle[1] / 1000:.3f}")

    lines.append(f"clock nets        {len(clock)}: {len(trunks)} trunks, {len(leaves)} leaf nets")
    lines.append("")
    lines.append(f"{'layer':8s} {'trunk wire (um)':>16s} {'pin access (um)':>16s} {'leaf wire (um)':>16s}")
    for layer in sorted(set(trunk_wire) | set(access_wire) | set(leaf_wire), key=lambda name: int(name[1:])):
        if layer.startswith("M"):
            lines.append(f"{layer:8s} {trunk_wire[layer] / 1000:16.1f} {access_wire[layer] / 1000:16.1f} "
                         f"{leaf_wire[layer] / 1000:16.1f}")
    off_layers = sum(length for layer, length in trunk_wire.items() if layer not in TRUNK_LAYERS)
    on_layers = sum(length for layer, length in trunk_wire.items() if layer in TRUNK_LAYERS)
    trunk_ok = off_layers == 0 and on_layers > 0
    misses += not trunk_ok
    lines.append("")
    lines.append(f"pin access is wire below M6 within {ACCESS_REACH / 1000:.1f} um of a pin of its own trunk net")
    lines.append("")
    lines.append(f"{'pass' if trunk_ok else 'MISS'}  trunk wire on M6 and M7    "
                 f"{on_layers / 1000:.1f} um, {off_layers / 1000:.1f} um on other layers beyond pin access")

    # Padding
    padded, crowded = padding_violations(layout, cells, sites["asap7sc7p5t"][0])
    misses += bool(crowded)
    lines.append(f"{'pass' if not crowded else 'MISS'}  padding violations         "
                 f"{len(crowded)} ({len(padded)} padded masters, "
                 f"{sum(component['master'] in padded for component in layout.components)} padded cells)")
    lines.extend(f"      {entry}" for entry in crowded[:20])

    # Reserved tracks, signal and supply
    special = []
    for match in re.finditer(r"(?:NEW|\+ ROUTED) (M\d) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \)"
                             r"(?: \( (\*|-?\d+) (\*|-?\d+) \))?(?: (\S+))?", layout.special):
        layer, width, x0, y0 = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        shapes = []
        if match.group(7) and match.group(7) in vias:
            shapes = [(name, x0 + a, y0 + b, x0 + c, y0 + d) for name, a, b, c, d in vias[match.group(7)]]
        elif match.group(5):
            x1 = x0 if match.group(5) == "*" else int(match.group(5))
            y1 = y0 if match.group(6) == "*" else int(match.group(6))
            half = width // 2
            shapes = [(layer, min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                       max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0))]
        for name, a, b, c, d in shapes:
            if name in MESH_LAYERS and on_mesh(name, (a, b, c, d), mesh, clearance[name]):
                special.append(f"{name} {a / 1000:.3f} {b / 1000:.3f}")
    misses += bool(on_track) + bool(special)
    lines.append(f"{'pass' if not on_track else 'MISS'}  signal shapes on mesh tracks {len(on_track)}")
    lines.extend(f"      {entry}" for entry in on_track[:20])
    lines.append(f"{'pass' if not special else 'MISS'}  supply shapes on mesh tracks {len(special)}")
    lines.extend(f"      {entry}" for entry in special[:20])
    for layer, (first, step) in mesh.items():
        lines.append(f"      {layer} mesh from {first / 1000:.3f} um every {step / 1000:.3f} um, "
                     f"{clearance[layer] / 1000:.3f} um clear each side")

    lines.append("")
    lines.append(f"{misses} missed")
    Path(report_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
