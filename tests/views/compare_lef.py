#!/usr/bin/env python3
"""Compares two LEF abstracts line by line, all but the lines that name the macro."""

import sys

def sections(path):
    """Lines of the header, of each pin and of the obstructions, without the macro's name lines."""
    found = {}
    order = []
    name = "header"
    macro = None
    with open(path) as stream:
        for raw in stream:
            line = raw.rstrip("\n")
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            if words[:1] == ["PIN"]:
                name = f"pin {words[1]}"
            elif words[:1] == ["OBS"]:
                name = "obstructions"
            if len(words) >= 2 and words[0] in ("MACRO", "FOREIGN", "END") and words[1] == macro:
                continue
            if name not in found:
                found[name] = []
                order.append(name)
            found[name].append(line)
    return order, found


def main():
    first, second = sys.argv[1:3]
    try:
        old_order, old = sections(first)
        new_order, new = sections(second)
    except OSError as error:
        print(f"FAIL abstracts equal: {error}")
        print("0 passed, 1 failed")
        return 1

    if old_order == new_order and old == new:
        count = sum(len(lines) for lines in old.values())
        print(f"PASS abstracts equal: {count} lines alike in {len(old_order)} sections, the macro's name aside")
        print("1 passed, 0 failed")
        return 0

    # Antenna figures follow each revision's own wiring behind the pin, so they are told apart from the
    # shapes, layers and directions
    missing = sorted(set(old_order) ^ set(new_order))
    antenna = []
    other = []
    for name in old_order:
        if name not in new:
            continue
        split = [[line for line in lines if line.split()[:1] and line.split()[0].startswith("ANTENNA")]
                 for lines in (old[name], new[name])]
        rest = [[line for line in lines if not (line.split()[:1] and line.split()[0].startswith("ANTENNA"))]
                for lines in (old[name], new[name])]
        if split[0] != split[1]:
            antenna.append(name)
        if rest[0] != rest[1]:
            other.append(name)
    problems = []
    if missing:
        problems.append(f"sections in one file only: {', '.join(missing[:5])}")
    if other:
        problems.append(f"shapes, layers or directions differ in {len(other)} sections: {', '.join(other[:5])}")
    if antenna:
        problems.append(f"antenna figures differ on {len(antenna)} of {len(old_order) - 2} pins: {', '.join(antenna[:3])} ...")
    same = [name for name in old_order if name in new and name not in other]
    print(f"FAIL abstracts equal: {'; '.join(problems)}")
    print(f"  alike apart from antenna figures: {len(same)} sections, the obstructions "
          f"{'among them' if 'obstructions' in same else 'not among them'}")
    print("0 passed, 1 failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
