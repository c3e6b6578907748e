#!/usr/bin/env python3
"""Logic cones of an ECO's changed registers, from the synthesized netlist of the patched RTL.

Reads the new synthesized netlist, the released layout's netlist and the list of changed registers, and
writes a Tcl file for the ECO's patch stage. That file lists the cells to create, their pin connections,
the registers to create or to reconnect, and each new register's sibling in the released layout, whose
clock, reset and scan enable nets it will share. Leaves of the cones are named by what the released layout
has: a register's or macro's output pin, or a port.

usage: eco_cones.py --synth NEW.v --released OLD.v --old-synth OLD_SYNTH.v --registers LIST --liberty LIB
                    --prefix eco1 --out PATCH.tcl --report REPORT.txt
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}


def read_functions(path):
    """Cell name -> {output pin: function as a Python expression on bit vectors}, combinational cells only."""
    functions = {}
    current = None
    pin = None
    pattern = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\bpin\s*\(\s*"?(\w+)"?\s*\)|\bfunction\s*:\s*"([^"]*)"')
    for match in pattern.finditer(open(path).read()):
        if match.group(1):
            current = match.group(1)
            functions[current] = {}
        elif match.group(2):
            pin = match.group(2)
        elif match.group(3) is not None and current and pin:
            expression = match.group(3).replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r'\b0\b', "ZERO", re.sub(r'\b1\b', "ONE", expression))
            functions[current][pin] = expression
    return functions


def signatures(instances, liberty, functions, width, seed):
    """Net -> value on `width` random patterns. Registers' outputs, macro outputs, clock gates and ports are
    drawn at random by name, so that two netlists with the same register names draw alike."""
    import random
    mask = (1 << width) - 1
    drawn = {}

    def draw(key):
        if key not in drawn:
            drawn[key] = random.Random("%s/%s" % (seed, key)).getrandbits(width)
        return drawn[key]

    values = {}
    pending = {}
    waiting = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if master.startswith("RM_"):
            for pin, net in pins.items():
                if is_output(master, pin, liberty):
                    values[plain(net)] = draw(name + "/" + pin)
            continue
        if master not in liberty:
            continue
        outputs = [pin for pin in pins if pin in liberty[master][0]]
        if not outputs:
            continue
        if liberty[master][1]:
            for pin in outputs:
                value = draw(name)
                values[plain(pins[pin])] = value if pin != "Q_N" else ~value & mask
            continue
        inputs = [plain(net) for pin, net in pins.items() if pin not in liberty[master][0]]
        pending[name] = len(inputs)
        for net in inputs:
            waiting[net].append(name)

    def evaluate(name):
        master, pins = instances[name]
        scope = {"ZERO": 0, "ONE": mask}
        for pin, net in pins.items():
            if pin not in liberty[master][0]:
                scope[pin] = values[plain(net)]
        for pin in liberty[master][0]:
            if pin in pins:
                values[plain(pins[pin])] = eval(functions[master][pin], {}, scope) & mask

    # inputs of the block and undriven nets are drawn too
    driven = set(values)
    for name in pending:
        for pin, net in instances[name][1].items():
            if pin in liberty[instances[name][0]][0]:
                driven.add(plain(net))
    for net in list(waiting):
        if net not in driven:
            values[net] = draw("port:" + net)
    ready = [name for name, count in pending.items() if count == 0]
    for net in list(values):
        for name in waiting.get(net, []):
            pending[name] -= 1
            if pending[name] == 0:
                ready.append(name)
    while ready:
        name = ready.pop()
        evaluate(name)
        master, pins = instances[name]
        for pin in liberty[master][0]:
            if pin in pins:
                for load in waiting.get(plain(pins[pin]), []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    return values


def read_liberty(path):
    """Cell name -> (outputs, sequential) from a Liberty file."""
    cells = {}
    current = None
    pin = None
    pattern = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\bpin\s*\(\s*"?(\w+)"?\s*\)|direction\s*:\s*"?(\w+)"?'
                         r'|\b(ff|latch)\s*\(|(clock_gating_integrated_cell)')
    for match in pattern.finditer(open(path).read()):
        if match.group(1):
            current = match.group(1)
            cells[current] = [set(), False]
            pin = None
        elif match.group(2):
            pin = match.group(2)
        elif match.group(3) and current and pin:
            if match.group(3) == "output":
                cells[current][0].add(pin)
            pin = None
        elif current:
            cells[current][1] = True
    return cells


def read_netlist(path):
    """Instance name -> (master, {pin: net}) and the module's port directions."""
    text = open(path).read()
    instances = {}
    ports = {}
    for direction, body in re.findall(r'^\s*(input|output)\s+([^;]*);', text, re.M):
        for name in re.sub(r'\[[^\]]*\]', ' ', body).split():
            ports[name] = direction
    cell = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
    connection = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)')
    for match in cell.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                # a bus as a concatenation, most significant bit first
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            elif net:
                pins[pin] = net.strip()
        instances[name.lstrip("\\")] = (master, pins)
    return instances, ports


def plain(net):
    return net.lstrip("\\")


def port_of(net, ports):
    base = re.sub(r'\[\d+\]$', '', plain(net))
    return base if base in ports else None


def is_output(master, pin, liberty):
    if master.startswith("RM_"):
        return pin.startswith("A_DOUT") or pin.startswith("B_DOUT")
    return pin in liberty[master][0]


def is_register(master, liberty):
    return not master.startswith("RM_") and liberty[master][1] and "GCLK" not in liberty[master][0]


def drivers_and_loads(instances, liberty):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(master, pin, liberty):
                drivers[plain(net)] = (name, pin)
            else:
                loads[plain(net)].append((name, pin))
    return drivers, loads


def support(register, instances, drivers, liberty, ports):
    """Registers, macros and ports that the register's D pin depends on."""
    return net_support(plain(instances[register][1]["D"]), instances, drivers, liberty, ports)


def net_support(start, instances, drivers, liberty, ports):
    """Registers, macros and ports that a net depends on."""
    leaves = set()
    seen = set()
    stack = [start]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            leaves.add("port:" + (port_of(net, ports) or net))
            continue
        name, pin = drivers[net]
        master, pins = instances[name]
        if master.startswith("RM_") or is_register(master, liberty):
            leaves.add(name + "/" + pin)
            continue
        for input_pin, input_net in pins.items():
            if not is_output(master, input_pin, liberty):
                stack.append(plain(input_net))
    return leaves


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    new, new_ports = read_netlist(args.synth)
    released, _ = read_netlist(args.released)
    old, _ = read_netlist(args.old_synth)
    patterns = []
    for line in open(args.registers):
        line = line.split("#", 1)[0].strip()
        if line:
            patterns.append(re.compile(line))

    new_registers = {name for name, (master, _) in new.items() if is_register(master, liberty)}
    old_registers = {name for name, (master, _) in old.items() if is_register(master, liberty)}
    changed = sorted(name for name in new_registers if any(p.match(name) for p in patterns))
    report = []
    errors = []

    # Every register of the new netlist is either released or listed, and every released one stays
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    for name in added:
        if name not in changed:
            errors.append("register %s is new but not listed as changed" % name)
        if name in released:
            errors.append("new register %s already stands in the released layout" % name)
    for name in removed:
        errors.append("released register %s is gone from the new netlist" % name)
    for name in changed:
        if name not in added and name not in released:
            errors.append("changed register %s is not in the released layout" % name)

    # Structural supports of unlisted registers, for the report only. Two syntheses often share logic
    # differently, so a difference here proves nothing either way: the equivalence proof decides.
    new_drivers, new_loads = drivers_and_loads(new, liberty)
    old_drivers, _ = drivers_and_loads(old, liberty)
    changed_set = set(changed)
    support_moved = 0
    for name in sorted(new_registers & old_registers):
        if name in changed_set:
            continue
        if support(name, new, new_drivers, liberty, new_ports) != support(name, old, old_drivers, liberty, new_ports):
            support_moved += 1
    unchanged_support = [name for name in changed if name in old_registers and
                         support(name, new, new_drivers, liberty, new_ports) ==
                         support(name, old, old_drivers, liberty, new_ports)]

    # Signals that the released layout already has. A cone net whose values on random patterns equal those of
    # a released net is taken from that net, so that only the logic that is really new is added. Nets that
    # are nearly constant on the patterns are never matched, and the equivalence proof of the final netlist
    # stands behind every match.
    functions = read_functions(args.liberty)
    new_values = signatures(new, liberty, functions, args.patterns, "eco")
    released_values = signatures(released, liberty, functions, args.patterns, "eco")
    released_drivers, released_loads = drivers_and_loads(released, liberty)
    floor = args.patterns // 32
    by_value = {}
    for net, value in released_values.items():
        ones = bin(value).count("1")
        if net not in released_drivers or ones < floor or ones > args.patterns - floor:
            continue
        driver = released_drivers[net][0]
        if released[driver][0].startswith("RM_"):
            continue
        sinks = len(released_loads.get(net, []))
        if value not in by_value or sinks < by_value[value][1]:
            by_value[value] = (net, sinks)
    matched = {}
    refused = {}

    # Cones, each gate once, leaves named by the released layout
    cells = {}
    nets = {}
    order = []

    def leaf_of(net):
        """Reference of a net that the released layout or a new register drives, or None for a gate."""
        net = plain(net)
        if net not in new_drivers:
            port = port_of(net, new_ports)
            if port is None or new_ports.get(port) != "input":
                errors.append("net %s has no driver and is no input" % net)
                return "port", net
            return "port", net
        name, pin = new_drivers[net]
        master = new[name][0]
        if master.startswith("RM_") or is_register(master, liberty):
            if name not in released and name not in changed_set:
                errors.append("leaf %s is not in the released layout" % name)
            return "pin", name + "/" + pin
        if "GCLK" in liberty[master][0]:
            errors.append("a cone reaches the clock gate %s" % name)
        return None

    def net_reference(net):
        leaf = leaf_of(net)
        if leaf is not None:
            return leaf
        net = plain(net)
        value = new_values.get(net)
        if value is not None and value in by_value:
            candidate = by_value[value][0]
            # the same values must come from the same registers, macro pins and ports
            if (net_support(net, new, new_drivers, liberty, new_ports)
                    == net_support(candidate, released, released_drivers, liberty, new_ports)):
                matched[net] = candidate
                return "released", candidate
            refused[net] = candidate
        if net not in nets:
            nets[net] = "%s_net_%d" % (args.prefix, len(nets))
            build(new_drivers[net][0])
        return "net", nets[net]

    def build(name):
        if name in cells:
            return
        master, pins = new[name]
        cells[name] = "%s_%d" % (args.prefix, len(cells))
        connections = []
        for pin, net in sorted(pins.items()):
            if is_output(master, pin, liberty):
                if plain(net) not in nets:
                    nets[plain(net)] = "%s_net_%d" % (args.prefix, len(nets))
                connections.append((pin, ("net", nets[plain(net)])))
        for pin, net in sorted(pins.items()):
            if not is_output(master, pin, liberty):
                connections.append((pin, net_reference(net)))
        order.append((name, master, connections))

    targets = []
    for register in changed:
        master, pins = new[register]
        targets.append((register, master, "D", net_reference(pins["D"])))

    # Siblings: a released register on the same clock and reset nets of the new netlist
    siblings = {}
    by_nets = collections.defaultdict(list)
    for name in sorted(new_registers & set(released)):
        pins = new[name][1]
        by_nets[(plain(pins.get("CLK", "")), plain(pins.get("RESET_B", "")))].append(name)
    for register in added:
        pins = new[register][1]
        key = (plain(pins.get("CLK", "")), plain(pins.get("RESET_B", "")))
        if not by_nets.get(key) and not any(plain(new[name][1].get("CLK", "")) == key[0] for name in released
                                             if name in new):
            errors.append("new register %s has no released register on its clock and reset" % register)
            continue
        # the nearest in name among released registers of the same vector and clock, else any on the same
        # clock and reset
        stem = re.sub(r'\[\d+\][^\[]*$', '', register)
        clock = key[0]
        same_stem = [name for name in sorted(new_registers & set(released))
                     if name.startswith(stem + "[") and plain(new[name][1].get("CLK", "")) == clock]
        siblings[register] = (same_stem or by_nets[key])[0]

    with open(args.out, "w") as out:
        out.write("# generated by flow/eco_cones.py from %s, do not edit\n" % args.synth)
        out.write("set eco_cells {\n")
        for name, master, connections in order:
            pins = " ".join("%s {%s %s}" % (pin, kind, tcl_word(value)) for pin, (kind, value) in connections)
            out.write("    {%s %s {%s} {%s}}\n" % (cells[name], master, name, pins))
        out.write("}\n")
        out.write("set eco_registers {\n")
        for register, master, pin, (kind, value) in targets:
            state = "new" if register in added else "released"
            sibling = siblings.get(register, "")
            out.write("    {%s %s %s %s {%s %s} %s}\n" % (tcl_word(register), master, state, pin, kind,
                                                       tcl_word(value), tcl_word(sibling)))
        out.write("}\n")

    masters = collections.Counter(master for _, master, _ in order)
    report.append("changed registers %d (new %d, released %d)" % (len(changed), len(added),
                                                                  len(changed) - len(added)))
    report.append("cone cells %d, internal nets %d, nets taken from the released layout %d"
                  % (len(order), len(nets), len(matched)))
    for net, released_net in sorted(matched.items()):
        report.append("  %s = released %s" % (net, released_net))
    report.append("nets with equal values but other inputs, not taken: %d" % len(refused))
    for net, released_net in sorted(refused.items()):
        report.append("  %s, values as released %s" % (net, released_net))
    report.append("unlisted registers whose cone reads other signals than in the released synthesis: %d"
                  % support_moved)
    report.append("listed registers whose cone reads the same signals as before: %d" % len(unchanged_support))
    for name in unchanged_support:
        report.append("  same support: %s" % name)
    for master, count in sorted(masters.items()):
        report.append("  %-24s %d" % (master, count))
    for error in errors:
        report.append("ERROR " + error)
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report[:3]))
    if errors:
        print("\n".join("ERROR " + e for e in errors[:20]), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
