#!/usr/bin/env python3
"""Holds one revision's hand-off views to what the integration notes promise."""

import argparse
import hashlib
import os
import re
import sys

DIE_WIDTH = 2460.0
DIE_HEIGHT = 1760.0
KEEPOUT_UM = 350.0
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"

# Edge and layer of every signal pin, as the integration notes give them
PIN_PLACES = [
    (r"s_axis_.*", "west", "Metal3"),
    (r"m_axis_.*|host_clk", "east", "Metal3"),
    (r"core_clk|core_rst_n|host_rst_n|scan_.*|test_mode", "south", "Metal2"),
]

MODES = ["puu_func", "puu_shift"]
# Corner: Liberty voltage and temperature, and the capacitance factor of its SPEF
CORNERS = {
    "slow": (1.08, 125.0, 1.12),
    "typical": (1.20, 25.0, 1.0),
    "fast": (1.32, -40.0, 0.88),
}

# Commands that would make a written SDC depend on another file or on the session that reads it
SDC_OUTSIDE = re.compile(r"(^\s*|\[\s*)(source|read_\w+|exec|open|file|glob|package|load|cd)\b")


class Missing(Exception):
    pass


def read_text(path):
    if not os.path.exists(path):
        raise Missing(f"no file {path}")
    with open(path) as stream:
        return stream.read()


# LEF

def read_lef(path):
    macro = {"pins": {}, "obstructions": [], "size": None, "origin": (0.0, 0.0), "class": None, "name": None}
    pin = None
    in_obs = False
    layer = None
    for raw in read_text(path).splitlines():
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "CLASS" and pin is None and not in_obs:
            macro["class"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pin = None
            layer = None
        elif key == "OBS":
            in_obs = True
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
            layer = None
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "LAYER" and (pin is not None or in_obs):
            layer = words[1]
        elif key == "RECT" and layer is not None:
            box = tuple(float(value) for value in words[-4:])
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if in_obs:
                macro["obstructions"].append((layer, box))
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif key == "POLYGON":
            owner = "OBS" if in_obs else pin["name"] if pin else "?"
            raise Missing(f"polygon in {owner}: the check reads rectangles only")
    if macro["size"] is None:
        raise Missing(f"no MACRO with a SIZE in {path}")
    return macro


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def keepout_box():
    return (DIE_WIDTH - KEEPOUT_UM, DIE_HEIGHT - KEEPOUT_UM, DIE_WIDTH, DIE_HEIGHT)


def on_edge(box, edge):
    tolerance = 0.001
    return {
        "west": box[0] <= tolerance,
        "east": box[2] >= DIE_WIDTH - tolerance,
        "south": box[1] <= tolerance,
        "north": box[3] >= DIE_HEIGHT - tolerance,
    }[edge]


def check_outline(views):
    lef = views.lef()
    problems = []
    if lef["class"] != "BLOCK":
        problems.append(f"class {lef['class']}, not BLOCK")
    if lef["size"] != (DIE_WIDTH, DIE_HEIGHT):
        problems.append(f"size {lef['size'][0]:g} x {lef['size'][1]:g} um")
    if lef["origin"] != (0.0, 0.0):
        problems.append(f"origin {lef['origin']}")
    return problems, f"{lef['name']}, {DIE_WIDTH:g} x {DIE_HEIGHT:g} um, class BLOCK"


def check_pin_places(views):
    lef = views.lef()
    problems = []
    counts = {}
    keepout = keepout_box()
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        place = next(((edge, layer) for pattern, edge, layer in PIN_PLACES if re.fullmatch(pattern, name)), None)
        if place is None:
            problems.append(f"{name} has no edge in the notes")
            continue
        edge, layer = place
        counts[edge] = counts.get(edge, 0) + 1
        if not pin["shapes"]:
            problems.append(f"{name} has no shape")
        for shape_layer, box in pin["shapes"]:
            if shape_layer != layer:
                problems.append(f"{name} on {shape_layer}, not {layer}")
            if not on_edge(box, edge):
                problems.append(f"{name} at ({box[0]:g}, {box[1]:g}) is off the {edge} edge")
            if overlap(box, keepout):
                problems.append(f"{name} inside the keep-out")
    summary = ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
    return problems, f"signal pins {summary}"


def check_pins_agree(views):
    lef_pins = {name for name, pin in views.lef()["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    problems = []
    netlist = views.netlist_ports("puu.v")
    if netlist != lef_pins:
        problems.append(f"puu.v ports differ from the LEF: {sorted(netlist ^ lef_pins)[:6]}")
    for model in views.models():
        pins = views.model_pins(model)
        if pins != lef_pins:
            problems.append(f"{model} pins differ from the LEF: {sorted(pins ^ lef_pins)[:6]}")
    return problems, f"{len(lef_pins)} signal pins in the LEF, puu.v and {len(views.models())} models"


def check_obstructions(views):
    obstructions = views.lef()["obstructions"]
    keepout = keepout_box()
    open_area = DIE_WIDTH * DIE_HEIGHT - KEEPOUT_UM * KEEPOUT_UM
    problems = []
    for layer in OBSTRUCTED_LAYERS:
        boxes = [box for shape_layer, box in obstructions if shape_layer == layer]
        if not boxes:
            problems.append(f"no obstruction on {layer}")
            continue
        inside = [box for box in boxes if overlap(box, keepout)]
        if inside:
            problems.append(f"{layer} obstructed inside the keep-out at ({inside[0][0]:g}, {inside[0][1]:g})")
        outside = [box for box in boxes if box[0] < 0 or box[1] < 0 or box[2] > DIE_WIDTH or box[3] > DIE_HEIGHT]
        if outside:
            problems.append(f"{layer} obstructed outside the outline")
        covered = union_area(boxes)
        if not inside and abs(covered - open_area) > 1.0:
            problems.append(f"{layer} obstructs {covered:.0f} of {open_area:.0f} um2 outside the keep-out")
    others = sorted({layer for layer, _ in obstructions} - set(OBSTRUCTED_LAYERS))
    if others:
        problems.append(f"obstructions on {', '.join(others)}")
    return problems, f"Metal1 to TopMetal1 cover {open_area:.0f} um2 each, the keep-out open"


def check_top_layer_free(views):
    lef = views.lef()
    problems = []
    allowed = set(OBSTRUCTED_LAYERS) | {"Via1", "Via2", "Via3", "Via4", "TopVia1"}
    for layer, box in lef["obstructions"]:
        if layer not in allowed:
            problems.append(f"obstruction on {layer} at ({box[0]:g}, {box[1]:g})")
    for name, pin in lef["pins"].items():
        for layer, box in pin["shapes"]:
            if layer not in allowed:
                problems.append(f"{name} on {layer}")
    return problems, "no pin or obstruction on TopMetal2"


def check_supply_pins(views):
    pins = views.lef()["pins"]
    keepout = keepout_box()
    problems = []
    counts = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            problems.append(f"no {name} pin")
            continue
        if pin["use"] != use:
            problems.append(f"{name} is USE {pin['use']}")
        if not pin["shapes"]:
            problems.append(f"{name} has no shape")
        for layer, box in pin["shapes"]:
            if layer != SUPPLY_LAYER:
                problems.append(f"{name} on {layer}")
            if overlap(box, keepout):
                problems.append(f"{name} inside the keep-out at ({box[0]:g}, {box[1]:g})")
        counts.append(f"{name} {len(pin['shapes'])} straps")
    others = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND") and name not in ("VDD", "VSS")]
    if others:
        problems.append(f"other supply pins: {', '.join(others)}")
    return problems, f"{', '.join(counts)} on {SUPPLY_LAYER}"


# Other views

def check_files(views):
    expected = ["puu.gds", "puu.v", "puu_power.v", "puu.lef"]
    expected += [f"{mode}.sdc" for mode in MODES]
    expected += [f"{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    expected += [f"puu_{corner}.spef" for corner in CORNERS]
    problems = [f"no {name}" for name in expected if not os.path.exists(views.path(name))]
    listed = {}
    for line in read_text(views.path("puu.sha1")).splitlines():
        digest, _, name = line.partition("  ")
        listed[name] = digest
    for name in expected:
        if name not in listed:
            problems.append(f"{name} not in puu.sha1")
    extra = sorted(set(os.listdir(views.folder)) - set(expected) - {"puu.sha1"})
    if extra:
        problems.append(f"files that no view names: {', '.join(extra)}")
    if not problems:
        for name in expected:
            digest = hashlib.sha1()
            with open(views.path(name), "rb") as stream:
                for block in iter(lambda: stream.read(1 << 22), b""):
                    digest.update(block)
            if digest.hexdigest() != listed[name]:
                problems.append(f"{name} does not match puu.sha1")
    return problems, f"{len(expected)} views, each in puu.sha1"


def check_sdc(views):
    problems = []
    for mode in MODES:
        text = read_text(views.path(f"{mode}.sdc"))
        for number, line in enumerate(text.splitlines(), 1):
            if SDC_OUTSIDE.search(line):
                problems.append(f"{mode}.sdc line {number}: {line.strip()[:60]}")
        for clock in ("core_clk", "host_clk"):
            if not re.search(rf"^create_clock -name {clock} ", text, re.M):
                problems.append(f"{mode}.sdc creates no {clock}")
        scan_value = "0" if mode == "puu_func" else "1"
        for port in ("scan_en", "test_mode"):
            if not re.search(rf"^set_case_analysis {scan_value} \[get_ports \{{{port}\}}\]", text, re.M):
                problems.append(f"{mode}.sdc does not hold {port} at {scan_value}")
    return problems, "both modes read no other file and set their clocks and test controls"


def check_netlists(views):
    problems = []
    plain = read_text(views.path("puu.v"))
    powered = read_text(views.path("puu_power.v"))
    if re.search(r"\binout\s+VDD\b", plain):
        problems.append("puu.v has supply ports")
    if "sg13g2_fill_" in plain:
        problems.append("puu.v has fill cells")
    for port in ("VDD", "VSS"):
        if not re.search(rf"\binout\s+{port}\s*;", powered):
            problems.append(f"puu_power.v has no {port} port")
    fill = len(re.findall(r"^\s*sg13g2_fill_\d+\s", powered, re.M))
    if fill == 0:
        problems.append("puu_power.v has no fill cells")
    return problems, f"puu.v without supplies and fill, puu_power.v with both ({fill} fill cells)"


def check_models(views):
    problems = []
    for mode in MODES:
        for corner, (voltage, temperature, _) in CORNERS.items():
            name = f"{mode}_{corner}"
            text = read_text(views.path(f"{name}.lib"))
            if not re.search(rf"^library \({name}\)", text, re.M):
                problems.append(f"{name}.lib is not library {name}")
            if not re.search(r"^\s*cell ?\(\"?puu\"?\)", text, re.M):
                problems.append(f"{name}.lib has no cell puu")
            found = re.search(r"nom_voltage : ([-\d.]+);", text)
            if not found or abs(float(found.group(1)) - voltage) > 1e-6:
                problems.append(f"{name}.lib is not at {voltage} V")
            found = re.search(r"nom_temperature : ([-\d.]+);", text)
            if not found or abs(float(found.group(1)) - temperature) > 1e-6:
                problems.append(f"{name}.lib is not at {temperature:g} C")
    return problems, f"{len(MODES) * len(CORNERS)} models, each at its own corner"


def check_parasitics(views):
    problems = []
    for corner, (_, _, scale) in CORNERS.items():
        path = views.path(f"puu_{corner}.spef")
        if not os.path.exists(path):
            raise Missing(f"no file {path}")
        with open(path) as stream:
            head = [next(stream, "") for _ in range(20)]
        if '*DESIGN "puu"\n' not in head:
            problems.append(f"puu_{corner}.spef is not of puu")
        unit = next((line.split() for line in head if line.startswith("*C_UNIT")), None)
        if unit is None or abs(float(unit[1]) - scale) > 1e-6:
            problems.append(f"puu_{corner}.spef capacitance unit {unit}, not {scale:g} PF")
    return problems, "one extraction, capacitance x 1.12 slow, 1 typical, 0.88 fast"


def check_layout(views):
    import klayout.db as db
    layout = db.Layout()
    layout.read(views.path("puu.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    problems = []
    if tops != ["puu"]:
        problems.append(f"top cells {tops}, not puu")
        return problems, ""
    box = layout.top_cell().dbbox()
    if box.left < -0.001 or box.bottom < -0.001 or box.right > DIE_WIDTH + 0.001 or box.top > DIE_HEIGHT + 0.001:
        problems.append(f"layout reaches beyond the outline: {box}")
    fill = sum(1 for cell in layout.each_cell() if cell.name.startswith("sg13g2_fill_"))
    if fill == 0:
        problems.append("no fill cells")
    return problems, f"top cell puu within the outline, with {fill} kinds of fill cell"


CHECKS = {
    "files": check_files,
    "lef outline": check_outline,
    "lef pin places": check_pin_places,
    "lef pins agree": check_pins_agree,
    "lef obstructions": check_obstructions,
    "lef TopMetal2 free": check_top_layer_free,
    "lef supply pins": check_supply_pins,
    "sdc stands alone": check_sdc,
    "netlists": check_netlists,
    "models": check_models,
    "parasitics": check_parasitics,
    "gds": check_layout,
}


class Views:
    def __init__(self, folder):
        self.folder = folder
        self.cache = {}

    def path(self, name):
        return os.path.join(self.folder, name)

    def lef(self):
        if "lef" not in self.cache:
            self.cache["lef"] = read_lef(self.path("puu.lef"))
        return self.cache["lef"]

    def models(self):
        return [f"{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]

    def netlist_ports(self, name):
        text = read_text(self.path(name))
        header = re.search(r"^module puu\s*\((.*?)\);", text, re.M | re.S)
        if header is None:
            raise Missing(f"no module puu in {name}")
        ports = set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for port in names.replace(",", " ").split():
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    ports.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    ports.add(port)
        return ports

    def model_pins(self, name):
        # Bus members are written with their full names, so the bus groups themselves are skipped
        text = read_text(self.path(name))
        return set(re.findall(r'^\s*pin\("?([^"()]+)"?\)', text, re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="views folder, such as build/base/views")
    parser.add_argument("--only", help="items, with commas between them")
    options = parser.parse_args()
    views = Views(options.folder)
    names = list(CHECKS) if not options.only else [name.strip() for name in options.only.split(",")]
    passed = failed = 0
    for name in names:
        try:
            problems, summary = CHECKS[name](views)
        except Missing as error:
            problems, summary = [str(error)], ""
        except Exception as error:
            # A view that cannot be read fails its item and the others still run
            problems, summary = [f"{type(error).__name__}: {error}"], ""
        problems = list(dict.fromkeys(problems))
        if problems:
            failed += 1
            print(f"FAIL {name}: {'; '.join(problems[:5])}" + (f" (and {len(problems) - 5} more)" if len(problems) > 5 else ""))
        else:
            passed += 1
            print(f"PASS {name}: {summary}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
