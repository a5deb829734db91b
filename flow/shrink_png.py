#!/usr/bin/env python3
# =============================================================================
# shrink_png.py : halve a layout picture into a small palette PNG
# =============================================================================

"""Usage: shrink_png.py IN.png OUT.png

The picture is drawn at a resolution where every cell row shows, which makes
a large file. Each 2 x 2 block of pixels is averaged, so cell density reads as
shade, and the colours are cut to a 16-entry palette.
"""

import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    position, chunks, header = 8, [], None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit("shrink_png: only 8-bit RGB or RGBA pictures without interlace")
    channels = 4 if colour == 6 else 3
    raw = numpy.frombuffer(zlib.decompress(b"".join(chunks)), dtype=numpy.uint8)
    raw = raw.reshape(height, width * channels + 1)
    pixels = numpy.zeros((height, width * channels), dtype=numpy.int32)
    previous = numpy.zeros(width * channels, dtype=numpy.int32)
    for row in range(height):
        kind, line = raw[row, 0], raw[row, 1:].astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 1:
            current = numpy.cumsum(line.reshape(width, channels), axis=0).reshape(-1) & 255
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = numpy.zeros_like(line)
            for index in range(len(line)):
                left = current[index - channels] if index >= channels else 0
                up = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    guess = (left, up, corner)[distances.index(min(distances))]
                current[index] = (line[index] + guess) & 255
        pixels[row] = current
        previous = current
    return pixels.reshape(height, width, channels)[:, :, :3]


def write_palette_png(path, image, colours=16):
    height, width = image.shape[:2]
    levels = image.reshape(-1, 3) // 32
    keys = levels[:, 0] * 64 + levels[:, 1] * 8 + levels[:, 2]
    common = numpy.argsort(numpy.bincount(keys, minlength=512))[::-1][:colours]
    palette = numpy.stack([common // 64, (common // 8) % 8, common % 8], axis=1) * 32 + 16
    flat = image.reshape(-1, 3)
    distance = ((flat[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
    index = distance.argmin(axis=1).astype(numpy.uint8).reshape(height, width)
    if width % 2:
        index = numpy.hstack([index, numpy.zeros((height, 1), dtype=numpy.uint8)])
    packed = (index[:, 0::2] << 4) | index[:, 1::2]
    rows = b"".join(b"\x00" + packed[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 4, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", palette.astype(numpy.uint8).tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    image = read_png(sys.argv[1])
    height, width = (image.shape[0] // 2) * 2, (image.shape[1] // 2) * 2
    image = image[:height, :width]
    half = (image[0::2, 0::2] + image[1::2, 0::2] + image[0::2, 1::2] + image[1::2, 1::2]) // 4
    write_palette_png(sys.argv[2], half)


if __name__ == "__main__":
    main()
