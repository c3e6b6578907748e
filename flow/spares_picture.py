#!/usr/bin/env python3
"""Picture of the spare-cell level: cells grey, macros blue, spare logic yellow, spare flip-flops red.

usage: spares_picture.py LEVEL.def OUT.png LEF [LEF ...] [--scale UM_PER_PIXEL]
"""

import re
import sys

import numpy

from eco_picture import components, lef_sizes, write_png

SPARE = re.compile(r"spare_\d+_(\w+)$")


def main():
    args = sys.argv[1:]
    scale = 3.5
    if "--scale" in args:
        index = args.index("--scale")
        scale = float(args[index + 1])
        del args[index:index + 2]
    level_def, out = args[:2]
    sizes = lef_sizes(args[2:])
    die, cells = components(level_def)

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

    logic = []
    flops = []
    for name, (master, x, y, orient) in cells.items():
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        left, right, top, bottom = box(master, x, y, orient)
        spare = SPARE.match(name)
        if sizes[master][2]:
            image[top:bottom, left:right] = (40, 70, 160)
        elif spare and spare.group(1) == "flop":
            flops.append((left, right, top, bottom))
        elif spare and not spare.group(1).startswith("tie"):
            logic.append((left, right, top, bottom))
        else:
            image[top:bottom, left:right] = (120, 120, 120)

    # spares last, one pixel wider on each side so that they show at this scale
    for colour, boxes in (((240, 210, 40), logic), ((230, 30, 30), flops)):
        for left, right, top, bottom in boxes:
            image[max(0, top - 1):bottom + 1, max(0, left - 1):right + 1] = colour
    write_png(out, image)
    if not logic or not flops:
        sys.exit(f"{level_def}: no spare logic or no spare flip-flop found")
    print("%s: %d spare logic cells in yellow, %d spare flip-flops in red, %d x %d pixels"
          % (out, len(logic), len(flops), width, height))


if __name__ == "__main__":
    main()
