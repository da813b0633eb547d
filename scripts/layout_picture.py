#!/usr/bin/env python3
"""Placement picture of a DEF: cell density in grey, macros in blue, for the run records and the README."""

import re
import struct
import sys
import zlib


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    text = open(path, errors="replace").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    found = re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", section)
    return die, [(master, float(x) / units, float(y) / units, orient) for master, x, y, orient in found]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    design, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = lef_sizes(sys.argv[4:])
    die, placed = components(design)
    scale = width / die[2]
    height = int(die[3] * scale)
    area = [0.0] * (width * height)
    macros = []
    for master, x, y, orient in placed:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        if w * h > 10000:
            macros.append((x, y, w, h))
            continue
        column = min(width - 1, int((x + w / 2) * scale))
        row = min(height - 1, int((die[3] - y - h / 2) * scale))
        area[row * width + column] += w * h
    pixel_area = 1.0 / (scale * scale)
    pixels = bytearray([255] * (width * height * 3))
    for index, used in enumerate(area):
        shade = 255 - int(min(1.0, used / pixel_area) * 200)
        pixels[index * 3:index * 3 + 3] = bytes([shade, shade, shade])
    for x, y, w, h in macros:
        for row in range(int((die[3] - y - h) * scale), int((die[3] - y) * scale)):
            for column in range(int(x * scale), int((x + w) * scale)):
                edge = row in (int((die[3] - y - h) * scale), int((die[3] - y) * scale) - 1) or \
                    column in (int(x * scale), int((x + w) * scale) - 1)
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes([20, 60, 140] if edge else [150, 180, 230])
    write_png(picture, pixels, width, height)


if __name__ == "__main__":
    main()
