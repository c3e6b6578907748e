#!/usr/bin/env python3
"""Picture of an ECO level: released cells grey, macros blue, the cells that the ECO added red.

usage: eco_picture.py ECO.def RELEASED.def OUT.png LEF [LEF ...] [--scale UM_PER_PIXEL]
"""

import re
import struct
import sys
import zlib

import numpy


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.M | re.S):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            block = re.search(r'CLASS\s+BLOCK', body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


def components(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / units for v in re.search(r'DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)', text).groups()]
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    found = {}
    for match in re.finditer(r'^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)',
                             section, re.M):
        name, master, x, y, orient = match.groups()
        found[name] = (master, float(x) / units, float(y) / units, orient)
    return die, found


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    args = sys.argv[1:]
    scale = 3.5
    if "--scale" in args:
        index = args.index("--scale")
        scale = float(args[index + 1])
        del args[index:index + 2]
    eco_def, released_def, out = args[:3]
    sizes = lef_sizes(args[3:])
    die, eco = components(eco_def)
    _, released = components(released_def)

    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = (24, 24, 24)

    def box(master, x, y, orient):
        w, h, _ = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        left = int((x - die[0]) / scale)
        bottom = int((y - die[1]) / scale)
        right = max(left + 1, int((x + w - die[0]) / scale))
        top = max(bottom + 1, int((y + h - die[1]) / scale))
        return left, right, height - top, height - bottom

    added = []
    for name, (master, x, y, orient) in eco.items():
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        left, right, top, bottom = box(master, x, y, orient)
        if sizes[master][2]:
            image[top:bottom, left:right] = (40, 70, 160)
        elif name in released:
            image[top:bottom, left:right] = (120, 120, 120)
        else:
            added.append((left, right, top, bottom))
    # added cells last, one pixel wider on each side so that they show at this scale
    for left, right, top, bottom in added:
        image[max(0, top - 1):bottom + 1, max(0, left - 1):right + 1] = (230, 30, 30)
    write_png(out, image)
    print("%s: %d cells added by the ECO drawn in red, %d x %d pixels" % (out, len(added), width, height))


if __name__ == "__main__":
    main()
