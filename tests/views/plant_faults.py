#!/usr/bin/env python3
"""Writes a copy of a LEF abstract or a Liberty model with faults that the views checks must catch."""

import re
import sys

# Setup arc of the slowest ingest input, made longer by this much
SETUP_SHIFT_NS = 0.5
SETUP_PIN = "s_axis_tvalid"


def plant_lef(text):
    # s_axis_tvalid moves from Metal3 to Metal4
    text, count = re.subn(r"(PIN s_axis_tvalid\n(?:(?!  END).*\n)*?\s*LAYER )Metal3", r"\1Metal4", text)
    if count != 1:
        raise SystemExit("s_axis_tvalid's layer not found")

    # VDD moves from TopMetal1 to Metal5
    text, count = re.subn(r"(PIN VDD\n(?:(?!  END).*\n)*?\s*LAYER )TopMetal1", r"\1Metal5", text)
    if count != 1:
        raise SystemExit("VDD's layer not found")

    # Metal3 obstructed inside the keep-out, and TopMetal2 over the core
    extra = "    LAYER Metal3 ;\n     RECT  2200 1500 2300 1600 ;\n    LAYER TopMetal2 ;\n     RECT  100 100 200 200 ;\n"
    text, count = re.subn(r"(\n  OBS\n)", r"\1" + extra, text)
    if count != 1:
        raise SystemExit("no OBS section")
    return text


def plant_model(text):
    start = text.find(f'pin("{SETUP_PIN}")')
    if start < 0:
        raise SystemExit(f"no pin {SETUP_PIN}")
    end = text.find("\n    pin(", start + 1)
    pin = text[start:end]
    arc = re.search(r"timing_type : setup_rising;(.*?)\n      \}", pin, re.S)
    if arc is None:
        raise SystemExit(f"no setup arc on {SETUP_PIN}")

    def shift(values):
        return re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                      lambda number: f"{float(number.group(0)) + SETUP_SHIFT_NS:.5f}", values.group(0))

    changed = re.sub(r'values\((?:[^)]*)\)', shift, arc.group(1))
    pin = pin[:arc.start(1)] + changed + pin[arc.end(1):]
    return text[:start] + pin + text[end:]


def main():
    kind, source, target = sys.argv[1:4]
    with open(source) as stream:
        text = stream.read()
    text = plant_lef(text) if kind == "lef" else plant_model(text)
    with open(target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
