#!/usr/bin/env python3
"""Copy of a gate netlist for the equivalence check, with outputs taken off and an optional planted fault."""

import argparse
import re
import sys


def drop_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports not in {top}: {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port's declaration becomes a plain wire, so its drivers stay connected.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration for {port}")
    return text


def plant_fault(text, cell, replacement):
    # The first instance of the cell takes the replacement, whose pins must have the same names.
    instance = re.compile(r"^(\s*)" + re.escape(cell) + r"(\s+\S+\s*\()", re.M)
    match = instance.search(text)
    if not match:
        sys.exit(f"no instance of {cell}")
    name = match.group(2).strip().rstrip("(").strip()
    print(f"planted: {name} {cell} -> {replacement}")
    return text[:match.start()] + match.group(1) + replacement + match.group(2) + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="puu")
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--plant", nargs=2, metavar=("CELL", "REPLACEMENT"))
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = drop_outputs(text, args.top, args.drop_output)
    if args.plant:
        text = plant_fault(text, *args.plant)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
