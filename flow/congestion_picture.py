#!/usr/bin/env python3
# =============================================================================
# congestion_picture.py : heat map of global routing usage by direction
# =============================================================================

"""Usage: congestion_picture.py MAP_TSV LEVEL RUN PNG

Draws the use (usage over capacity) of every gcell from the map that
congestion_map.tcl writes, horizontal layers on the left and vertical layers
on the right, with the macros outlined, and prints the highest use of each
direction. Inside a macro the layers that it blocks are left out of both
figures, because the router counts their blocked tracks as used. Needs NumPy
only.
"""

import struct
import sys
import zlib

import numpy

SCALE = 2   # pixels per gcell side, halved on large dies
MARGIN = 8

# 5 x 7 glyphs, one row of five bits a digit pair
GLYPHS = {
    " ": "00000000000000", "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E",
    "D": "1C12111111121C", "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101713110F",
    "H": "1111111F111111", "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211",
    "L": "1010101010101F", "M": "111B1515111111", "N": "11191513111111", "O": "0E11111111110E",
    "P": "1E11111E101010", "Q": "0E111111151209", "R": "1E11111E141211", "S": "0F10100E01011E",
    "T": "1F040404040404", "U": "1111111111110E", "V": "11111111110A04", "W": "11111115151B11",
    "X": "11110A040A1111", "Y": "11110A04040404", "Z": "1F01020408101F", "0": "0E11131519110E",
    "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E", "4": "02060A121F0202",
    "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808", "8": "0E11110E11110E",
    "9": "0E11110F01020C", ".": "00000000000C0C", "-": "0000001F000000",
    "_": "0000000000001F", ":": "000C0C000C0C00", "/": "00010204081000", "(": "02040808080402",
    ")": "08040202020408", "=": "00001F001F0000", "%": "18190204081303", ",": "000000000C0408",
}


def read_map(path):
    layers, macros, rows, header, die = {}, [], [], None, None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if fields[1] == "layer":
                    layers[fields[2]] = fields[3]
                elif fields[1] == "macro":
                    macros.append(([int(value) for value in fields[3:7]], set(fields[7:])))
                elif fields[1] == "die":
                    die = [int(value) for value in fields[2:6]]
            elif header is None:
                header = fields
            else:
                rows.append([int(value) for value in fields])
    if header is None or not rows or not layers or die is None:
        sys.exit(f"congestion picture: no gcell table in {path}")
    return layers, macros, die, header, numpy.array(rows, dtype=numpy.int64)


def use_by_direction(layers, macros, header, table):
    columns = {name: index for index, name in enumerate(header)}
    width, height = table[:, 0].max() + 1, table[:, 1].max() + 1
    middle_x = (table[:, 2] + table[:, 4]) // 2
    middle_y = (table[:, 3] + table[:, 5]) // 2
    maps = {}
    for direction in ("HORIZONTAL", "VERTICAL"):
        usage = numpy.zeros(len(table))
        capacity = numpy.zeros(len(table))
        for layer, layer_direction in layers.items():
            if layer_direction != direction:
                continue
            keep = numpy.ones(len(table), dtype=bool)
            for (x0, y0, x1, y1), blocked in macros:
                if layer in blocked:
                    keep &= ~((middle_x >= x0) & (middle_x < x1) & (middle_y >= y0) & (middle_y < y1))
            usage += numpy.where(keep, table[:, columns[f"{layer}_usage"]], 0)
            capacity += numpy.where(keep, table[:, columns[f"{layer}_capacity"]], 0)
        use = numpy.full((height, width), numpy.nan)
        with numpy.errstate(divide="ignore", invalid="ignore"):
            use[table[:, 1], table[:, 0]] = numpy.where(capacity > 0, usage / capacity, numpy.nan)
        maps[direction] = use
    return maps


# =============================================================================
# Drawing
# =============================================================================

def colour(use):
    """Blue through green and yellow to red at full use, magenta above."""
    stops = numpy.array([[20, 30, 90], [30, 120, 200], [40, 170, 90], [230, 210, 40], [220, 40, 30]], dtype=float)
    # Steps of a tenth keep the picture small.
    position = numpy.round(numpy.clip(numpy.nan_to_num(use, nan=0.0), 0.0, 1.0) * 10) / 10 * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    pixels = stops[low] * (1 - fraction) + stops[low + 1] * fraction
    pixels[numpy.nan_to_num(use, nan=0.0) > 1.0] = [230, 60, 230]
    pixels[numpy.isnan(use)] = [70, 70, 70]
    return pixels.astype(numpy.uint8)


def text(image, x, y, string, size=1):
    for character in string.upper():
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for row in range(7):
            bits = int(glyph[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = 255
        x += 6 * size


def outline(image, left, top, box, scale, gcell, die_height):
    x0, y0, x1, y1 = box
    column0, column1 = left + x0 * scale // gcell, left + x1 * scale // gcell
    row0, row1 = top + (die_height - y1) * scale // gcell, top + (die_height - y0) * scale // gcell
    image[row0, column0:column1 + 1] = 255
    image[row1, column0:column1 + 1] = 255
    image[row0:row1 + 1, column0] = 255
    image[row0:row1 + 1, column1] = 255


def write_png(path, image):
    height, width, _ = image.shape
    flat = image.reshape(-1, 3)
    palette, indices = numpy.unique(flat, axis=0, return_inverse=True)
    if len(palette) > 256:
        sys.exit("congestion picture: more than 256 colours")
    indices = indices.reshape(height, width).astype(numpy.uint8)
    raw = b"".join(b"\x00" + indices[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        target.write(chunk(b"PLTE", palette.astype(numpy.uint8).tobytes()))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))


# =============================================================================
# Main
# =============================================================================

def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    path, level, run, png = sys.argv[1:]
    layers, macros, die, header, table = read_map(path)
    maps = use_by_direction(layers, macros, header, table)
    gcell = int(table[0, 4] - table[0, 2])

    for direction, use in maps.items():
        worst = numpy.nanmax(use)
        row, column = numpy.unravel_index(numpy.nanargmax(use), use.shape)
        over = int(numpy.sum(use > 1.0))
        print(f"{direction.lower():<10} max use {worst:.2f} at gcell ({column}, {row}), x {column * gcell / 1000:.1f} "
              f"y {row * gcell / 1000:.1f} um; gcells at full use {int(numpy.sum(use >= 1.0))}, over {over}")

    height, width = maps["HORIZONTAL"].shape
    scale = SCALE if max(width, height) <= 400 else 1
    title_height = 7 * 2 + 2 * MARGIN
    legend_height = 7 + 2 * MARGIN + 6
    image = numpy.zeros((title_height + height * scale + 12 + legend_height,
                         3 * MARGIN + 2 * width * scale, 3), dtype=numpy.uint8)
    text(image, MARGIN, MARGIN, f"{level} {run}", size=2)

    for index, direction in enumerate(("HORIZONTAL", "VERTICAL")):
        left = MARGIN + index * (width * scale + MARGIN)
        top = title_height + 10
        text(image, left, top - 9, direction.lower())
        pixels = colour(maps[direction][::-1])
        image[top:top + height * scale, left:left + width * scale] = numpy.repeat(
            numpy.repeat(pixels, scale, axis=0), scale, axis=1)
        for box, _ in macros:
            outline(image, left, top, box, scale, gcell, die[3])

    bar_top = title_height + height * scale + 14
    bar = numpy.linspace(0.0, 1.0, 2 * width * scale // 3)[None, :].repeat(6, axis=0)
    image[bar_top:bar_top + 6, MARGIN:MARGIN + bar.shape[1]] = colour(bar)
    text(image, MARGIN, bar_top + 9, "0")
    text(image, MARGIN + bar.shape[1] - 18, bar_top + 9, "1.0")
    text(image, MARGIN + bar.shape[1] + 12, bar_top, "use, over 1 magenta")
    write_png(png, image)


if __name__ == "__main__":
    main()
