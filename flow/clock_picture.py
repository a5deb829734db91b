#!/usr/bin/env python3
# =============================================================================
# clock_picture.py : clock distribution drawn over the floorplan
# =============================================================================

"""Usage: clock_picture.py DEF RUN PNG LEF [LEF ...]

Runs in a Python that has the klayout module.
"""

import math
import os
import re
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    sys.exit("clock picture: this Python has no klayout module")

# The H-tree's own cells carry the names that its script gives them. The
# local trees below the taps are found by net type and pin use alone.
TOP_BUFFER = re.compile(r"clock_(root_buffer|branch_\d+|delay_\d+)$")
TAP_BUFFER = re.compile(r"clock_tap_\d+$")
GATE_CELLS = ("ICG",)

HEIGHT_PIXELS = 800

# colours and widths
COLOURS = {
    "die":    0x202020,
    "core":   0xa0a0a0,
    "macro":  0x5a6b80,
    "leaf":   0xd4d4d4,
    "trunk":  0x2f6fb5,
    "top":    0xd0301e,
    "gate":   0x2e9a3e,
    "branch": 0x7a1408,
    "tap":    0xf08a00,
    "delay":  0x9040b0,
    "load":   0xffffff,
    "text":   0x202020,
}
MACRO_FILL  = 0xe4e9f0
WIRE_WIDTHS = {"top": 1.5, "trunk": 0.6, "leaf": 0.3}


def fail(message):
    print(f"clock picture: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Library views
# =============================================================================

def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        master = pin = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]

                # property definitions also start lines with MACRO
                if master is None and site is None:
                    if keyword == "MACRO" and ";" not in words:
                        master = {"name": words[1], "size": (0.0, 0.0), "block": False, "pins": {}}
                        masters[words[1]] = master
                    elif keyword == "SITE" and ";" not in words:
                        site = words[1]
                    continue

                if site is not None:
                    if keyword == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif keyword == "END":
                        site = None
                    continue

                if keyword == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif pin is not None and keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "END" and len(words) > 1:
                    if pin is not None and words[1] in master["pins"]:
                        pin = None
                    elif words[1] == master["name"]:
                        master = None
                elif pin is None and keyword == "CLASS":
                    master["block"] = words[1] == "BLOCK"
                elif pin is None and keyword == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
    return masters, sites


# =============================================================================
# Routed layout
# =============================================================================

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIRE_START = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def wire_segments(tokens):
    segments = []
    previous = None
    routed = jump = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in WIRE_START or token == "NEW":
            routed = True
            previous = None
            index += 2
            continue
        if not routed:
            index += 1
            continue
        if token == "+":
            break
        if token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if token == "RECT":
            index += 7
            continue
        if token == "VIRTUAL":
            jump = True
        elif token == "(":
            end = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous is not None and not jump and point != previous:
                segments.append((previous, point))
            previous = point
            jump = False
            index = end + 1
            continue
        index += 1
    return segments


def read_def(path):
    layout = {"units": 1000, "die": None, "rows": [], "components": {}, "nets": {}}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            # header
            if section is None:
                words = text.split()
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    layout["rows"].append(words)
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue

            # one statement per component or net
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                read_component(whole.split(), layout)
            elif " USE CLOCK" in whole:
                read_net(whole.split(), layout)

    if layout["die"] is None:
        fail(f"no DIEAREA in {path}")
    return layout


def read_component(tokens, layout):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in tokens:
            place = tokens.index(keyword)
            layout["components"][tokens[1]] = (tokens[2], int(tokens[place + 2]), int(tokens[place + 3]),
                                               tokens[place + 5])
            return
    layout["components"][tokens[1]] = (tokens[2], None, None, None)


def read_net(tokens, layout):
    options = tokens.index("+") if "+" in tokens else len(tokens)
    connections = CONNECTION.findall(" ".join(tokens[2:options]))
    layout["nets"][tokens[1]] = {"connections": connections, "segments": wire_segments(tokens[options:])}


# =============================================================================
# Distribution by structure
# =============================================================================

def classify(layout, masters):
    components = layout["components"]
    unknown = sorted({entry[0] for entry in components.values() if entry[0] not in masters})
    if unknown:
        fail(f"{len(unknown)} cells missing from the LEFs, the first {unknown[0]}")

    def is_gate(instance):
        return components[instance][0].startswith(GATE_CELLS)

    # drivers and loads of every clock net
    drivers, loads = {}, {}
    for name, net in layout["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                drivers.setdefault(name, ("PIN", pin))
                continue
            if instance not in components:
                fail(f"net {name} names {instance}, which COMPONENTS lacks")
            view = masters[components[instance][0]]["pins"].get(pin)
            if view is None:
                fail(f"net {name} names pin {pin}, which {components[instance][0]} lacks")
            if view["direction"] == "OUTPUT":
                drivers[name] = (instance, pin)
            else:
                loads.setdefault(name, []).append((instance, pin, view))
    output_net = {driver[0]: name for name, driver in drivers.items() if driver[0] != "PIN"}

    # top distribution, from the clock port through the H-tree's buffers
    def feeds_tree(name):
        return any(TOP_BUFFER.match(instance) or TAP_BUFFER.match(instance) for instance, _, _ in loads.get(name, []))

    ports = sorted(name for name, driver in drivers.items() if driver[0] == "PIN")
    roots = [name for name in ports if feeds_tree(name)]
    top, top_buffers, taps, others = set(), [], [], []
    pending = list(roots)
    while pending:
        name = pending.pop()
        if name in top:
            continue
        top.add(name)
        for instance, pin, view in loads.get(name, []):
            if TAP_BUFFER.match(instance):
                taps.append(instance)
            elif TOP_BUFFER.match(instance):
                top_buffers.append(instance)
                if instance in output_net:
                    pending.append(output_net[instance])
            else:
                others.append(instance)
    if not top_buffers or not taps:
        fail(f"no top distribution buffer or tap on the clock port nets {', '.join(ports) or '(none)'}")
    unfed = sorted(name for name in components if TAP_BUFFER.match(name) and name not in taps)
    if unfed:
        fail(f"taps not fed from the clock port: {' '.join(unfed)}")

    # leaf nets drive register or macro clock pins, the rest are local trunks
    leaves, trunks = set(), set()
    for name in layout["nets"]:
        if name in top:
            continue
        leaf = any(masters[components[instance][0]]["block"] or (view["use"] == "CLOCK" and not is_gate(instance))
                   for instance, pin, view in loads.get(name, []))
        (leaves if leaf else trunks).add(name)

    return {
        "top":         top,
        "trunks":      trunks,
        "leaves":      leaves,
        "top_buffers": sorted(set(top_buffers)),
        "taps":        sorted(set(taps)),
        "others":      sorted(set(others)),
        "gates":       sorted(name for name in components if is_gate(name)),
    }


# =============================================================================
# Shapes
# =============================================================================

def core_box(layout, sites):
    core = db.Box()
    for row in layout["rows"]:
        site_width, site_height = sites.get(row[2], (0.0, 0.0))
        x, y = int(row[3]), int(row[4])
        count_x, count_y = int(row[7]), int(row[9])
        step_x = int(row[11]) if len(row) > 12 else 0
        step_y = int(row[12]) if len(row) > 12 else 0
        width = count_x * step_x if step_x else count_x * round(site_width * layout["units"])
        height = max(count_y * step_y, round(site_height * layout["units"]))
        core += db.Box(x, y, x + width, y + height)
    return core


def instance_box(layout, masters, instance):
    master, x, y, orient = layout["components"][instance]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * layout["units"]), y + round(height * layout["units"]))


def square(centre, half):
    return db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


def dot(centre, radius, corners=12):
    return db.Polygon([db.Point(round(centre.x + radius * math.cos(2 * math.pi * step / corners)),
                                round(centre.y + radius * math.sin(2 * math.pi * step / corners)))
                       for step in range(corners)])


def diamond(centre, radius):
    return db.Polygon([db.Point(centre.x - radius, centre.y), db.Point(centre.x, centre.y + radius),
                       db.Point(centre.x + radius, centre.y), db.Point(centre.x, centre.y - radius)])


# =============================================================================
# Picture
# =============================================================================

def draw(layout, masters, sites, found, png, title):
    micron = layout["units"]
    canvas = db.Layout()
    canvas.dbu = 1.0 / micron
    cell = canvas.create_cell("clock_picture")
    shapes, styles = {}, []

    # later layers are drawn over earlier ones
    def layer(name, fill, frame, hollow=False, width=1):
        number = len(shapes) + 1
        shapes[name] = cell.shapes(canvas.layer(number, 0))
        styles.append((f"{number}/0", fill, frame, hollow, width))

    layer("die", 0xffffff, COLOURS["die"], hollow=True, width=2)
    layer("core", 0xffffff, COLOURS["core"], hollow=True)
    layer("macro", MACRO_FILL, COLOURS["macro"], width=2)
    for name in ("leaf", "trunk", "top", "gate"):
        layer(name, COLOURS[name], COLOURS[name])
    layer("load", COLOURS["load"], 0x000000)
    layer("branch", COLOURS["branch"], COLOURS["branch"])
    layer("tap", COLOURS["tap"], 0x000000)
    layer("delay", COLOURS["delay"], COLOURS["delay"])
    layer("text", COLOURS["text"], COLOURS["text"])

    # outlines and macros
    x0, y0, x1, y1 = layout["die"]
    shapes["die"].insert(db.Box(x0, y0, x1, y1))
    core = core_box(layout, sites)
    if not core.empty():
        shapes["core"].insert(core)
    macro_count = 0
    for instance, (master, x, y, orient) in layout["components"].items():
        if masters[master]["block"] and x is not None:
            shapes["macro"].insert(instance_box(layout, masters, instance))
            macro_count += 1

    # routed wires
    for kind, nets in (("leaf", found["leaves"]), ("trunk", found["trunks"]), ("top", found["top"])):
        width = round(WIRE_WIDTHS[kind] * micron)
        for net in nets:
            for start, end in layout["nets"][net]["segments"]:
                shapes[kind].insert(db.Path([db.Point(*start), db.Point(*end)], width, width // 2, width // 2))

    # cells of the distribution
    def centre(instance):
        return instance_box(layout, masters, instance).center()

    def placed(instance):
        return layout["components"][instance][1] is not None

    for gate in filter(placed, found["gates"]):
        shapes["gate"].insert(dot(centre(gate), round(0.8 * micron)))
    for other in filter(placed, found["others"]):
        shapes["load"].insert(dot(centre(other), round(2.2 * micron)))
    for buffer in filter(placed, found["top_buffers"]):
        if buffer.startswith("clock_delay_"):
            shapes["delay"].insert(square(centre(buffer), round(1.2 * micron)))
        else:
            shapes["branch"].insert(diamond(centre(buffer), round(3.6 * micron)))
    for tap in filter(placed, found["taps"]):
        shapes["tap"].insert(square(centre(tap), round(2.2 * micron)))

    # title and legend
    generator = db.TextGenerator.default_generator()

    # The default font's capitals stand 0.7 um high at a magnification of 1.
    def write(string, x, y, height):
        shapes["text"].insert(generator.text(string, canvas.dbu, height / 0.7).moved(x, y))

    margin = 6 * micron
    write(title, x0, y1 + margin, 4.4)
    delays = sum(1 for buffer in found["top_buffers"] if buffer.startswith("clock_delay_"))
    branches = len(found["top_buffers"]) - delays
    legend = [
        ("top",    "root, branches, tap feeds"),
        ("trunk",  "local tree trunks"),
        ("leaf",   "leaf nets"),
        ("branch", f"root and branch buffers ({branches})"),
        ("tap",    f"taps ({len(found['taps'])})"),
        ("delay",  f"tap delay buffers ({delays})"),
        ("load",   "other loads of the top nets"),
        ("gate",   f"clock gates ({len(found['gates'])})"),
        ("macro",  f"macros ({macro_count})"),
    ]
    left = x1 + margin
    sample = 10 * micron
    row_y = y1 - 6 * micron
    for kind, label in legend:
        middle = db.Point(left + sample // 2, row_y + round(1.2 * micron))
        if kind in WIRE_WIDTHS:
            shapes[kind].insert(db.Path([db.Point(left, middle.y), db.Point(left + sample, middle.y)],
                                        round(WIRE_WIDTHS[kind] * micron)))
        elif kind == "branch":
            shapes[kind].insert(diamond(middle, round(3.0 * micron)))
        elif kind == "tap":
            shapes[kind].insert(square(middle, round(2.2 * micron)))
        elif kind == "delay":
            shapes[kind].insert(square(middle, round(1.2 * micron)))
        elif kind == "load":
            shapes[kind].insert(dot(middle, round(2.2 * micron)))
        elif kind == "gate":
            shapes[kind].insert(dot(middle, round(0.8 * micron)))
        else:
            half = round(2.5 * micron)
            shapes[kind].insert(db.Box(left, middle.y - half, left + sample, middle.y + half))
        write(label, left + sample + 3 * micron, row_y, 2.4)
        row_y -= 9 * micron
    write(f"die {(x1 - x0) / micron:.2f} x {(y1 - y0) / micron:.2f} um", left, row_y - 3 * micron, 2.4)

    # render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(canvas, False)
    view.clear_layers()
    for source, fill, frame, hollow, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    window = db.Box(x0 - margin, y0 - margin, left + 90 * micron, y1 + margin + 10 * micron)
    width_pixels = round(window.width() * HEIGHT_PIXELS / window.height())
    view.save_image_with_options(png, width_pixels, HEIGHT_PIXELS, 0, 2, 0, window.to_dtype(canvas.dbu), False)
    return macro_count


# =============================================================================
# Main
# =============================================================================

def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, run, png, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    for path in [def_path] + lefs:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    masters, sites = read_lefs(lefs)
    layout = read_def(def_path)
    if not layout["nets"]:
        fail(f"no net of USE CLOCK in {def_path}")
    found = classify(layout, masters)

    macros = draw(layout, masters, sites, found, png, f"ipf clock distribution, run {run}")
    print(f"clock picture: {len(found['top'])} top nets, {len(found['top_buffers'])} root, branch and delay buffers,"
          f" {len(found['taps'])} taps, {len(found['trunks'])} local trunk nets, {len(found['leaves'])} leaf nets,"
          f" {len(found['gates'])} clock gates, {macros} macros")
    print(f"clock picture: wrote {png}, {os.path.getsize(png) // 1024} KB")


if __name__ == "__main__":
    main()
