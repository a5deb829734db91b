#!/usr/bin/env python3
# =============================================================================
# hold_picture.py : hold cells by class over the floorplan
# =============================================================================

"""Usage: hold_picture.py DEF CLASSES RUN PNG LEF [LEF ...]

CLASSES lists each hold cell with its master and the class of the pins it
ends at, as scripts/hold_correlation.py buffers --classes writes it. Runs in
a Python that has the klayout module. Fails where a listed cell is missing
from the layout or a layout's hold cell is missing from the list.
"""

import math
import os
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    sys.exit("hold picture: this Python has no klayout module")

HEIGHT_PIXELS = 800

# colours
DIE_COLOUR   = 0x202020
MACRO_FILL   = 0xe4e9f0
MACRO_FRAME  = 0x5a6b80
TEXT_COLOUR  = 0x202020
CLASSES = (("scan", "scan inputs only", 0x2f6fb5),
           ("sram", "SRAM inputs only", 0xd0301e),
           ("data", "other data", 0x2e8b3a),
           ("output", "output ports", 0x8a4fb0),
           ("mixed", "mixed", 0xe09b20))


def fail(message):
    print(f"hold picture: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Views
# =============================================================================

def read_lefs(paths):
    sizes, blocks = {}, set()
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if master is None:
                    if words[0] == "MACRO" and ";" not in words:
                        master = words[1]
                    continue
                if words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "SIZE" and master not in sizes:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes, blocks


def read_def(path):
    """Components (master, place) and every other line of the DEF, in order."""
    layout = {"units": 1000, "die": None, "components": {}, "rest": []}
    in_components = False
    statement = []
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("#") or text.startswith("DESIGN ") or text.startswith("VERSION "):
                continue
            if not in_components:
                words = text.split()
                if words and words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words and words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                if words and words[0] == "COMPONENTS":
                    in_components = True
                else:
                    layout["rest"].append(text)
                continue
            if text.startswith("END COMPONENTS"):
                in_components = False
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            tokens = " ".join(statement).split()
            statement = []
            place = None
            for keyword in ("PLACED", "FIXED"):
                if keyword in tokens:
                    at = tokens.index(keyword)
                    place = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
            layout["components"][tokens[1]] = (tokens[2], place)
    if layout["die"] is None:
        fail(f"no DIEAREA in {path}")
    return layout


# =============================================================================
# Hold cells
# =============================================================================

def read_classes(path, layout):
    cells = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}: line not understood: {line.strip()}")
            name, master, kind = fields
            if kind not in dict((key, label) for key, label, colour in CLASSES):
                fail(f"{name}: class {kind} is not known")
            if name not in layout["components"]:
                fail(f"{name} is not in the layout")
            cells.append((name, master, kind, layout["components"][name][1]))
    listed = {name for name, *_ in cells}
    missing = [name for name in layout["components"] if name.startswith("hold") and name not in listed]
    if missing:
        fail(f"{len(missing)} hold cells of the layout are not listed, such as {missing[0]}")
    return cells


# =============================================================================
# Drawing
# =============================================================================

def draw(layout, sizes, blocks, cells, png, title):
    canvas = db.Layout()
    micron = layout["units"]
    canvas.dbu = 1.0 / micron
    cell = canvas.create_cell("hold_picture")
    shapes, styles = {}, []

    def layer(name, fill, frame, hollow=False, width=1):
        number = len(shapes) + 1
        shapes[name] = cell.shapes(canvas.layer(number, 0))
        styles.append((f"{number}/0", fill, frame, hollow, width))

    layer("die", 0xffffff, DIE_COLOUR, hollow=True, width=2)
    layer("macro", MACRO_FILL, MACRO_FRAME, width=2)
    for kind, label, colour in CLASSES:
        layer(kind, colour, colour)
    layer("text", TEXT_COLOUR, TEXT_COLOUR)

    def box(master, place):
        x, y, orient = place
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(x, y, x + round(width * micron), y + round(height * micron))

    def dot(centre, radius, corners=12):
        return db.Polygon([db.Point(round(centre.x + radius * math.cos(2 * math.pi * step / corners)),
                                    round(centre.y + radius * math.sin(2 * math.pi * step / corners)))
                           for step in range(corners)])

    x0, y0, x1, y1 = layout["die"]
    shapes["die"].insert(db.Box(x0, y0, x1, y1))
    macros = 0
    for name, (master, place) in layout["components"].items():
        if master in blocks and place is not None:
            shapes["macro"].insert(box(master, place))
            macros += 1

    counts = {kind: 0 for kind, label, colour in CLASSES}
    for name, master, kind, place in cells:
        if master not in sizes:
            fail(f"{master} is missing from the LEFs")
        counts[kind] += 1
        shapes[kind].insert(dot(box(master, place).center(), round(0.6 * micron)))

    # title and legend
    generator = db.TextGenerator.default_generator()

    def write(string, x, y, height):
        shapes["text"].insert(generator.text(string, canvas.dbu, height / 0.7).moved(x, y))

    margin = 6 * micron
    write(title, x0, y1 + margin, 4.4)
    left = x1 + margin
    row_y = y1 - 6 * micron
    for kind, label, colour in CLASSES:
        middle = db.Point(left + 5 * micron, row_y + round(1.2 * micron))
        shapes[kind].insert(dot(middle, round(1.6 * micron)))
        write(f"{label} ({counts[kind]})", left + 13 * micron, row_y, 2.4)
        row_y -= 9 * micron
    middle_y = row_y + round(1.2 * micron)
    shapes["macro"].insert(db.Box(left, middle_y - 2 * micron, left + 10 * micron, middle_y + 2 * micron))
    write(f"macros ({macros})", left + 13 * micron, row_y, 2.4)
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
    window = db.Box(x0 - margin, y0 - margin, left + 80 * micron, y1 + margin + 10 * micron)
    width_pixels = round(window.width() * HEIGHT_PIXELS / window.height())
    view.save_image_with_options(png, width_pixels, HEIGHT_PIXELS, 0, 2, 0, window.to_dtype(canvas.dbu), False)
    return counts


# =============================================================================
# Main
# =============================================================================

def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    def_path, classes_path, run, png, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]
    for path in [def_path, classes_path] + lefs:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    sizes, blocks = read_lefs(lefs)
    layout = read_def(def_path)
    cells = read_classes(classes_path, layout)
    if not cells:
        fail("no hold cell is listed")

    level = os.environ.get("IPF_LEVEL", "ipf") or "ipf"
    counts = draw(layout, sizes, blocks, cells, png, f"{level} hold cells by the pins they end at, run {run}")
    print("hold picture: " + ", ".join(f"{counts[kind]} {label}" for kind, label, colour in CLASSES))
    print(f"hold picture: wrote {png}, {os.path.getsize(png) // 1024} KB")


if __name__ == "__main__":
    main()
