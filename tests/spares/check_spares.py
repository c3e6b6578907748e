#!/usr/bin/env python3
"""Holds the spare cells of a routed DEF to their kinds, ties and distances."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "floorplan"))
from check_floorplan import Missing, component_box, read_def, read_lef  # noqa: E402

LOGIC_LIMIT_UM = 150.0
FLOP_LIMIT_UM = 250.0
REGION_CELLS = 200
BIN_UM = 50.0

# Spare kinds by master family. The diode serves a long wire of a later change, which may add no cell, so
# it goes where that wire runs and has no distance limit.
KINDS = {
    "inverter": r"sg13g2_inv_\d+",
    "nand2": r"sg13g2_nand2_\d+",
    "nor2": r"sg13g2_nor2_\d+",
    "a21oi": r"sg13g2_a21oi_\d+",
    "o21ai": r"sg13g2_o21ai_\d+",
    "xnor": r"sg13g2_xn?or2_\d+",
    "mux2": r"sg13g2_mux2_\d+",
    "buffer": r"sg13g2_buf_\d+",
    "diode": r"sg13g2_antennanp",
    "flop": r"sg13g2_dfrbpq_\d+",
}
LIMITS = {kind: FLOP_LIMIT_UM if kind == "flop" else LOGIC_LIMIT_UM for kind in KINDS if kind != "diode"}

TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}
ANTENNA_MASTER = "sg13g2_antennanp"
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_\d+")
SPARE_NAME = re.compile(r"spare_(\d+)_\w+")

LEF_FILES = [
    "sg13g2_tech.lef",
    "sg13g2_stdcell.lef",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
]


def kind_of(master):
    for kind, pattern in KINDS.items():
        if re.fullmatch(pattern, master):
            return kind
    return None


def declared_counts(path):
    counts = {}
    with open(path) as text:
        for line in text:
            if line.startswith(("COMPONENTS ", "NETS ")):
                words = line.split()
                counts[words[0]] = int(words[1])
    return counts


def signal_pins(master, direction):
    return sorted(pin for pin, info in master["pins"].items()
                  if info["direction"] == direction and info["use"] in ("SIGNAL", "CLOCK"))


class Layout:
    def __init__(self, def_path, lef_dir):
        self.masters = {}
        for name in LEF_FILES:
            read_lef(os.path.join(lef_dir, name), self.masters)
        design = read_def(def_path)

        # A statement that the reader skipped would hide a spare or a connection
        declared = declared_counts(def_path)
        for section in ("COMPONENTS", "NETS"):
            found = len(design[section.lower()])
            if declared.get(section) != found:
                raise Missing(f"{def_path}: {found} {section.lower()} read against "
                              f"{declared.get(section, 'none')} declared")
        unknown = sorted({component["master"] for component in design["components"].values()}
                         - set(self.masters))
        if unknown:
            raise Missing(f"no LEF for {', '.join(unknown[:5])}")

        self.components = design["components"]
        self.nets = design["nets"]
        self.ports = design["pins"]
        self.spares = {}
        self.ties = set()
        self.strays = []
        self.unplaced = []
        self.functional = []
        self.macros = []
        self.non_fill = 0
        self.cluster_members = defaultdict(list)
        self.region_boxes = None

        for name, component in self.components.items():
            master = component["master"]
            cell_class = self.masters[master]["class"]
            if cell_class.startswith("BLOCK"):
                self.macros.append(component_box(component, self.masters))
                continue
            if not cell_class.startswith("CORE") or FILL_MASTER.fullmatch(master):
                continue
            self.non_fill += 1
            match = SPARE_NAME.fullmatch(name)
            if match:
                kind = kind_of(master)
                if component["status"] is None:
                    self.unplaced.append(name)
                if master in TIE_MASTERS:
                    self.ties.add(name)
                elif kind:
                    self.spares[name] = kind
                else:
                    self.strays.append(f"{name} ({master})")
                    continue
                self.cluster_members[match.group(1)].append(name)
            elif master not in TIE_MASTERS and master != ANTENNA_MASTER:
                self.functional.append((*self.centre(name), name))

        # Nets that touch a spare or a spare tie, and the nets on each of their pins
        members = set(self.spares) | self.ties
        self.spare_nets = {}
        self.pin_nets = defaultdict(list)
        for net, connections in self.nets.items():
            touched = False
            for instance, pin in connections:
                if instance in members:
                    self.pin_nets[(instance, pin)].append(net)
                    touched = True
            if touched:
                self.spare_nets[net] = connections

    def centre(self, name):
        x1, y1, x2, y2 = component_box(self.components[name], self.masters)
        return (x1 + x2) / 2, (y1 + y2) / 2

    def master(self, name):
        return self.masters[self.components[name]["master"]]

    def direction(self, instance, pin):
        if instance == "PIN":
            return self.ports.get(pin, {}).get("direction", "")
        if instance not in self.components:
            return ""
        return self.master(instance)["pins"].get(pin, {}).get("direction", "")

    def drivers(self, net):
        found = []
        for instance, pin in self.nets[net]:
            direction = self.direction(instance, pin)
            if instance == "PIN" and direction in ("INPUT", "INOUT"):
                found.append((instance, pin))
            elif instance != "PIN" and direction in ("OUTPUT", "INOUT"):
                found.append((instance, pin))
        return found

    def clusters(self):
        """Clusters that hold a spare, each with its centre."""
        centres = {}
        for cluster, names in self.cluster_members.items():
            if not any(name in self.spares for name in names):
                continue
            points = [self.centre(name) for name in names]
            centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        return centres

    def regions(self):
        """Region boxes from the SRAM rows, as (name, box), checked in order."""
        if self.region_boxes is None:
            self.region_boxes = self.make_regions()
        return self.region_boxes

    def make_regions(self):
        rows = defaultdict(list)
        for box in self.macros:
            rows[round(box[1], 2)].append(box)
        if len(rows) != 4:
            raise Missing(f"{len(self.macros)} macros in {len(rows)} rows, not in four")
        spans = [(min(b[1] for b in boxes), max(b[3] for b in boxes)) for _, boxes in sorted(rows.items())]
        east = max(box[2] for box in self.macros)
        low, high = -math.inf, math.inf

        # Bands lie between engine rows 0 and 1 and rows 2 and 3, the front end above row 3. East of the
        # rightmost macro edge is the east column, whose part below row 1's top is the reset corner.
        # What is left, the rows with the gaps between their SRAMs, counts as macro rows.
        return [
            ("reset corner", (east, low, high, spans[1][1])),
            ("east column", (east, spans[1][1], high, high)),
            ("front end", (low, spans[3][1], east, high)),
            ("band B", (low, spans[2][1], east, spans[3][0])),
            ("band A", (low, spans[0][1], east, spans[1][0])),
            ("macro rows", (low, low, east, high)),
        ]

    def region_of(self, x, y):
        return next(name for name, (x1, y1, x2, y2) in self.regions() if x1 <= x < x2 and y1 <= y < y2)


# Items

def check_kinds(layout):
    counts = defaultdict(int)
    for kind in layout.spares.values():
        counts[kind] += 1
    clusters = layout.clusters()
    flop_clusters = {SPARE_NAME.fullmatch(name).group(1) for name, kind in layout.spares.items() if kind == "flop"}
    problems = []
    if not layout.spares:
        problems.append("no spare cells (no component named spare_<cluster>_<kind> of a spare master)")
    missing = [kind for kind in KINDS if not counts[kind]]
    if missing and layout.spares:
        problems.append("no " + ", ".join(missing))
    if layout.strays:
        problems.append(f"{len(layout.strays)} spare names on other masters, such as {layout.strays[0]}")
    if layout.unplaced:
        problems.append(f"{len(layout.unplaced)} spares not placed, such as {layout.unplaced[0]}")
    added = len(layout.spares) + len(layout.ties)
    detail = (f"{len(layout.spares)} spares in {len(clusters)} clusters ({len(flop_clusters)} with a flip-flop): "
              + ", ".join(f"{kind} {counts[kind]}" for kind in KINDS)
              + f"; {len(layout.ties)} ties; {len(layout.spares) / max(layout.non_fill, 1):.2%} spares and "
              f"{added / max(layout.non_fill, 1):.2%} with ties of {layout.non_fill} non-fill cells")
    return not problems, "; ".join(problems + [detail])


def check_regions(layout):
    cells = defaultdict(int)
    for x, y, _ in layout.functional:
        cells[layout.region_of(x, y)] += 1
    clusters = defaultdict(int)
    for x, y in layout.clusters().values():
        clusters[layout.region_of(x, y)] += 1
    spares = defaultdict(int)
    for name in layout.spares:
        spares[layout.region_of(*layout.centre(name))] += 1
    empty = [name for name, _ in layout.regions() if cells[name] > REGION_CELLS and not clusters[name]]
    parts = [f"{name} {cells[name]} cells, {clusters[name]} clusters, {spares[name]} spares"
             for name, _ in layout.regions()]
    problems = [f"no cluster in {name} ({cells[name]} cells)" for name in empty]
    return not problems, "; ".join(problems + parts)


def check_tied(layout):
    if not layout.spares:
        return False, "no spares in the design"
    problems = []
    inputs = 0
    loads = defaultdict(int)
    for name in sorted(layout.spares):
        for pin in signal_pins(layout.master(name), "INPUT"):
            inputs += 1
            nets = layout.pin_nets.get((name, pin), [])
            if not nets:
                problems.append(f"{name}/{pin} on no net")
            elif len(nets) > 1:
                problems.append(f"{name}/{pin} on {len(nets)} nets")
            for net in nets:
                drivers = layout.drivers(net)
                if len(drivers) == 1 and drivers[0][0] != "PIN" \
                        and layout.components[drivers[0][0]]["master"] in TIE_MASTERS:
                    loads[drivers[0][0]] += 1
                else:
                    found = ", ".join(f"{driver}/{output}" for driver, output in drivers[:3]) or "nothing"
                    problems.append(f"{name}/{pin} on {net}, driven by {found}")
    idle = len(layout.ties - set(loads))
    detail = (f"{inputs} inputs of {len(layout.spares)} spares on tie nets from {len(loads)} ties, "
              f"at most {max(loads.values(), default=0)} on one tie; {idle} spare ties drive no spare")
    if problems:
        detail = f"{len(problems)} inputs not tied: " + "; ".join(problems[:5])
    return not problems, detail


def check_open_outputs(layout):
    if not layout.spares:
        return False, "no spares in the design"
    outputs = 0
    problems = []
    for name in sorted(layout.spares):
        for pin in signal_pins(layout.master(name), "OUTPUT"):
            outputs += 1
            for net in layout.pin_nets.get((name, pin), []):
                problems.append(f"{name}/{pin} on {net}")
    detail = f"{outputs} outputs of {len(layout.spares)} spares on no net"
    if problems:
        detail = f"{len(problems)} spare outputs connected: " + "; ".join(problems[:5])
    return not problems, detail


def check_isolated(layout):
    if not layout.spares:
        return False, "no spares in the design"
    problems = []
    for net, connections in sorted(layout.spare_nets.items()):
        for instance, pin in connections:
            if instance == "PIN":
                problems.append(f"{net} reaches port {pin}")
            elif instance in layout.spares:
                continue
            elif layout.components.get(instance, {}).get("master") in TIE_MASTERS \
                    and layout.direction(instance, pin) == "OUTPUT":
                continue
            else:
                problems.append(f"{net} reaches {instance}/{pin}")
    detail = f"{len(layout.spare_nets)} nets with spare pins hold only spare pins and tie outputs"
    if problems:
        detail = f"{len(problems)} functional pins or ports on spare nets: " + "; ".join(problems[:5])
    return not problems, detail


def ring(i, j, radius):
    if radius == 0:
        yield i, j
        return
    for a in range(i - radius, i + radius + 1):
        yield a, j - radius
        yield a, j + radius
    for b in range(j - radius + 1, j + radius):
        yield i - radius, b
        yield i + radius, b


def farthest(cells, targets, limit):
    """The cell farthest from its nearest target, its distance and target, and the cells beyond the limit."""
    grid = defaultdict(list)
    for target in targets:
        grid[(int(target[0] // BIN_UM), int(target[1] // BIN_UM))].append(target)
    groups = defaultdict(list)
    for cell in cells:
        groups[(int(cell[0] // BIN_UM), int(cell[1] // BIN_UM))].append(cell)
    keys = list(grid) + list(groups)
    reach = max(max(key[0] for key in keys) - min(key[0] for key in keys),
                max(key[1] for key in keys) - min(key[1] for key in keys)) + 1

    worst = (-1.0, None, None)
    beyond = 0
    for (i, j), members in groups.items():
        x1, y1, x2, y2 = i * BIN_UM, j * BIN_UM, (i + 1) * BIN_UM, (j + 1) * BIN_UM
        found = []
        bound = math.inf
        for radius in range(reach + 1):
            for key in ring(i, j, radius):
                for target in grid.get(key, ()):
                    found.append(target)
                    tx, ty = target[0], target[1]
                    bound = min(bound, max(abs(tx - x1), abs(tx - x2)) + max(abs(ty - y1), abs(ty - y2)))
            # Every target in a further ring is at least radius bins from any point of this bin
            if radius * BIN_UM >= bound:
                break
        near = [target for target in found
                if max(x1 - target[0], 0.0, target[0] - x2) + max(y1 - target[1], 0.0, target[1] - y2) <= bound]
        for x, y, name in members:
            distance, target = min((abs(x - tx) + abs(y - ty), tname) for tx, ty, tname in near)
            if distance > limit:
                beyond += 1
            if distance > worst[0]:
                worst = (distance, (x, y, name), target)
    return worst, beyond


def check_distance(layout, kind):
    limit = LIMITS[kind]
    targets = [(*layout.centre(name), name) for name, spare_kind in layout.spares.items() if spare_kind == kind]
    if not targets:
        return False, f"no {kind} spare, limit {limit:.0f} um"
    if not layout.functional:
        return False, "no functional cells"
    (distance, (x, y, cell), spare), beyond = farthest(layout.functional, targets, limit)
    detail = (f"{distance:.1f} um from {cell} at ({x:.1f}, {y:.1f}) to {spare}, limit {limit:.0f} um, "
              f"over {len(layout.functional)} cells and {len(targets)} spares")
    if beyond:
        detail += f"; {beyond} cells beyond the limit"
    return distance <= limit, detail


CHECKS = [
    ("kinds", check_kinds),
    ("regions", check_regions),
    ("tied", check_tied),
    ("open_outputs", check_open_outputs),
    ("isolated", check_isolated),
] + [(f"distance_{kind}", lambda layout, kind=kind: check_distance(layout, kind)) for kind in LIMITS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--revision", default="final_spare")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME") or "/opt/orfs/flow")
    options = parser.parse_args()
    def_file = options.def_file or os.path.join(options.build, options.revision, "6_final.def")
    lef_dir = os.path.join(options.flow_home, "platforms", "ihp-sg13g2", "lef")
    print(f"spare check of {def_file}")

    layout = None
    error = None
    try:
        layout = Layout(def_file, lef_dir)
    except Missing as reason:
        error = str(reason)
    except (OSError, ValueError, IndexError, KeyError) as reason:
        error = f"{def_file} could not be read: {reason!r}"

    passed = failed = 0
    for name, check in CHECKS:
        if layout is None:
            ok, detail = False, error
        else:
            try:
                ok, detail = check(layout)
            except Missing as reason:
                ok, detail = False, str(reason)
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
