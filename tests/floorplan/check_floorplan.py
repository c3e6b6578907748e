#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

DIE_ASPECT = 1.4
ASPECT_TOLERANCE = 0.005
DIE_AREA_LIMIT_MM2 = 7.0
KEEPOUT_UM = 350.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
KEEPOUT_ROUTING_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]

# The specification starts the base at 57% and the final near 62%, and the check allows two points either
# way. The range comes from the specification alone, never from the flow's settings.
UTILIZATION_START = {"base": 57.0, "base_eco1": 57.0, "final": 62.0, "final_lp": 62.0, "final_spare": 62.0}
UTILIZATION_SPREAD = 2.0

WEST_PINS = [r"s_axis_.*"]
EAST_PINS = [r"m_axis_.*", r"host_clk"]
SOUTH_PINS = [r"core_clk", r"core_rst_n", r"host_rst_n", r"scan_.*", r"test_mode"]

# Macro rows by engine, as the macro placement sets them: MX is FS in DEF, R0 is N
ROW_ORIENT = {0: "FS", 1: "N", 2: "FS", 3: "N"}
ROW_COLUMNS = ["phase", "quality", "link"]

SCAN_CHAINS = 8
CHAIN_CLOCKS = {chain: "core_clk" for chain in range(7)}
CHAIN_CLOCKS[7] = "host_clk"
CHAIN_BALANCE = 0.01

ORIENT_SWAPS = {"W", "E", "FW", "FE"}


class Missing(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Settings

def read_settings(path):
    if not os.path.exists(path):
        raise Missing(f"no settings file {path}")
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || [string match tcl* $name] || $name in {env argv argv0 argc auto_path}} continue\n"
        "  puts \"$name\\t[string map {\\n { } \\t { }} [set $name]]\"\n"
        "}\n"
    )
    environment = dict(os.environ)
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise Missing(f"settings could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    return settings


def number(settings, name):
    if name not in settings:
        raise Missing(f"settings lack {name}")
    return float(settings[name])


# LEF

def read_lef(path, masters):
    if not os.path.exists(path):
        raise Missing(f"no LEF {path}")
    master = None
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in master["pins"]:
                    pin = None
                elif words[1] == master["name"]:
                    master = None


# DEF

def def_statements(lines):
    statement = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        statement.extend(words)
        if words[-1] == ";":
            yield statement[:-1]
            statement = []


def read_def(path):
    if not os.path.exists(path):
        raise Missing(f"no DEF {path}")
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_wires": [], "wires": []}
    sections = defaultdict(list)
    section = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section:
                if stripped == f"END {section}":
                    section = None
                else:
                    sections[section].append(line)
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = tuple(values[:4])
    dbu = design["dbu"]
    design["die"] = tuple(v / dbu for v in design["die"])

    for words in def_statements(sections["COMPONENTS"]):
        name, master = plain(words[1]), words[2]
        status, x, y, orient = None, 0.0, 0.0, "N"
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                x, y, orient = float(words[i + 2]) / dbu, float(words[i + 3]) / dbu, words[i + 5]
        design["components"][name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    for words in def_statements(sections["PINS"]):
        pin = {"name": plain(words[1]), "use": "SIGNAL", "direction": "", "rects": [], "placed": None}
        shapes = []
        i = 2
        while i < len(words):
            if words[i] == "USE":
                pin["use"] = words[i + 1]
            elif words[i] == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif words[i] == "LAYER":
                shapes.append((words[i + 1], *[float(words[i + k]) / dbu for k in (3, 4, 7, 8)]))
                i += 9
                continue
            elif words[i] in ("PLACED", "FIXED", "COVER"):
                pin["placed"] = (float(words[i + 2]) / dbu, float(words[i + 3]) / dbu, words[i + 5])
            i += 1
        if pin["placed"]:
            px, py, orient = pin["placed"]
            for layer, x1, y1, x2, y2 in shapes:
                if orient != "N":
                    raise ValueError(f"pin {pin['name']} has orientation {orient}, which the check does not handle")
                pin["rects"].append((layer, px + x1, py + y1, px + x2, py + y2))
        design["pins"][pin["name"]] = pin

    for words in def_statements(sections["BLOCKAGES"]):
        kind = words[1]
        layer = words[2] if kind == "LAYER" else None
        soft = "SOFT" in words
        numbers = [float(w) / dbu for w in words if re.fullmatch(r"-?\d+", w)]
        for k in range(0, len(numbers) - 3, 4):
            design["blockages"].append({"kind": kind, "layer": layer, "soft": soft,
                                        "rect": tuple(numbers[k:k + 4])})

    for words in def_statements(sections["NETS"]):
        name = plain(words[1])
        connections = []
        i = 2
        while i < len(words) and words[i] == "(":
            connections.append((plain(words[i + 1]), words[i + 2]))
            i += 4
        design["nets"][name] = connections
        if "ROUTED" in words[i:]:
            design["wires"].extend((name, *wire) for wire in route_wires(words[i:], dbu, special=False))

    for words in def_statements(sections["SPECIALNETS"]):
        name = plain(words[1])
        design["special_wires"].extend((name, *wire) for wire in route_wires(words, dbu, special=True))
    return design


def route_wires(words, dbu, special):
    """Each wire piece as (layer, x1, y1, x2, y2, half width), points and vias alike."""
    wires = []
    i = 0
    while i < len(words):
        if words[i] not in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            i += 1
            continue
        i += 1
        layer = words[i]
        i += 1
        half = 0.0
        if special and i < len(words) and re.fullmatch(r"\d+", words[i]):
            half = float(words[i]) / dbu / 2
            i += 1
        last = None
        while i < len(words) and words[i] not in ("NEW", ";"):
            if words[i] == "+":
                if i + 1 < len(words) and words[i + 1] in ("SHAPE", "MASK", "STYLE"):
                    i += 3
                    continue
                break
            if words[i] == "(":
                x = last[0] if words[i + 1] == "*" else float(words[i + 1]) / dbu
                y = last[1] if words[i + 2] == "*" else float(words[i + 2]) / dbu
                point = (x, y)
                wires.append((layer, *(point if last is None else last), *point, half))
                last = point
                i += 3
                while words[i] != ")":
                    i += 1
                i += 1
            elif words[i] == "RECT" and last is not None:
                offsets = [float(words[i + k]) / dbu for k in (2, 3, 4, 5)]
                wires.append((layer, last[0] + offsets[0], last[1] + offsets[1],
                              last[0] + offsets[2], last[1] + offsets[3], 0.0))
                i += 7
            else:
                i += 1
    return wires


# Geometry

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ORIENT_SWAPS:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def wire_box(wire):
    _, layer, x1, y1, x2, y2, half = wire
    return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


# Checks

class Context:
    def __init__(self, options):
        self.options = options
        self.loaded = {}
        self.errors = {}

    def get(self, name, loader):
        if name not in self.loaded and name not in self.errors:
            try:
                self.loaded[name] = loader()
            except Missing as error:
                self.errors[name] = str(error)
            except (OSError, ValueError, IndexError, KeyError) as error:
                self.errors[name] = f"{name} could not be read: {error}"
        if name in self.errors:
            raise Missing(self.errors[name])
        return self.loaded[name]

    def settings(self):
        return self.get("settings", lambda: read_settings(self.options.settings))

    def design(self):
        return self.get("DEF", lambda: read_def(self.options.def_file))

    def masters(self):
        def load():
            settings = self.settings()
            masters = {}
            read_lef(settings["cell_lef"], masters)
            for path in settings["macro_lefs"].split():
                read_lef(path, masters)
            return masters
        return self.get("LEF", load)

    def keepout(self):
        _, _, x1, y1 = self.design()["die"]
        return (x1 - KEEPOUT_UM, y1 - KEEPOUT_UM, x1, y1)

    def core(self):
        settings = self.settings()
        x0, y0, x1, y1 = self.design()["die"]
        margin_x, margin_y = number(settings, "core_margin_x"), number(settings, "core_margin_y")
        return (x0 + margin_x, y0 + margin_y, x1 - margin_x, y1 - margin_y)

    def macros(self):
        masters = self.masters()
        return {name: component for name, component in self.design()["components"].items()
                if masters[component["master"]]["class"].startswith("BLOCK")}


def check_outline(context):
    settings = context.settings()
    x0, y0, x1, y1 = context.design()["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    area = width * height / 1e6
    detail = f"die {width:.2f} x {height:.2f} um, {aspect:.4f} : 1, {area:.3f} mm2"
    problems = []
    if abs(aspect / DIE_ASPECT - 1.0) > ASPECT_TOLERANCE:
        problems.append(f"aspect off {DIE_ASPECT} : 1 by more than {ASPECT_TOLERANCE:.1%}")
    if area >= DIE_AREA_LIMIT_MM2:
        problems.append(f"not under {DIE_AREA_LIMIT_MM2} mm2")
    if (width, height) != (number(settings, "die_width"), number(settings, "die_height")):
        problems.append(f"settings give {settings['die_width']} x {settings['die_height']} um")
    return not problems, "; ".join([detail] + problems)


def check_utilization(context):
    masters = context.masters()
    design = context.design()
    core = context.core()
    keepout = context.keepout()
    cell_area = 0.0
    cells = 0
    macro_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise Missing(f"no LEF for {component['master']}")
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macro_area += overlap_area(component_box(component, masters), core)
        elif master["class"].startswith("CORE") and "SPACER" not in master["class"]:
            cell_area += width * height
            cells += 1
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - macro_area - overlap_area(keepout, core)
    utilization = 100.0 * cell_area / free_area
    revision = context.options.revision
    if revision not in UTILIZATION_START:
        raise Missing(f"no utilization target for revision {revision}")
    low = UTILIZATION_START[revision] - UTILIZATION_SPREAD
    high = UTILIZATION_START[revision] + UTILIZATION_SPREAD
    source = f"the specification's start for {revision}"
    detail = (f"{utilization:.1f}% ({cells} cells, {cell_area / 1e6:.3f} mm2 over {free_area / 1e6:.3f} mm2), "
              f"target {low:.0f} to {high:.0f}% ({source})")
    return low <= utilization <= high, detail


def check_keepout_cells(context):
    masters = context.masters()
    keepout = context.keepout()
    inside = [name for name, component in context.design()["components"].items()
              if overlaps(component_box(component, masters), keepout)]
    detail = f"{len(inside)} instances in the keep-out {format_box(keepout)}"
    if inside:
        detail += ": " + ", ".join(inside[:5])
    return not inside, detail


def check_keepout_wires(context):
    design = context.design()
    keepout = context.keepout()
    signal = [wire for wire in design["wires"] if overlaps(wire_box(wire), keepout)]
    supply = [wire for wire in design["special_wires"] if overlaps(wire_box(wire), keepout)]
    for pin in design["pins"].values():
        for layer, *box in pin["rects"]:
            if pin["use"] in ("POWER", "GROUND") and overlaps(box, keepout):
                supply.append((pin["name"], layer, *box, 0.0))
    detail = (f"{len(signal)} of {len(design['wires'])} signal wire pieces and {len(supply)} of "
              f"{len(design['special_wires'])} supply pieces in the keep-out")
    if not design["wires"]:
        detail += " (no signal routing in this DEF yet)"
    named = sorted({wire[0] for wire in signal + supply})
    if named:
        detail += ": " + ", ".join(named[:5])
    return not signal and not supply, detail


def check_keepout_blockage(context):
    keepout = context.keepout()
    blockages = context.design()["blockages"]
    missing = []
    if not any(b["kind"] == "PLACEMENT" and not b["soft"] and covers(b["rect"], keepout) for b in blockages):
        missing.append("placement")
    for layer in KEEPOUT_ROUTING_LAYERS:
        if not any(b["kind"] == "LAYER" and b["layer"] == layer and covers(b["rect"], keepout) for b in blockages):
            missing.append(layer)
    problems = []
    if missing:
        problems.append("no blockage over the whole keep-out on " + ", ".join(missing))
    if number(context.settings(), "keepout_size") != KEEPOUT_UM:
        problems.append(f"settings size the keep-out {context.settings()['keepout_size']} um, not {KEEPOUT_UM:.0f}")
    if problems:
        return False, "; ".join(problems)
    return True, "placement blockage and routing blockage on " + ", ".join(KEEPOUT_ROUTING_LAYERS)


def pin_edge(rects, die):
    edges = set()
    for _, x1, y1, x2, y2 in rects:
        if x1 <= die[0]:
            edges.add("west")
        if x2 >= die[2]:
            edges.add("east")
        if y1 <= die[1]:
            edges.add("south")
        if y2 >= die[3]:
            edges.add("north")
    return "/".join(sorted(edges)) or "inside"


def check_pins(context):
    design = context.design()
    die = design["die"]
    keepout = context.keepout()
    rules = [("west", WEST_PINS), ("east", EAST_PINS), ("south", SOUTH_PINS)]
    wrong = []
    counts = defaultdict(int)
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["rects"]:
            wrong.append(f"{name} unplaced")
            continue
        edge = pin_edge(pin["rects"], die)
        expected = next((side for side, patterns in rules
                         if any(re.fullmatch(pattern, name) for pattern in patterns)), None)
        if expected is None:
            wrong.append(f"{name} has no side in the plan")
        elif edge != expected:
            wrong.append(f"{name} on {edge}, not {expected}")
        elif expected == "east" and max(rect[4] for rect in pin["rects"]) > keepout[1]:
            wrong.append(f"{name} beside the keep-out")
        else:
            counts[expected] += 1
    detail = ", ".join(f"{counts[side]} {side}" for side, _ in rules)
    if wrong:
        detail += "; " + "; ".join(wrong[:6]) + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else "")
    return not wrong, detail


def pin_sides(master):
    """Edges of the master's R0 outline that carry its signal pins."""
    width, height = master["size"]
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for _, x1, y1, x2, y2 in pin["rects"]:
            if y1 <= 0.0:
                sides.add("south")
            elif y2 >= height:
                sides.add("north")
            elif x1 <= 0.0:
                sides.add("west")
            elif x2 >= width:
                sides.add("east")
    return sides


def macro_role(name, master_name, settings):
    if master_name == settings.get("link_master") and "link" in name:
        return "link"
    if "phase" in name:
        return "phase"
    return "quality"


def check_macros_placed(context):
    masters = context.masters()
    die = context.design()["die"]
    macros = context.macros()
    boxes = {name: component_box(component, masters) for name, component in macros.items()}
    problems = []
    if len(macros) != 12:
        problems.append(f"{len(macros)} macros, not 12")
    for name, box in boxes.items():
        if not covers(die, box):
            problems.append(f"{name} outside the die")
        if macros[name]["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {macros[name]['status']}")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(boxes[first], boxes[second]):
                problems.append(f"{first} overlaps {second}")
    return not problems, "; ".join(problems) or f"{len(macros)} macros inside the die, none overlapping"


def check_macro_rows(context):
    settings = context.settings()
    masters = context.masters()
    core = context.core()
    halo = number(settings, "pin_halo")
    macros = context.macros()
    rows = defaultdict(list)
    problems = []
    for name, component in macros.items():
        match = re.search(r"gen_engine\[(\d+)\]", name)
        if not match:
            problems.append(f"{name} belongs to no engine")
            continue
        rows[int(match.group(1))].append((name, component))
    if sorted(rows) != sorted(ROW_ORIENT):
        return False, f"engine rows {sorted(rows)}, not {sorted(ROW_ORIENT)}"

    boxes = {name: component_box(component, masters) for name, component in macros.items()}
    bottoms = {}
    tops = {}
    for engine, members in sorted(rows.items()):
        orients = {component["orient"] for _, component in members}
        ys = {component["y"] for _, component in members}
        if orients != {ROW_ORIENT[engine]}:
            problems.append(f"engine {engine} row is {'/'.join(sorted(orients))}, not {ROW_ORIENT[engine]}")
        if len(ys) != 1:
            problems.append(f"engine {engine} macros at {len(ys)} heights")
        order = [macro_role(name, component["master"], settings)
                 for name, component in sorted(members, key=lambda item: item[1]["x"])]
        if order != ROW_COLUMNS:
            problems.append(f"engine {engine} columns {order}")
        bottoms[engine] = min(boxes[name][1] for name, _ in members)
        tops[engine] = max(boxes[name][3] for name, _ in members)

        # Signal pins must face a clear pin halo inside the core, with no other macro in front of them
        for name, component in members:
            box = boxes[name]
            sides = pin_sides(masters[component["master"]])
            if component["orient"] in ("FS", "S"):
                sides = {{"south": "north", "north": "south"}.get(side, side) for side in sides}
            if sides not in ({"north"}, {"south"}):
                problems.append(f"{name} pins on {sides or 'no edge'}")
                continue
            side = sides.pop()
            if side == "north":
                front = (box[0], box[3], box[2], box[3] + 2 * halo)
            else:
                front = (box[0], box[1] - 2 * halo, box[2], box[1])
            if not covers(core, front) or any(overlaps(front, boxes[other]) for other in boxes if other != name):
                problems.append(f"{name} pins face the {side} with no room for logic")

    if abs(bottoms[0] - core[1]) > 1e-3:
        problems.append(f"engine 0 row at y {bottoms[0]:.2f}, not on the south edge {core[1]:.2f}")
    if not bottoms[0] < bottoms[1] < bottoms[2] < bottoms[3]:
        problems.append("engine rows not in order from south to north")
    if not 0.0 <= bottoms[2] - tops[1] < halo:
        problems.append(f"engines 1 and 2 not back to back ({bottoms[2] - tops[1]:.2f} um apart)")
    if max(tops.values()) != tops[3]:
        problems.append("engine 3 row is not the northernmost")
    detail = ", ".join(f"engine {engine} {ROW_ORIENT[engine]} at y {bottoms[engine]:.2f}" for engine in sorted(bottoms))
    return not problems, "; ".join(problems) or detail + " (FS is MX, N is R0), pins face the logic bands"


def check_layers(context):
    settings = context.settings()
    design = context.design()
    layers = settings.get("signal_layers", "").split()
    problems = []
    if layers != SIGNAL_LAYERS:
        problems.append(f"settings route signals on {' '.join(layers) or 'nothing'}")
    stray = sorted({wire[1] for wire in design["wires"]} - set(SIGNAL_LAYERS))
    if stray:
        problems.append("signal wires on " + ", ".join(stray))
    top = sorted({wire[0] for wire in design["special_wires"] if wire[1] == "TopMetal2"})
    if top:
        problems.append("TopMetal2 used by " + ", ".join(top))
    detail = f"signals on {' '.join(layers)}"
    if not design["wires"]:
        detail += " (no signal routing in this DEF yet)"
    return not problems, "; ".join(problems) or detail


# Scan chains

class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    if design["pins"].get(plain(pin), {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pin_net[(instance, pin)] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
        self.roots = {}

    def direction(self, instance, pin):
        master = self.masters[self.components[instance]["master"]]
        return master["pins"].get(pin, {}).get("direction", "")

    def master(self, instance):
        return self.components[instance]["master"]

    def clock_root(self, instance, pin="CLK"):
        """The port that clocks a pin, back through buffers, inverters and clock gates."""
        net = self.pin_net.get((instance, pin))
        seen = []
        while net is not None:
            if net in self.roots:
                root = self.roots[net]
                break
            seen.append(net)
            driver = self.driver.get(net)
            if driver is None:
                root = ""
                break
            if driver[0] == "PIN":
                root = driver[1]
                break
            master_pins = self.masters[self.master(driver[0])]["pins"]
            source = "CLK" if "CLK" in master_pins else "A" if "A" in master_pins else None
            if source is None:
                root = ""
                break
            net = self.pin_net.get((driver[0], source))
        else:
            root = ""
        for visited in seen:
            self.roots[visited] = root
        return root

    def source(self, net):
        """The driver of a net behind buffers and inverter pairs, and the number of inversions."""
        inversions = 0
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver, inversions
            master = self.master(driver[0])
            if re.match(r"sg13g2_(buf|dlygate|dlymux)", master) or re.match(r"sg13g2_inv_", master):
                if master.startswith("sg13g2_inv_"):
                    inversions += 1
                net = self.pin_net.get((driver[0], "A"))
                continue
            return driver, inversions
        return None, inversions


def read_chains(path):
    if not os.path.exists(path):
        raise Missing(f"chains not stitched: {path} does not exist")
    chains = defaultdict(list)
    with open(path) as listing:
        for line_number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise ValueError(f"{path}:{line_number}: unparsed line '{line.strip()}'")
            chain, position = int(words[0]), int(words[1])
            if position != len(chains[chain]):
                raise ValueError(f"{path}:{line_number}: position {position} out of order")
            chains[chain].append(plain(words[2]))
    if not chains:
        raise Missing(f"chains not stitched: {path} is empty")
    return dict(chains)


def scan_flops(context):
    masters = context.masters()
    return sorted(name for name, component in context.design()["components"].items()
                  if "SCD" in masters[component["master"]]["pins"])


def check_chain_domains(context):
    chains = context.get("chains", lambda: read_chains(context.options.chains))
    netlist = context.get("netlist", lambda: Netlist(context.design(), context.masters()))
    components = context.design()["components"]
    problems = []
    if sorted(chains) != list(range(SCAN_CHAINS)):
        problems.append(f"chains {sorted(chains)}, not 0 to {SCAN_CHAINS - 1}")
    for chain, members in sorted(chains.items()):
        expected = CHAIN_CLOCKS.get(chain)
        clocks = defaultdict(int)
        for name in members:
            if name not in components:
                clocks["missing from the DEF"] += 1
            else:
                clocks[netlist.clock_root(name) or "no clock port"] += 1
        others = {clock: count for clock, count in clocks.items() if clock != expected}
        if others:
            problems.append(f"chain {chain}: " + ", ".join(f"{count} on {clock}" for clock, count in others.items()))
    core_lengths = [len(chains[chain]) for chain in chains if CHAIN_CLOCKS.get(chain) == "core_clk"]
    if core_lengths and max(core_lengths) - min(core_lengths) > CHAIN_BALANCE * max(core_lengths):
        problems.append(f"core chains from {min(core_lengths)} to {max(core_lengths)} flops")
    lengths = " ".join(str(len(chains[chain])) for chain in sorted(chains))
    return not problems, "; ".join(problems[:8]) or f"{len(chains)} chains, lengths {lengths}, 0 to 6 on core_clk, 7 on host_clk"


def check_chain_stitching(context):
    chains = context.get("chains", lambda: read_chains(context.options.chains))
    netlist = context.get("netlist", lambda: Netlist(context.design(), context.masters()))
    components = context.design()["components"]
    problems = []

    for chain, members in sorted(chains.items()):
        previous = ("PIN", f"scan_in[{chain}]")
        for position, name in enumerate(members):
            if name not in components:
                problems.append(f"chain {chain} position {position}: {name} not in the DEF")
                break
            driver, inversions = netlist.source(netlist.pin_net.get((name, "SCD")))
            expected = previous if previous[0] == "PIN" else (previous[0], "Q")
            if driver != expected or inversions % 2:
                problems.append(f"chain {chain} position {position}: {name} shifts from {driver}, not {expected}")
                break
            previous = (name, "Q")
        else:
            driver, inversions = netlist.source(f"scan_out[{chain}]")
            if driver != (previous[0], "Q") or inversions % 2:
                problems.append(f"chain {chain}: scan_out[{chain}] driven from {driver}, not {previous[0]}")

    listed = [name for members in chains.values() for name in members]
    flops = scan_flops(context)
    unlisted = sorted(set(flops) - set(listed))
    repeated = len(listed) - len(set(listed))
    if unlisted:
        problems.append(f"{len(unlisted)} of {len(flops)} scan flops on no chain, such as {unlisted[0]}")
    if repeated:
        problems.append(f"{repeated} flops listed twice")
    for name in flops:
        driver, inversions = netlist.source(netlist.pin_net.get((name, "SCE")))
        if driver != ("PIN", "scan_en") or inversions % 2:
            problems.append(f"{name} has its scan enable from {driver}")
            break
    return not problems, "; ".join(problems[:8]) or f"{len(listed)} flops stitched from scan_in to scan_out as listed"


def format_box(box):
    return "({:.0f} {:.0f}) ({:.0f} {:.0f})".format(*box)


CHECKS = [
    ("outline", check_outline),
    ("utilization", check_utilization),
    ("keep-out cells", check_keepout_cells),
    ("keep-out wires", check_keepout_wires),
    ("keep-out blockage", check_keepout_blockage),
    ("pin sides", check_pins),
    ("macros placed", check_macros_placed),
    ("macro rows", check_macro_rows),
    ("routing layers", check_layers),
    ("scan chain domains", check_chain_domains),
    ("scan chain stitching", check_chain_stitching),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", default="base")
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains")
    parser.add_argument("--only", help="items to check, with commas between them")
    options = parser.parse_args()
    stage_dir = os.path.join(options.build, options.revision)
    options.def_file = options.def_file or os.path.join(stage_dir, "3_place.def")
    options.chains = options.chains or os.path.join(stage_dir, "scan_chains.txt")
    print(f"floorplan check of {options.def_file}")

    checks = CHECKS
    if options.only:
        names = [name.strip() for name in options.only.split(",")]
        unknown = sorted(set(names) - {name for name, _ in CHECKS})
        if unknown:
            print(f"FAIL options: no item named {', '.join(unknown)}")
            print("0 passed, 1 failed")
            return 1
        checks = [(name, check) for name, check in CHECKS if name in names]

    context = Context(options)
    passed = failed = 0
    for name, check in checks:
        try:
            ok, detail = check(context)
        except Missing as error:
            ok, detail = False, str(error)
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
