#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one scan chain cut, which the scan shift check must catch."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("target")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    options = parser.parse_args()

    flop = None
    with open(options.chains) as listing:
        for line in listing:
            words = line.split()
            if len(words) == 3 and int(words[0]) == options.chain and int(words[1]) == options.position:
                flop = words[2]
    if flop is None:
        print(f"break_chain: chain {options.chain} has no position {options.position}", file=sys.stderr)
        return 1

    with open(options.netlist) as text:
        netlist = text.read()
    instance = re.search(r"\s\\?" + re.escape(flop) + r"\s+\(", netlist)
    if instance is None:
        print(f"break_chain: {flop} is not in {options.netlist}", file=sys.stderr)
        return 1
    end = netlist.index(");", instance.end())
    cell = netlist[instance.end():end]
    broken, count = re.subn(r"\.SCD\((?:[^()]|\([^()]*\))*\)", ".SCD(1'b0)", cell)
    if count != 1:
        print(f"break_chain: {flop} has {count} scan inputs", file=sys.stderr)
        return 1

    # Tie the flop's scan input low, so every bit shifted in ahead of it is lost
    with open(options.target, "w") as text:
        text.write(netlist[:instance.end()] + broken + netlist[end:])
    print(f"chain {options.chain} cut at position {options.position}: {flop}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
