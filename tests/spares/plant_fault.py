#!/usr/bin/env python3
"""Writes a copy of a routed DEF with one spare-cell fault that the spare check must catch."""

import argparse
import os
import re
import sys

from check_spares import Layout, Missing, signal_pins

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "floorplan"))
from check_floorplan import plain  # noqa: E402


def connection(instance, pin):
    return re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s*")


def functional_net(layout):
    """One spare inverter's input moved from its tie net onto the nearest functional cell's output net."""
    inverters = sorted(name for name, kind in layout.spares.items() if kind == "inverter")
    for inverter in inverters:
        pin = signal_pins(layout.master(inverter), "INPUT")[0]
        nets = layout.pin_nets.get((inverter, pin), [])
        if len(nets) == 1:
            break
    else:
        raise Missing("no spare inverter with its input on one net")
    tie_net = nets[0]

    # Output nets of functional cells, leaving out nets that reach a port
    functional = {name for _, _, name in layout.functional}
    output_net = {}
    for net, connections in layout.nets.items():
        if any(instance == "PIN" for instance, _ in connections):
            continue
        for instance, cell_pin in connections:
            if instance in functional and layout.direction(instance, cell_pin) == "OUTPUT":
                output_net[instance] = (net, cell_pin)
    x, y = layout.centre(inverter)
    distance, _, _, cell = min((abs(x - cx) + abs(y - cy), cx, cy, name)
                               for cx, cy, name in layout.functional if name in output_net)
    net, cell_pin = output_net[cell]
    print(f"functional_net: {inverter}/{pin} moved from {tie_net} to {net}, "
          f"driven by {cell}/{cell_pin} {distance:.1f} um away")
    removals = {tie_net: [(inverter, pin)]}
    additions = {net: [(inverter, pin)]}
    return set(), removals, additions


def stripped_region(layout, region):
    """Every cluster whose centre lies in the region removed, ties included, with their nets."""
    names = [name for name, _ in layout.regions()]
    if region not in names:
        raise Missing(f"no region {region}; regions are {', '.join(names)}")
    clusters = [cluster for cluster, (x, y) in layout.clusters().items() if layout.region_of(x, y) == region]
    if not clusters:
        raise Missing(f"no cluster in {region}")
    removed = {name for cluster in clusters for name in layout.cluster_members[cluster]}
    removals = {}
    for net, connections in layout.spare_nets.items():
        gone = [(instance, pin) for instance, pin in connections if instance in removed]
        if gone:
            removals[net] = gone
    spares = len(removed & set(layout.spares))
    print(f"stripped_region: {len(clusters)} clusters in {region} removed, "
          f"{spares} spares and {len(removed) - spares} ties on {len(removals)} nets")
    return removed, removals, {}


def statements(lines):
    """Groups the lines of a DEF section into statements, each from '-' to ';'."""
    statement = []
    for line in lines:
        if statement or line.split()[:1] == ["-"]:
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield statement
                statement = []
        else:
            yield [line]
    if statement:
        yield statement


def rewrite(source, target, removed, removals, additions, layout):
    # A net left with no pins is dropped with its wires
    dropped = {net for net, gone in removals.items() if len(gone) == len(layout.nets[net])}
    counts = {"COMPONENTS": len(layout.components) - len(removed), "NETS": len(layout.nets) - len(dropped)}
    pending = {net: list(gone) for net, gone in removals.items() if net not in dropped}
    pending_additions = dict(additions)

    with open(source) as text, open(target, "w") as output:
        section = None
        buffer = []
        for line in text:
            words = line.split()
            if section is None:
                if words[:1] and words[0] in counts and len(words) == 3:
                    section = words[0]
                    line = f"{section} {counts[section]} ;\n"
                output.write(line)
                continue
            if words[:2] == ["END", section]:
                for statement in statements(buffer):
                    output.writelines(edit(section, statement, removed, dropped, pending, pending_additions))
                buffer = []
                section = None
                output.write(line)
                continue
            buffer.append(line)
            if line.rstrip().endswith(";"):
                for statement in statements(buffer):
                    output.writelines(edit(section, statement, removed, dropped, pending, pending_additions))
                buffer = []

    if pending or pending_additions:
        raise Missing(f"nets not edited: {', '.join(sorted(set(pending) | set(pending_additions)))}")


def edit(section, statement, removed, dropped, pending, additions):
    words = statement[0].split()
    if words[:1] != ["-"]:
        return statement
    name = plain(words[1])
    if section == "COMPONENTS":
        return [] if name in removed else statement
    if name in dropped:
        return []
    text = "".join(statement)
    for instance, pin in pending.pop(name, []):
        text, count = connection(instance, pin).subn("", text, count=1)
        if count != 1:
            raise Missing(f"{instance}/{pin} not found on {name}")
    for instance, pin in additions.pop(name, []):
        text = re.sub(r"^(\s*-\s+\S+)", rf"\1 ( {instance} {pin} )", text, count=1)
    return [text]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["functional_net", "stripped_region"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--region", default="band A")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME") or "/opt/orfs/flow")
    options = parser.parse_args()

    try:
        layout = Layout(options.source, os.path.join(options.flow_home, "platforms", "ihp-sg13g2", "lef"))
        if options.fault == "functional_net":
            removed, removals, additions = functional_net(layout)
        else:
            removed, removals, additions = stripped_region(layout, options.region)
        rewrite(options.source, options.target, removed, removals, additions, layout)
    except (Missing, OSError) as error:
        print(f"plant_fault: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
