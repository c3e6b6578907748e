#!/usr/bin/env python3
"""Wiring that a metal-only change altered: routing_diff.py BEFORE.def AFTER.def

Lists the nets whose wiring or connections differ, with the layers of their wires before and after, and
says whether the components and the special nets (the power grid) are the same in both.
"""

import collections
import re
import sys


def sections(path):
    """Statements of COMPONENTS, NETS and SPECIALNETS, by name."""
    found = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": {}}
    current = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in found and len(words) >= 2:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == current:
                current = None
                continue
            if words[0] == "-" and statement:
                raise SystemExit(f"{path}: statement without its ';' before {line.strip()}")
            statement.extend(words)
            if words[-1] == ";":
                found[current][statement[1]] = " ".join(statement)
                statement = []
    for name, table in found.items():
        if not table:
            raise SystemExit(f"{path}: no {name} section")
    return found


def layers(text):
    return set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text))


def main():
    before = sections(sys.argv[1])
    after = sections(sys.argv[2])
    print(f"components: {'the same' if before['COMPONENTS'] == after['COMPONENTS'] else 'DIFFERENT'} "
          f"({len(before['COMPONENTS'])} before, {len(after['COMPONENTS'])} after)")
    print(f"special nets: {'the same' if before['SPECIALNETS'] == after['SPECIALNETS'] else 'DIFFERENT'}")

    changed = [name for name in after["NETS"] if before["NETS"].get(name) != after["NETS"][name]]
    removed = [name for name in before["NETS"] if name not in after["NETS"]]
    layer_count = collections.Counter()
    for name in sorted(changed):
        old = before["NETS"].get(name, "")
        new = after["NETS"][name]
        print(f"net {name}: {'new' if not old else 'changed'}, layers before {' '.join(sorted(layers(old))) or '-'}, "
              f"after {' '.join(sorted(layers(new))) or '-'}")
        layer_count.update(layers(old) | layers(new))
    for name in removed:
        print(f"net {name}: removed")
    print(f"nets changed or new: {len(changed)}, removed: {len(removed)}")
    print("layers in their wiring: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_count.items())))


if __name__ == "__main__":
    main()
