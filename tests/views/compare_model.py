#!/usr/bin/env python3
"""Compares the port slacks of the functional timing models with those of a sign-off run on the same layout."""

import argparse
import os
import re
import subprocess
import sys

# Model corner: the sign-off corner and the kit's cell library behind it
CORNERS = {
    "slow": "slow_1p08V_125C",
    "typical": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}

# Port group: ports, and the clock whose period a difference is measured against
# The resets are asynchronous inputs. Their one-period bound ignores clock latency and ends at the synchronizers
# inside the block, which no Liberty arc can hold, so only the kinds of arc are compared for them.
ASYNCHRONOUS = {"core_rst_n", "host_rst_n"}
GROUPS = [
    ("s_axis inputs", r"s_axis_(tdata\[\d+\]|tvalid|tlast|tuser)", "core_clk"),
    ("s_axis_tready", r"s_axis_tready", "core_clk"),
    ("m_axis outputs", r"m_axis_(tdata\[\d+\]|tvalid|tlast|tuser)", "host_clk"),
    ("m_axis_tready", r"m_axis_tready", "host_clk"),
    ("core_rst_n", r"core_rst_n", "core_clk"),
    ("host_rst_n", r"host_rst_n", "host_clk"),
    ("scan_in 0-6", r"scan_in\[[0-6]\]", "core_clk"),
    ("scan_in 7", r"scan_in\[7\]", "host_clk"),
    ("scan_out 0-6", r"scan_out\[[0-6]\]", "core_clk"),
    ("scan_out 7", r"scan_out\[7\]", "host_clk"),
]

CHECKS = {"max": "setup", "min": "hold"}


class Missing(Exception):
    pass


def group_of(port):
    for name, pattern, _ in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def model_arcs(path, pin):
    """Related clock and kind of each timing arc of one pin of a Liberty model."""
    with open(path) as stream:
        text = stream.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise Missing(f"{path} has no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    return sorted(set(re.findall(r'related_pin : "(\w+)";\s*timing_type : (\w+);', text[start:end])))


def signoff_slacks(path):
    """Worst slack of each port group and check, clock periods and mean clock arrivals, from sign-off's facts."""
    if not os.path.exists(path):
        raise Missing(f"no sign-off timing facts {path}")
    worst = {}
    arrivals = {}
    periods = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                arrivals[fields[1]] = float(fields[3])
            if fields[0] == "clock":
                periods[fields[1]] = float(fields[2])
            if fields[0] != "slack":
                continue
            side, _, is_port, slack, endpoint, startpoint = fields[1:7]
            # An output port ends its own path. An input port shows only where its path is the worst into
            # the register it reaches, which sign-off lists once per endpoint.
            port = endpoint if is_port == "1" else startpoint if "/" not in startpoint else None
            group = group_of(port) if port else None
            if group is None:
                continue
            key = (group, CHECKS[side])
            worst[key] = min(worst.get(key, float("inf")), float(slack))
    if set(arrivals) != {"core_clk", "host_clk"} or set(periods) != {"core_clk", "host_clk"}:
        raise Missing(f"{path} gives no period and mean clock arrival of both clocks")
    return worst, arrivals, periods


# SRAM views of each corner, for timing the block itself
SRAM_CORNERS = {
    "slow": "slow_1p08V_125C",
    "typical": "typ_1p20V_25C",
    "fast": "fast_1p32V_m55C",
}
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]


def flat_slacks(options, corner):
    """Worst slack of each port group and check, timing the routed netlist with sign-off's parasitics and
    sign-off's own constraints of the corner."""
    parasitics = os.path.join(options.signoff, "parasitics", f"{CORNERS[corner]}.spef")
    netlist = os.path.join(options.views, "puu.v")
    # The port budgets count from the register whose clock arrival is nearest the mean. Sign-off picks it at
    # each corner in a session of that corner alone, and its constraints name it. The views' SDC names one
    # register for all corners, picked with both corners loaded, whose arrival at one corner can lie a
    # tenth of a nanosecond or more from that corner's mean (0.19 ns late at the slow corner on the
    # spare-cell level), which would shift every port budget of the block's own timing by as much.
    constraints = os.path.join(options.signoff, "timing", "func", CORNERS[corner], "effective.sdc")
    libraries = [os.path.join(options.kit, f"sg13g2_stdcell_{CORNERS[corner]}.lib")]
    libraries += [os.path.join(options.macros, f"{sram}_{SRAM_CORNERS[corner]}.lib") for sram in SRAMS]
    for path in [parasitics, netlist, constraints] + libraries:
        if not os.path.exists(path):
            raise Missing(f"no {path}")
    work = os.path.join(options.work, corner)
    os.makedirs(work, exist_ok=True)
    result = os.path.join(work, "flat_ports.tsv")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ)
    environment.update({
        "LIBRARIES": " ".join(libraries),
        "NETLIST": netlist,
        "PARASITICS": parasitics,
        "MODE_SDC": constraints,
        "RESULT": result,
    })
    log = os.path.join(work, "flat.log")
    with open(log, "w") as stream:
        status = subprocess.run(["sta", "-no_splash", "-exit", options.flat_script], stdout=stream,
                                stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not os.path.exists(result):
        raise Missing(f"the block's own timing run failed, see {log}")
    worst = {}
    with open(result) as stream:
        for line in stream:
            port, direction, check, slack = line.rstrip("\n").split("\t")
            group = group_of(port)
            if group is None or direction != "input":
                continue
            key = (group, check)
            worst[key] = min(worst.get(key, float("inf")), float(slack))
    return worst


def model_slacks(options, corner, arrivals):
    model = os.path.join(options.views, f"puu_func_{corner}.lib")
    if not os.path.exists(model):
        raise Missing(f"no model {model}")
    work = os.path.join(options.work, corner)
    os.makedirs(work, exist_ok=True)
    result = os.path.join(work, "ports.tsv")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ)
    environment.update({
        "MODEL": model,
        "CELL_LIBRARY": os.path.join(options.kit, f"sg13g2_stdcell_{CORNERS[corner]}.lib"),
        "MODEL_SDC": os.path.join(options.views, "puu_func.sdc"),
        "WORK_DIR": work,
        "RESULT": result,
        "CLOCK_ARRIVALS": " ".join(f"{clock} {time}" for clock, time in sorted(arrivals.items())),
    })
    log = os.path.join(work, "sta.log")
    with open(log, "w") as stream:
        status = subprocess.run(["sta", "-no_splash", "-exit", options.script], stdout=stream,
                                stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not os.path.exists(result):
        raise Missing(f"the model's timing run failed, see {log}")
    worst = {}
    with open(result) as stream:
        for line in stream:
            port, _, check, slack, _ = line.rstrip("\n").split("\t")
            group = group_of(port)
            if group is None:
                continue
            key = (group, check)
            worst[key] = min(worst.get(key, float("inf")), float(slack))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="views folder of the revision")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off slack run on the same layout")
    parser.add_argument("--work", required=True, help="folder for the wrapper and the timing runs")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="largest difference, in %% of the period")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"))
    parser.add_argument("--macros", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/ihp-sg13g2/lib"))
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_model.tcl"))
    parser.add_argument("--flat-script",
                        default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_ports.tcl"))
    parser.add_argument("--table", help="file for the comparison as a reStructuredText table")
    options = parser.parse_args()

    rows = []
    passed = failed = 0
    for corner in options.corners.split(","):
        try:
            facts = os.path.join(options.signoff, "timing", "func", CORNERS[corner], "sta.tsv")
            reference, arrivals, periods = signoff_slacks(facts)
            # Sign-off lists one path an endpoint, so an input shows there only where its path is the worst
            # into its register. Inputs are therefore compared with the block timed from its ports, on
            # sign-off's own parasitics.
            for key, slack in flat_slacks(options, corner).items():
                reference[key] = slack
            model = model_slacks(options, corner, arrivals)
        except Missing as error:
            print(f"FAIL {corner}: {error}")
            failed += 1
            continue
        for group, _, clock in GROUPS:
            period = periods[clock]
            if group in ASYNCHRONOUS:
                model_file = os.path.join(options.views, f"puu_func_{corner}.lib")
                try:
                    arcs = model_arcs(model_file, group)
                except Missing as error:
                    print(f"FAIL {group} {corner} arcs: {error}")
                    failed += 1
                    continue
                kinds = {kind for _, kind in arcs}
                clocks = sorted({clock for clock, _ in arcs})
                found = [check for check in ("setup", "hold") if (group, check) in reference]
                label = f"{group} {corner} arcs"
                if kinds == {"setup_rising"} and clocks == ["core_clk", "host_clk"] and found == ["setup"]:
                    print(f"PASS {label}: setup arcs against {' and '.join(clocks)} and no hold arc, as sign-off "
                          f"has recovery and no removal checks (slack not compared, the bound ends inside the block)")
                    passed += 1
                else:
                    print(f"FAIL {label}: model arcs {arcs}, sign-off checks {found}")
                    failed += 1
                continue
            for check in ("setup", "hold"):
                key = (group, check)
                label = f"{group} {corner} {check}"
                if key not in reference and key not in model:
                    continue
                if key not in reference or key not in model:
                    side = "the model" if key not in model else "sign-off"
                    print(f"FAIL {label}: no path in {side}")
                    rows.append((group, corner, check, model.get(key), reference.get(key), None, None))
                    failed += 1
                    continue
                difference = model[key] - reference[key]
                percent = 100.0 * difference / period
                rows.append((group, corner, check, model[key], reference[key], difference, percent))
                verdict = "PASS" if abs(percent) <= options.limit_pct else "FAIL"
                print(f"{verdict} {label}: model {model[key]:+.3f} ns, sign-off {reference[key]:+.3f} ns, "
                      f"difference {difference:+.3f} ns ({percent:+.1f}% of {period:g} ns)")
                if verdict == "PASS":
                    passed += 1
                else:
                    failed += 1

    if options.table:
        with open(options.table, "w") as stream:
            stream.write(table(rows))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def table(rows):
    def number(value, digits=3, sign=True):
        if value is None:
            return "none"
        return f"{value:+.{digits}f}" if sign else f"{value:.{digits}f}"

    header = ["Port group", "Corner", "Check", "Model (ns)", "Sign-off (ns)", "Difference (ns)", "% of period"]
    body = [[group, corner, check, number(model), number(reference), number(difference),
             number(percent, 1)] for group, corner, check, model, reference, difference, percent in rows]
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
