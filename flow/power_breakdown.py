#!/usr/bin/env python3
"""Power breakdown of a routed level by kind, unit, clock gate, SRAM and register group."""

import argparse
import collections
import glob
import json
import os
import re
import sys

UNITS = ["ingest and gearbox"] + [f"lane {lane}" for lane in range(8)] + [
    "lane sum", "CORDIC", "quality and PDV", "dispatch"] + [f"engine {engine}" for engine in range(4)] + [
    "output mux", "FIFO", "host stream", "reset logic", "rest"]

REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                  "pad_power_mw", "workload_ns", "bench_steady_start_ns", "bench_steady_end_ns",
                  "period_core_clk_ns", "period_host_clk_ns"]

ADDED_KINDS = [
    ("clock tree", r"clkbuf_"),
    ("repair: rebuffer", r"rebuffer\d"),
    ("repair: fanout", r"fanout\d"),
    ("repair: load_slew", r"load_slew\d"),
    ("repair: max_cap", r"max_cap\d"),
    ("repair: max_length", r"max_length\d"),
    ("repair: remap", r"remap\d"),
    ("hold repair", r"hold\d"),
    ("port buffers", r"(input\d|output\d|port_buffer\d)"),
    ("useful skew", r"skew_engine\d"),
    ("ECO 1 clock buffers", r"eco\d*_clkbuf_"),
    ("ECO 1 taps", r"eco\d*_tap_"),
    ("ECO 1 logic", r"eco\d*_\d"),
]

LOW_ACTIVITY = 0.02


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# Sign-off figures

def read_report(path):
    figures = json.loads(read_text(path)).get("figures", {})
    missing = [name for name in REPORT_FIGURES if name not in figures]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                             "total_w"]:
        fail(f"{path}: unexpected header")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed number")
        power[fields[0]] = (fields[1], *values)
    return power


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    # The file ends in the loop that applies the table to pins and ports
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("foreach "):
            return activity
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (float(match.group(2)), float(match.group(3)))
    fail(f"{path}: no loop that applies the activity")


# Library views

def read_lef(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {"class": None, "area": None, "pins": {}}
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None and cells[cell]["class"] is None:
                cells[cell]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                cells[cell]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                cells[cell]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = None
    return cells


def read_macro_energy(paths):
    """Cell -> {when condition: clock rise energy in pJ} for the clock pin of each macro Liberty file."""
    energies = {}
    for path in paths:
        text = read_text(path)
        cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
        clock = re.search(r"pin\s*\(\s*A_CLK\s*\)", text)
        if not cell or not clock:
            fail(f"{path}: no cell or A_CLK pin")
        body = text[clock.end():]
        body = body[:body.find("\n   pin(") if "\n   pin(" in body else len(body)]
        conditions = {}
        for match in re.finditer(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([\d.]+)\)',
                                 body):
            conditions[" ".join(match.group(1).split())] = float(match.group(2))
        if not conditions:
            fail(f"{path}: no clock energy found")
        energies[cell.group(1)] = conditions
    return energies


# Netlist and layout

def canonical(name):
    return name.lstrip("\\").strip().replace("\\", "")


def read_netlist(path, lef):
    text = read_text(path)
    start = re.search(r"\bmodule\s+(\w+)", text)
    if not start or text.count("endmodule") != 1:
        fail(f"{path}: expected exactly one module")
    instances = {}
    ports = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for statement in text[start.end():].split(";"):
        words = statement.split()
        if not words or words[0] in ("wire", "endmodule") or statement.lstrip().startswith("("):
            continue
        if words[0] in ("input", "output", "inout"):
            declaration = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            for name in declaration.group(5).split(","):
                name = canonical(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declaration.group(1)
                else:
                    ports[name] = declaration.group(1)
            continue
        if words[0] == "assign":
            fail(f"{path}: assign statements are not handled")
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement {statement.strip()[:80]}")
        cell, name = match.group(1), canonical(match.group(2))
        if cell not in lef:
            fail(f"{path}: cell {cell} of {name} is in no LEF")
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            if net.startswith("{"):
                bits = [canonical(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = canonical(net)
        instances[name] = (cell, pins)
    return instances, ports


def read_def_components(path):
    masters = {}
    inside = False
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                masters[canonical(words[1])] = words[2]
    fail(f"{path}: no COMPONENTS section")


# Classification

def unit_of_name(name):
    rules = [
        (r"u_front_end\.(u_ingest|u_gearbox)\.", lambda match: "ingest and gearbox"),
        (r"u_front_end\.gen_lane\[(\d)\]\.", lambda match: f"lane {match.group(1)}"),
        (r"u_front_end\.u_lane_sum\.", lambda match: "lane sum"),
        (r"u_front_end\.u_cordic\.", lambda match: "CORDIC"),
        (r"u_front_end\.u_quality\.", lambda match: "quality and PDV"),
        (r"(u_front_end\.)?(gen_\w+_reset\[\d\]\.)?u_\w*reset\w*\.", lambda match: "reset logic"),
        (r"u_dispatch\.", lambda match: "dispatch"),
        (r"gen_engine\[(\d)\]\.", lambda match: f"engine {match.group(1)}"),
        (r"u_output_mux\.", lambda match: "output mux"),
        (r"u_fifo\.", lambda match: "FIFO"),
        (r"u_host_stream\.", lambda match: "host stream"),
    ]
    for pattern, unit in rules:
        match = re.match(pattern, name)
        if match:
            return unit(match)
    return None


def unit_of_port(port):
    if port.startswith("m_axis_"):
        return "host stream"
    if port.startswith("s_axis_"):
        return "ingest and gearbox"
    return None


def register_group(name):
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"gen_engine\[\d\]", "gen_engine[*]", name)
    name = re.sub(r"gen_lane\[\d\]", "gen_lane[*]", name)
    return re.sub(r"\[\d+\]", "", name)


def kind_of_added(name):
    for kind, pattern in ADDED_KINDS:
        if re.match(pattern, name):
            return kind
    return None


class Design:
    def __init__(self, instances, ports, lef):
        self.instances = instances
        self.lef = lef
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (cell, pins) in instances.items():
            directions = lef[cell]["pins"]
            for pin, net in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    fail(f"pin {cell}.{pin} of {name} has no direction in the LEF")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def is_macro(self, name):
        return self.lef[self.cell(name)]["class"] == "BLOCK"

    def is_register(self, name):
        return re.match(r"sg13g2_(sdf|df|dlh|dll)", self.cell(name)) is not None

    def is_gate(self, name):
        return self.cell(name).startswith("sg13g2_slgcp")

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.lef[cell]["pins"][pin] == "OUTPUT"]

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items() if self.lef[cell]["pins"][pin] != "OUTPUT"]


def trace_clocks(design, roots):
    """Clock network cells, the clock root and nearest gate above every clock sink."""
    network = set()
    sinks = {}
    root_of = {}
    gate_of = {}
    for root in roots:
        stack = [(root, None)]
        while stack:
            net, gate = stack.pop()
            for name, pin in design.loads.get(net, []):
                if name == "port":
                    continue
                if design.is_gate(name):
                    if pin != "CLK":
                        continue
                    network.add(name)
                    root_of[name], gate_of[name] = root, gate
                    stack.extend((output, name) for output in design.outputs(name))
                elif design.is_register(name) or design.is_macro(name):
                    sinks[name] = pin
                    root_of[name], gate_of[name] = root, gate
                elif name not in network:
                    network.add(name)
                    root_of[name], gate_of[name] = root, gate
                    stack.extend((output, gate) for output in design.outputs(name))
    return network, sinks, root_of, gate_of


def reach_sets(design, endpoint_index, candidates):
    """Endpoint ids reached forward from each combinational cell, stopping at registers, macros and ports."""
    reach = {}
    for start in candidates:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach:
                continue
            children = []
            direct = set()
            for net in design.outputs(name):
                for load, pin in design.loads.get(net, []):
                    if load == "port":
                        direct.add(endpoint_index[("port", net)])
                    elif load in candidates:
                        children.append(load)
                    elif design.is_register(load) or design.is_gate(load):
                        direct.add(endpoint_index[(load, None)])
                    elif design.is_macro(load):
                        direct.add(endpoint_index[(load, pin)])
            if not expanded:
                pending = [child for child in children if child not in reach]
                if pending:
                    stack.append((name, True))
                    stack.extend((child, False) for child in pending)
                    continue
            # A child still open here closes a combinational loop, so its share is left out.
            parts = [reach[child] for child in children if child in reach]
            if not direct and len(parts) == 1:
                reach[name] = parts[0]
            else:
                result = set(direct)
                for part in parts:
                    result |= part
                reach[name] = frozenset(result)
    return reach


def majority(units):
    counts = collections.Counter(unit for unit in units if unit is not None)
    if not counts:
        return None
    best = max(counts.values())
    return min((UNITS.index(unit), unit) for unit, count in counts.items() if count == best)[1]


# Tables

def table(headers, rows, align=None):
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in text)) if text else len(headers[column])
              for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in text:
        cells = []
        for column, (cell, width) in enumerate(zip(row, widths)):
            cells.append(cell.ljust(width) if column == 0 else cell.rjust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run")
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("output")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--released", help="netlist of the released layout, to count the cells that the ECO added")
    parser.add_argument("--lef", action="append",
                        default=None, help="LEF with cell sizes and pin directions (repeatable)")
    arguments = parser.parse_args()
    lef_paths = arguments.lef or [os.path.join(flow_home, "platforms/ihp-sg13g2/lef", name) for name in (
        "sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef", "RM_IHPSG13_1P_256x48_c2_bm_bist.lef")]

    # Inputs
    figures = read_report(os.path.join(arguments.run, "report.json"))
    power = read_instances(os.path.join(arguments.run, "power/instances.tsv"))
    activity = read_activity(os.path.join(arguments.run, "activity/activity.tcl"))
    macro_libs = sorted(glob.glob(os.path.join(arguments.run, "power/macro*.lib")))
    if not macro_libs:
        fail("no macro Liberty files in the power run")
    energies = read_macro_energy(macro_libs)
    lef = read_lef(lef_paths)
    instances, ports = read_netlist(arguments.netlist, lef)
    masters = read_def_components(arguments.def_file)

    # Cross-checks between the views
    fillers = {name for name, master in masters.items() if master.startswith("sg13g2_fill")}
    missing_power = [name for name in instances if name not in power]
    if missing_power:
        fail(f"{len(missing_power)} netlist instances have no power row, e.g. {missing_power[0]}")
    wrong_master = [name for name in instances if masters.get(name) != instances[name][0]]
    if wrong_master:
        fail(f"{len(wrong_master)} netlist instances differ from the DEF, e.g. {wrong_master[0]}")
    extra_power = [name for name in power if name not in instances and name not in fillers]
    if extra_power:
        fail(f"{len(extra_power)} power rows are in neither the netlist nor the DEF fill, e.g. {extra_power[0]}")
    if any(power[name][4] != 0.0 for name in fillers if name in power and name not in instances):
        fail("fill cells carry power")

    # Fill carries no pins or power, so it leaves the analysis here
    instances = {name: value for name, value in instances.items() if lef[value[0]]["class"] != "CORE SPACER"}
    design = Design(instances, ports, lef)
    core_rate = activity.get("core_clk", (0, 0))[0]
    host_rate = activity.get("host_clk", (0, 0))[0]
    if core_rate <= 0 or host_rate <= 0:
        fail("no clock activity on core_clk or host_clk")

    def rate(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"no activity on {key}")
        return activity[key]

    # Kinds
    network, sinks, root_of, gate_of = trace_clocks(design, ["core_clk", "host_clk"])
    kind = {}
    for name in instances:
        if design.is_macro(name):
            kind[name] = "macro"
        elif name in network:
            kind[name] = "clock"
        elif design.is_register(name):
            kind[name] = "sequential"
        else:
            kind[name] = "combinational"

    # Units: names first, then connectivity
    unit = {name: unit_of_name(name) for name in instances}
    endpoints = []
    endpoint_index = {}
    for name in instances:
        if design.is_register(name) or design.is_gate(name):
            endpoint_index[(name, None)] = len(endpoints)
            endpoints.append(name)
        elif design.is_macro(name):
            for pin, direction in lef[design.cell(name)]["pins"].items():
                if direction != "OUTPUT":
                    endpoint_index[(name, pin)] = len(endpoints)
                    endpoints.append(name)
    for port, direction in ports.items():
        if direction != "input":
            endpoint_index[("port", port)] = len(endpoints)
            endpoints.append(("port", port))
    endpoint_unit = [unit_of_port(item[1]) if isinstance(item, tuple) else unit[item] for item in endpoints]
    combinational = {name for name in instances if kind[name] == "combinational"}
    reach = reach_sets(design, endpoint_index, combinational)

    by_connectivity = collections.Counter()
    unresolved = [name for name in combinational if unit[name] is None]
    for name in unresolved:
        unit[name] = majority(endpoint_unit[index] for index in reach[name])
        if unit[name] is not None:
            by_connectivity["reached registers"] += 1
    for _ in range(50):
        changed = False
        for name in unresolved:
            if unit[name] is not None:
                continue
            drivers = [design.driver.get(net) for pin, net in design.inputs(name)]
            unit[name] = majority(unit.get(driver[0]) for driver in drivers if driver and driver[0] != "port")
            if unit[name] is not None:
                by_connectivity["driver"] += 1
                changed = True
        if not changed:
            break
    for name in unresolved:
        if unit[name] is None:
            unit[name] = "rest"
            by_connectivity["rest"] += 1
    for name in instances:
        if unit[name] is None and kind[name] != "clock":
            unit[name] = "rest"
            by_connectivity["unnamed register or macro"] += 1

    # Clock tree shares: each clock cell's power spread over the sinks below it
    below = collections.defaultdict(list)
    for name in network:
        for net in design.outputs(name):
            for load, pin in design.loads.get(net, []):
                if load != "port" and (load in network or load in sinks):
                    below[name].append(load)
    leaf_sinks = {}

    def sinks_under(name):
        if name in leaf_sinks:
            return leaf_sinks[name]
        order = [name]
        seen = {name}
        stack = [name]
        while stack:
            current = stack.pop()
            for child in below[current]:
                if child in network and child not in leaf_sinks and child not in seen:
                    seen.add(child)
                    order.append(child)
                    stack.append(child)
        for current in reversed(order):
            found = []
            for child in below[current]:
                if child in network:
                    found.extend(leaf_sinks.get(child, []))
                else:
                    found.append(child)
            leaf_sinks[current] = found
        return leaf_sinks[name]

    clock_share = collections.defaultdict(float)
    sink_clock_share = collections.defaultdict(float)
    for name in network:
        owner = unit_of_name(name) if design.is_gate(name) else None
        total = power[name][4]
        if owner:
            clock_share[owner] += total
            continue
        under = sinks_under(name)
        if not under:
            clock_share["rest"] += total
            continue
        for sink in under:
            clock_share[unit[sink] or "rest"] += total / len(under)
            sink_clock_share[sink] += total / len(under)

    def subunit(prefix):
        """Cells of one module: its named cells, and unnamed logic whose reached endpoints are mostly its own."""
        result = collections.defaultdict(lambda: [0, 0.0])
        for name in instances:
            if kind[name] == "macro":
                continue
            inside = name.startswith(prefix)
            if not inside and kind[name] == "combinational" and unit_of_name(name) is None:
                names = [endpoints[index] for index in reach[name] if not isinstance(endpoints[index], tuple)]
                inside = bool(names) and sum(item.startswith(prefix) for item in names) * 2 > len(names)
            if not inside:
                continue
            if kind[name] == "clock":
                part = "clock"
            else:
                part = "registers" if kind[name] == "sequential" else "logic"
            result[part][0] += 1
            result[part][1] += power[name][4]
        for sink, share in sink_clock_share.items():
            if sink.startswith(prefix):
                result["clock"][1] += share
        return result

    # Output
    out = []
    window_ns = figures["workload_ns"]
    out.append(f"Power breakdown of {figures.get('name', os.path.basename(os.path.normpath(arguments.run)))}\n")
    out.append(f"Sign-off run: {os.path.abspath(arguments.run)}\n")
    out.append(f"Workload window {figures['bench_steady_start_ns']:.0f} to {figures['bench_steady_end_ns']:.0f} ns "
               f"({window_ns:.0f} ns), core_clk {core_rate / 2e6:.2f} MHz, host_clk {host_rate / 2e6:.2f} MHz\n")
    out.append(f"Instances: {len(instances)} besides fill in the netlist, {len(masters)} in the DEF "
               f"({len(fillers)} fill), {len(power)} power rows\n")
    valid = activity.get("s_axis_tvalid", (0.0, 0.0))
    out.append(f"s_axis_tvalid: high {valid[1]:.3f} of the window, {valid[0] * window_ns * 1e-9:.0f} transitions in it\n\n")

    # Table 1
    totals = collections.defaultdict(float)
    for name in instances:
        cell, internal, switching, leakage, total = power[name]
        totals["internal"] += internal
        totals["switching"] += switching
        totals["leakage"] += leakage
        totals["total"] += total
        totals[kind[name]] += total
    rows = []
    for label, key, figure in [("internal", "internal", "internal_power_mw"),
                               ("switching", "switching", "switching_power_mw"),
                               ("leakage", "leakage", "leakage_power_mw"),
                               ("clock network", "clock", "clock_power_mw"),
                               ("sequential", "sequential", "sequential_power_mw"),
                               ("combinational", "combinational", "combinational_power_mw"),
                               ("macro", "macro", "macro_power_mw"),
                               ("total", "total", "power_mw")]:
        reported = figures[figure]
        mine = totals[key] * 1e3
        rows.append([label, f"{reported:.3f}", f"{mine:.3f}", f"{mine - reported:+.3f}"])
    out.append("Table 1. Totals by kind (mW)\n\n")
    out.append(table(["kind", "report.json", "instances.tsv", "difference"], rows))
    out.append(f"\nPad power in report.json: {figures['pad_power_mw']:.3f} mW\n\n")

    # Table 2
    parts = {name: collections.defaultdict(float) for name in UNITS}
    counts = {name: collections.Counter() for name in UNITS}
    for name in instances:
        total = power[name][4]
        owner = unit[name] or "rest"
        if kind[name] == "clock":
            continue
        part = {"macro": "SRAM", "sequential": "registers", "combinational": "logic"}[kind[name]]
        parts[owner][part] += total
        counts[owner][part] += 1
    for owner, value in clock_share.items():
        parts[owner]["clock"] += value
    rows = []
    sums = collections.defaultdict(float)
    for owner in UNITS:
        row = parts[owner]
        total = sum(row.values())
        for key in ("registers", "logic", "clock", "SRAM"):
            sums[key] += row[key]
        sums["total"] += total
        rows.append([owner, counts[owner]["registers"], mw(row["registers"]), counts[owner]["logic"],
                     mw(row["logic"]), mw(row["clock"]), mw(row["SRAM"]), mw(total)])
        if owner == "lane 7":
            lanes = [parts[f"lane {lane}"] for lane in range(8)]
            rows.append(["lanes 0 to 7", sum(counts[f"lane {lane}"]["registers"] for lane in range(8)),
                         mw(sum(part["registers"] for part in lanes)),
                         sum(counts[f"lane {lane}"]["logic"] for lane in range(8)),
                         mw(sum(part["logic"] for part in lanes)), mw(sum(part["clock"] for part in lanes)),
                         mw(sum(part["SRAM"] for part in lanes)), mw(sum(sum(part.values()) for part in lanes))])
    rows.append(["total", "", mw(sums["registers"]), "", mw(sums["logic"]), mw(sums["clock"]), mw(sums["SRAM"]),
                 mw(sums["total"])])
    pdv = subunit("u_front_end.u_quality.gen_pdv.")
    rows.append(["of quality and PDV: PDV", pdv["registers"][0], mw(pdv["registers"][1]), pdv["logic"][0],
                 mw(pdv["logic"][1]), mw(pdv["clock"][1]), "", mw(sum(value[1] for value in pdv.values()))])
    out.append("Table 2. Power by unit (mW); the row of lanes 0 to 7 is not added into the total\n\n")
    out.append(table(["unit", "registers", "mW", "logic cells", "mW", "clock tree", "SRAM", "total"], rows))
    out.append("\nUnit of unnamed combinational cells: " + ", ".join(
        f"{count} by {how}" for how, count in sorted(by_connectivity.items())) + "\n\n")

    # Table 3
    gates = sorted(name for name in instances if design.is_gate(name))
    gated_sets = collections.defaultdict(lambda: {"registers": [], "macros": [], "buffers": []})
    for name in sinks:
        key = gate_of[name] or root_of[name]
        gated_sets[key]["macros" if design.is_macro(name) else "registers"].append(name)
    for name in network:
        if design.is_gate(name):
            continue
        key = gate_of[name] or root_of[name]
        gated_sets[key]["buffers"].append(name)
    rows = []
    for key in gates + ["core_clk", "host_clk"]:
        group = gated_sets[key]
        registers = group["registers"]
        register_power = sum(power[name][4] for name in registers)
        buffer_power = sum(power[name][4] for name in group["buffers"])
        macro_power = sum(power[name][4] for name in group["macros"])
        if key in gates:
            clock_in = rate(key, "CLK")[0]
            clock_out = rate(key, "GCLK")[0]
            open_share = f"{clock_out / clock_in:.3f}" if clock_in else "no clock"
            gate_duty = f"{rate(key, 'GATE')[1]:.3f}"
            label = key.replace(".u_cell", "")
            own = power[key][4]
        else:
            open_share, gate_duty, label, own = "1 (ungated)", "", f"{key} tree, ungated", 0.0
        rows.append([label, len(registers), mw(register_power), len(group["buffers"]), mw(buffer_power),
                     len(group["macros"]), mw(macro_power), mw(own), open_share, gate_duty])
    out.append("Table 3. Power behind each clock gate (mW); open share is GCLK transitions over CLK transitions, "
               "GATE duty the enable's share of time high\n\n")
    out.append(table(["clock gate", "registers", "mW", "buffers", "mW", "SRAMs", "mW", "gate", "open share",
                      "GATE duty"], rows))
    out.append("\n")

    # Table 4
    rows = []
    core_edges = core_rate / 2
    macro_sums = [0.0, 0.0]
    for name in sorted(name for name in instances if design.is_macro(name)):
        cell = design.cell(name)
        clock_rate = rate(name, "A_CLK")[0] / 2
        enable = rate(name, "A_MEN")
        write = rate(name, "A_WEN")
        read = rate(name, "A_REN")
        address_toggles = sum(rate(name, pin)[0] for pin in lef[cell]["pins"] if pin.startswith("A_ADDR[")) / 8
        data_pins = [pin for pin in lef[cell]["pins"] if pin.startswith("A_DIN[")]
        data_toggles = sum(rate(name, pin)[0] for pin in data_pins) / len(data_pins)
        energy = energies[cell]
        # The enables are low while the engine's clock is stopped, so their duty counts accesses per core cycle
        reads = read[1] * core_edges
        writes = write[1] * core_edges
        read_energy = energy.get("A_MEN & !A_WEN & A_REN")
        write_energy = energy.get("A_MEN & A_WEN & !A_REN")
        if read_energy is None or write_energy is None:
            fail(f"{cell}: read or write energy missing from its Liberty file")
        estimate = (reads * read_energy + writes * write_energy) * 1e-12
        macro_sums[0] += power[name][4]
        macro_sums[1] += estimate
        rows.append([name.replace(".u_macro", ""), mw(power[name][4]), f"{clock_rate / core_edges:.3f}",
                     f"{enable[1]:.3f}", f"{read[1]:.3f}", f"{write[1]:.3f}", f"{enable[0] / core_edges:.3f}",
                     f"{address_toggles / core_edges:.3f}", f"{data_toggles / core_edges:.3f}", mw(estimate)])
    out.append("Table 4. SRAMs: A_CLK edges, duty of A_MEN, A_REN and A_WEN, and toggles per core cycle of "
               "A_MEN, an address bit and a data bit (averages)\n\n")
    rows.append(["total", mw(macro_sums[0]), "", "", "", "", "", "", "", mw(macro_sums[1])])
    out.append(table(["macro", "mW", "clock", "MEN", "REN", "WEN", "MEN toggles", "ADDR toggles", "DIN toggles",
                      "per-access mW"], rows))
    out.append("\nper-access mW: (REN duty x read energy + WEN duty x write energy) x core_clk edge rate, "
               "from the run's macro Liberty files: " + "; ".join(
                   f"{cell} read {values['A_MEN & !A_WEN & A_REN']} pJ, write {values['A_MEN & A_WEN & !A_REN']} pJ"
                   f", read and write together {values.get('A_MEN & A_WEN & A_REN')} pJ"
                   for cell, values in sorted(energies.items())) + "\n\n")

    # Table 5
    released = None
    if arguments.released:
        released = {canonical(match.group(1)) for match in
                    re.finditer(r"^\s*(?:sg13g2_|RM_)\w+\s+(\\\S+|\S+)\s*\(", read_text(arguments.released), re.M)}
        if not released:
            fail(f"{arguments.released}: no cells found")

    def added(members):
        if released is None:
            return ["", ""]
        new = [name for name in members if name not in released]
        return [len(new), mw(sum(power[name][4] for name in new))]

    rows = []
    for label, pattern in ADDED_KINDS:
        members = [name for name in instances if re.match(pattern, name)]
        area = sum(lef[design.cell(name)]["area"] for name in members)
        rows.append([label, len(members), f"{area:.0f}", mw(sum(power[name][4] for name in members)),
                     *added(members)])
    synthesized = [name for name in instances if re.match(r"_\d+_$", name)]
    named = [name for name in instances if kind_of_added(name) is None and not re.match(r"_\d+_$", name)]
    rows.append(["synthesis, unnamed (_NNN_)", len(synthesized),
                 f"{sum(lef[design.cell(name)]['area'] for name in synthesized):.0f}",
                 mw(sum(power[name][4] for name in synthesized)), *added(synthesized)])
    rows.append(["RTL names (registers, gates, macros, ties)", len(named),
                 f"{sum(lef[design.cell(name)]['area'] for name in named):.0f}",
                 mw(sum(power[name][4] for name in named)), *added(named)])
    out.append("Table 5. Cells by origin, area from the LEF sizes of the DEF's masters; the last two columns "
               "count cells that the released netlist does not have\n\n")
    out.append(table(["origin", "cells", "area um2", "mW", "not released", "mW"], rows))
    out.append("\n")

    # Table 6
    groups = collections.defaultdict(lambda: {"count": 0, "internal": 0.0, "total": 0.0, "clock": 0.0,
                                              "clocked": 0.0, "q": [], "enable": set(), "gates": set()})
    register_ratio = {}
    for name in instances:
        if kind[name] != "sequential":
            continue
        group = groups[register_group(name)]
        clock_edges = rate(name, "CLK")[0] / 2
        q_toggles = rate(name, "Q")[0]
        ratio = q_toggles / clock_edges if clock_edges else 0.0
        register_ratio[name] = ratio
        group["count"] += 1
        group["internal"] += power[name][1]
        group["total"] += power[name][4]
        group["clock"] += sink_clock_share.get(name, 0.0)
        group["clocked"] += clock_edges / core_edges if root_of.get(name) == "core_clk" else clock_edges / (
            host_rate / 2)
        group["q"].append(ratio)
        group["enable"].add("yes" if "$_DFFE_" in name else "no")
        gate = gate_of.get(name)
        group["gates"].add(re.sub(r" \d$", "", unit_of_name(gate) or "synthesis") if gate else "none")
    rows = []
    for label, group in groups.items():
        busiest = max(group["q"])
        average = sum(group["q"]) / len(group["q"])
        saving = (group["internal"] + group["clock"]) * (1 - min(1.0, busiest))
        rows.append((saving, [label, group["count"], mw(group["total"]), mw(group["clock"]),
                              f"{group['clocked'] / group['count']:.3f}", f"{average:.4f}", f"{busiest:.4f}",
                              mw(saving), "/".join(sorted(group["enable"])), "/".join(sorted(group["gates"]))]))
    rows.sort(key=lambda item: -item[0])
    out.append("Table 6. Register groups by the power a clock gate could save (mW). clocked: clock edges over "
               "its clock's; Q: Q transitions per clock edge received, average and busiest bit; saving: "
               "(internal power + leaf clock share) x (1 - busiest bit's Q rate)\n\n")
    out.append(table(["group", "registers", "mW", "clock share", "clocked", "Q avg", "Q max", "saving",
                      "enable", "gate"], [row for _, row in rows[:40]]))
    out.append(f"\n{len(rows)} groups in all; the table lists the first 40.\n\n")

    # Table 7: link reads that a pending push makes unused, and logic behind closed gates
    rows = []
    window_cycles = window_ns / figures["period_core_clk_ns"]
    link_cell = "RM_IHPSG13_1P_256x48_c2_bm_bist"
    link_read = energies[link_cell]["A_MEN & !A_WEN & A_REN"]
    for engine in range(4):
        prefix = f"gen_engine[{engine}].u_engine."
        held = [name for name in instances if name.startswith(prefix + "link_hit_held$")]
        slot = [name for name in instances if name.startswith(prefix + "slot[1]$")]
        if len(held) != 1 or len(slot) != 1:
            fail(f"engine {engine}: no link_hit_held or slot[1] register")
        pops = rate(slot[0], "Q")[0] * window_ns * 1e-9 / 2
        hits = rate(held[0], "Q")[1] * window_cycles / 4
        reads = rate(prefix + "u_link_memory.u_macro", "A_REN")[1] * window_cycles
        rows.append([f"engine {engine}", f"{pops:.0f}", f"{hits:.0f}", f"{reads:.0f}",
                     mw(hits * link_read * 1e-12 / (window_ns * 1e-9))])
    out.append("Table 7a. S0 link reads whose data a pending push replaces, in the window: pops from slot[1] "
               f"transitions, pops with a link hit from link_hit_held's duty (one pop in four cycles), all link "
               f"reads from A_REN's duty; power at {link_read} pJ a read\n\n")
    out.append(table(["engine", "pops", "pops with link hit", "link reads", "unused reads mW"], rows))
    rows = []
    for name in gates:
        if rate(name, "GCLK")[0] > LOW_ACTIVITY * rate(name, "CLK")[0]:
            continue
        prefix = name.rsplit(".u_clock_gate", 1)[0] + "."
        parts_closed = subunit(prefix)
        inputs = collections.Counter()
        for member in instances:
            if member.startswith(prefix) and kind[member] == "sequential":
                pin_rate = rate(member, "D")[0] / core_edges
                inputs["D toggling" if pin_rate >= LOW_ACTIVITY else "D quiet"] += 1
        rows.append([prefix[:-1], parts_closed["registers"][0], mw(parts_closed["registers"][1]),
                     parts_closed["logic"][0], mw(parts_closed["logic"][1]), mw(parts_closed["clock"][1]),
                     inputs["D toggling"]])
    out.append("\nTable 7b. Modules behind a gate that stays closed in the window: their registers, logic and "
               f"clock, and the registers whose D pin toggles in at least {LOW_ACTIVITY} of the core cycles\n\n")
    out.append(table(["module", "registers", "mW", "logic cells", "mW", "clock mW", "D toggling"], rows))
    out.append("\n")

    # Table 8: logic toggling into registers that hold
    idle = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in combinational:
        endpoints_reached = reach[name]
        registers_reached = [endpoints[index] for index in endpoints_reached
                             if not isinstance(endpoints[index], tuple) and kind.get(endpoints[index]) == "sequential"]
        if not registers_reached or len(registers_reached) != len(endpoints_reached):
            continue
        if any(register_ratio.get(register, 1.0) >= LOW_ACTIVITY for register in registers_reached):
            continue
        output_rate = max((activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
                           for pin, direction in lef[design.cell(name)]["pins"].items() if direction == "OUTPUT"),
                          default=0.0)
        if output_rate / core_edges < LOW_ACTIVITY:
            continue
        label = register_group(collections.Counter(registers_reached).most_common(1)[0][0])
        entry = idle[label]
        entry[0] += 1
        entry[1] += power[name][4]
        entry[2] += output_rate / core_edges
    rows = sorted(idle.items(), key=lambda item: -item[1][1])
    out.append(f"Table 8. Logic cells whose output toggles in at least {LOW_ACTIVITY} of the core cycles and "
               f"whose every reached register has under {LOW_ACTIVITY} Q transitions per clock edge, by the "
               "group they feed\n\n")
    out.append(table(["group fed", "cells", "mW", "mean output toggles per cycle"],
                     [[label, entry[0], mw(entry[1]), f"{entry[2] / entry[0]:.3f}"] for label, entry in rows[:25]]))
    out.append(f"\n{sum(entry[1] for entry in idle.values()) * 1e3:.3f} mW in {sum(entry[0] for entry in idle.values())}"
               f" cells over {len(rows)} groups.\n")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("".join(out))


if __name__ == "__main__":
    main()
