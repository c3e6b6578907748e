#!/usr/bin/env python3
"""Picture of a level with its clock gates: cells grey, macros blue, clock gates red.

usage: gates_picture.py LEVEL.def OUT.png LEF [LEF ...] [--scale UM_PER_PIXEL]
"""

import sys

import numpy

from eco_picture import components, lef_sizes, write_png

GATE = "sg13g2_slgcp_1"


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

    gates = []
    for name, (master, x, y, orient) in cells.items():
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        left, right, top, bottom = box(master, x, y, orient)
        if sizes[master][2]:
            image[top:bottom, left:right] = (40, 70, 160)
        elif master == GATE:
            gates.append((left, right, top, bottom))
        else:
            image[top:bottom, left:right] = (120, 120, 120)
    # gates last, one pixel wider on each side so that they show at this scale
    for left, right, top, bottom in gates:
        image[max(0, top - 1):bottom + 1, max(0, left - 1):right + 1] = (230, 30, 30)
    write_png(out, image)
    if not gates:
        sys.exit(f"{level_def}: no {GATE} cell found")
    print("%s: %d clock gates drawn in red, %d x %d pixels" % (out, len(gates), width, height))


if __name__ == "__main__":
    main()
