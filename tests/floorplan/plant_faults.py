#!/usr/bin/env python3
"""Writes a copy of a placed DEF with floorplan faults that the floorplan check must catch."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="s_axis_tvalid")
    parser.add_argument("--macro", default="gen_engine\\[3\\].u_engine.u_link_memory.u_macro")
    parser.add_argument("--keepout-um", type=float, default=350.0)
    options = parser.parse_args()

    with open(options.source) as text:
        lines = text.readlines()

    die = None
    dbu = None
    section = None
    moved_pin = moved_cell = routed = flipped = False
    current_pin = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "END"):
            section = words[0] if words[0] != "END" else None
            current_pin = None
            continue
        if die is None:
            continue
        width, height = die[2], die[3]
        keepout = int(options.keepout_um * dbu)
        centre_x, centre_y = width - keepout // 2, height - keepout // 2

        # The north engine row's link macro turned pins up, against the front end
        if section == "COMPONENTS" and words[:2] == ["-", options.macro]:
            lines[index] = re.sub(r"\) N ;", ") FS ;", line)
            flipped = lines[index] != line
            print("macro turned to MX:", options.macro)

        # A standard cell in the middle of the keep-out
        elif section == "COMPONENTS" and not moved_cell and "+ PLACED" in line:
            lines[index] = re.sub(r"\+ PLACED \( -?\d+ -?\d+ \)", f"+ PLACED ( {centre_x} {centre_y} )", line)
            moved_cell = True
            print("cell in the keep-out:", words[1])

        # An ingest pin on the east edge
        elif section == "PINS":
            if words[0] == "-":
                current_pin = words[1]
            elif current_pin == options.pin and "FIXED" in words and not moved_pin:
                lines[index] = re.sub(r"FIXED \( -?\d+ (-?\d+) \)", f"FIXED ( {width - 360} \\1 )", line)
                moved_pin = True
                print("pin moved to the east edge:", options.pin)

        # A signal wire across the keep-out, on a layer the settings leave to the top level
        elif section == "NETS" and not routed and words[0] == "-" and line.rstrip().endswith(";"):
            wire = (f"+ ROUTED TopMetal2 ( {centre_x - keepout} {centre_y} ) ( {centre_x} * ) "
                    f"NEW Metal3 ( {centre_x} {centre_y} ) ( * {centre_y - keepout} )")
            lines[index] = line.rstrip()[:-1].rstrip() + f" {wire} ;\n"
            routed = True
            print("wire through the keep-out on net:", words[1])

    if not (moved_pin and moved_cell and routed and flipped):
        print("plant_faults: could not plant every fault", file=sys.stderr)
        return 1
    with open(options.target, "w") as text:
        text.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
