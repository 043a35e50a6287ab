#!/usr/bin/env python3
"""Failing paths of a routed layout at the speed grade's constraints, by unit and class, from the timer's reports."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "speed_grade_paths.tcl")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
BIN_PS = 25

# Path classes, first match wins. A class is named by its startpoint and
# endpoint patterns (glob on the pin names, '*' for any) or by its clocks.
SELECTS = ["u_core.u_sched.stage_delay*", "u_core.u_ffe.cycle*", "u_core.u_dfe.cycle*",
           "u_core.u_ffe.update_group*", "u_core.u_ffe.update_write*", "u_core.u_ffe.pick_base*",
           "u_core.u_ffe.g_sum_whole.sum_start*", "u_core.u_dfe.g_three_cycles.follows*",
           "u_core.u_dfe.update_cycle*", "u_core.u_dfe.update_follower*", "u_core.u_dfe.update_write*"]
SLICER = ["u_core.u_dfe.decision*", "u_core.u_dfe.last_select*", "u_core.u_dfe.last_negative*",
          "u_core.u_dfe.error_?_positive*", "u_core.u_dfe.sum_?[[]*"]
SRAM_CAPTURE = ["g_ring[[]*[]].u_ring_ram.rd_data*", "u_ctx_taps.rdata*", "u_ctx_state.rdata*"]
CLASSES = [
    ("ports", "port", None, None),
    ("crossings", "crossing", None, None),
    ("scan chains", "pattern", ["*"], ["*/SCD", "*/SCE"]),
    ("resets", "pattern", ["*rst_sync*", "*rst_level*", "u_ring_ptr.u_fe_rst*"], ["*/RESET_B", "*/SET_B"]),
    ("SRAM capture flops", "pattern", ["*"], SRAM_CAPTURE),
    ("SRAM pins", "pattern", ["*"], ["*.u_sram/*"]),
    ("DFE loop", "pattern", ["*"], SLICER),
    ("first-tap odd multiples", "pattern", ["*"], ["u_core.u_dfe.multiple_*"]),
    ("clock gate enables", "pattern", ["*"], ["*/GATE"]),
    ("slot selects and operand muxes", "pattern", SELECTS, ["*"]),
    ("LMS updates", "pattern", ["*"], ["u_core.u_ffe.taps*", "u_core.u_dfe.taps*", "u_core.u_lms.dfe_error*"]),
    ("FFE products and sum", "pattern", ["*"], ["u_core.u_ffe.product_*", "u_core.u_ffe.acc_*"]),
    ("DFE products and sum", "pattern", ["*"], ["u_core.u_dfe.product_*", "u_core.u_dfe.feedback_*",
                                                 "u_core.u_dfe.partial_*"]),
    ("phase error and carrier loop", "pattern", ["*"], ["u_core.u_lms.phase_error*", "u_core.u_derot.freq*",
                                                         "u_core.u_derot.theta*"]),
    ("derotator products", "pattern", ["*"], ["u_core.u_derot.*"]),
    ("interpolator and timing loop", "pattern", ["*"], ["u_core.u_interp.*"]),
    ("context shadow", "pattern", ["*"], ["u_core.u_shadow.*"]),
    ("scheduler", "pattern", ["*"], ["u_core.u_sched.*"]),
    ("other", "pattern", ["*"], ["*"]),
]
KEPT = ["DFE loop", "first-tap odd multiples", "SRAM capture flops"]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def classify(start, end, launch, capture):
    for name, kind, starts, ends in CLASSES:
        if kind == "port":
            if "/" not in start or "/" not in end:
                return name
        elif kind == "crossing":
            if launch not in ("-", capture) and capture != "-":
                return name
        elif matches(start, starts) and matches(end, ends):
            return name
    raise ValueError(f"no class for {start} to {end}")


def unit(pin):
    if "/" not in pin:
        return "ports"
    parts = pin.rsplit("/", 1)[0].split("$")[0].split(".")
    if parts[0] == "u_core" and len(parts) > 1:
        return parts[1]
    return re.sub(r"\[\d+\]$", "", parts[0])


def group(pin):
    """The register a pin belongs to, without its bit index"""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    return re.sub(r"\[\d+\]$", "", name.split("$")[0])


def read_endpoints(path):
    if not os.path.isfile(path):
        sys.exit(f"SPEED GRADE PATHS FAIL: no endpoint list {path}")
    ends = []
    worst = {}
    with open(path) as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header[:4] != ["side", "role", "port", "slack_ns"]:
            sys.exit(f"SPEED GRADE PATHS FAIL: {path} does not start with the endpoint header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"SPEED GRADE PATHS FAIL: {path}:{number}: {len(fields)} fields, not 8")
            try:
                slack = float(fields[3])
            except ValueError:
                sys.exit(f"SPEED GRADE PATHS FAIL: {path}:{number}: slack '{fields[3]}' is no number")
            if fields[0] == "worst":
                worst[fields[1]] = slack
                continue
            side, role, _, _, end, start, launch, capture = fields
            ends.append({"side": side, "role": role, "slack": slack, "end": end, "start": start,
                         "launch": launch, "capture": capture,
                         "class": classify(start, end, launch, capture), "unit": unit(end)})
    if set(worst) != {"max", "min"}:
        sys.exit(f"SPEED GRADE PATHS FAIL: {path} lacks the worst slack lines")
    return ends, worst


def pick(path):
    """Worst path of each class and every path into the kept classes, for the session to report in full"""
    ends, _ = read_endpoints(path)
    worst = {}
    for end in ends:
        if end["side"] != "max":
            continue
        if end["class"] not in worst or end["slack"] < worst[end["class"]]["slack"]:
            worst[end["class"]] = end
        if end["class"] in KEPT:
            print("kept", "{" + end["class"] + "}", end["start"], end["end"])
    for name, end in sorted(worst.items(), key=lambda item: item[1]["slack"]):
        print("worst", "{" + name + "}", end["start"], end["end"])


# Full path reports
LINE = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
EDGE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)")
NOTE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time|input external delay|output external delay)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
BUFFERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def read_paths(path):
    """Each path of a report: its ends, clock arrivals, stages, cell and wire delay, margins and slack"""
    if not os.path.isfile(path):
        sys.exit(f"SPEED GRADE PATHS FAIL: no path report {path}")
    paths = []
    current = None
    for line in open(path):
        if line.startswith("Class: "):
            current = {"class": line[7:].strip(), "sections": [[]], "notes": {}, "slack": None}
            paths.append(current)
            continue
        if current is None:
            continue
        if line.startswith("Startpoint: "):
            current["start"] = line.split()[1]
        elif line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
        elif "data arrival time" in line and current["sections"][-1]:
            current["sections"].append([])
        elif "No paths found" in line:
            current["missing"] = True
        edge = EDGE.match(line)
        if edge:
            current["sections"][-1].append(("edge", float(edge.group(2)), edge.group(3)))
            continue
        note = NOTE.match(line)
        if note:
            current["notes"].setdefault(note.group(3), float(note.group(1)))
            continue
        slack = SLACK.match(line)
        if slack:
            current["slack"] = float(slack.group(1))
            continue
        point = LINE.match(line)
        if point:
            fanout, _, _, delay, arrival, _, pin, cell = point.groups()
            current["sections"][-1].append(("pin", pin, cell, float(delay), float(arrival),
                                            int(fanout) if fanout else None))
    for found in paths:
        if found.get("missing") or found["slack"] is None or len(found["sections"]) < 2:
            sys.exit(f"SPEED GRADE PATHS FAIL: {path}: no complete path for class {found['class']}")
        summarize(found)
    return paths


def summarize(found):
    arrival, required = found["sections"][0], found["sections"][1]
    start_instance = found["start"]
    end_instance = found["end"]
    launch_edge = next((entry[1] for entry in arrival if entry[0] == "edge"), 0.0)
    capture_edge = next((entry[1] for entry in required if entry[0] == "edge"), 0.0)
    pins = [entry for entry in arrival if entry[0] == "pin"]

    # A register or SRAM launches from its clock pin, the pin of its instance
    # just before its output, and the data path starts at that output. A port
    # starts the data path itself.
    found["launch_ns"] = None
    begin = 0
    owners = [entry[1].rsplit("/", 1)[0] for entry in pins]
    if start_instance in owners:
        begin = owners.index(start_instance)
        if begin + 1 < len(pins) and owners[begin + 1] == start_instance:
            found["launch_ns"] = pins[begin][4] - launch_edge
            found["launch_pin"] = pins[begin][1]
            begin += 1
    data = pins[begin:]
    stages = [entry for entry in data[1:] if entry[5] is not None]
    found["stages"] = len(stages)
    found["buffers"] = sum(1 for entry in stages if BUFFERS.match(entry[2]))
    found["cell_ns"] = sum(entry[3] for entry in stages)
    found["wire_ns"] = sum(entry[3] for entry in data[1:] if entry[5] is None)
    found["start_ns"] = data[0][3] if data else 0.0
    found["fanout"] = max([entry[5] or 0 for entry in data] or [0])
    found["capture_ns"] = None
    for entry in required:
        if entry[0] == "pin" and entry[1].rsplit("/", 1)[0] == end_instance:
            found["capture_ns"] = entry[4] - capture_edge
            found["capture_pin"] = entry[1]
    found["period_ns"] = capture_edge - launch_edge


# Sessions
def kit():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    lefs = [os.environ.get("TECH_LEF", f"{platform}/lef/sg13g2_tech.lef"),
            os.environ.get("CELL_LEF", f"{platform}/lef/sg13g2_stdcell.lef")]
    lefs += os.environ.get("MACRO_LEFS", " ".join(f"{sram}/lef/{name}.lef" for name in SRAMS)).split()
    libraries = {}
    for corner in CORNERS:
        cells = os.environ.get(f"LIB_{corner.upper()}", f"{platform}/lib/sg13g2_stdcell_{CORNERS[corner]}.lib")
        macros = os.environ.get(f"MACRO_LIBS_{corner.upper()}",
                                " ".join(f"{sram}/lib/{name}_{SRAM_CORNERS[corner]}.lib" for name in SRAMS))
        libraries[corner] = [cells] + macros.split()
    for path in lefs + [lib for libs in libraries.values() for lib in libs]:
        if not os.path.isfile(path):
            sys.exit(f"SPEED GRADE PATHS FAIL: no kit file {path}")
    return lefs, libraries


def modes(config, constraints):
    found = tomllib.load(open(config, "rb")).get("mode", [])
    if not found:
        sys.exit(f"SPEED GRADE PATHS FAIL: {config} has no [[mode]]")
    result = []
    for mode in found:
        files = mode["sdc"]
        if constraints:
            files = [os.path.join(constraints, os.path.basename(name)) for name in files]
        for name in files:
            if not os.path.isfile(os.path.join(ROOT, name)):
                sys.exit(f"SPEED GRADE PATHS FAIL: no SDC {name}")
        result.append((mode["name"], files, mode.get("vars", {})))
    return result


def tcl_list(words):
    return " ".join("{" + word + "}" for word in words)


def session(mode, files, variables, corner, arguments, lefs, libraries):
    out = os.path.abspath(os.path.join(arguments.out, mode, corner))
    os.makedirs(out, exist_ok=True)
    spef = os.path.join(arguments.signoff, "parasitics", CORNERS[corner] + ".spef")
    netlist = os.path.join(arguments.signoff, "layout", "final.v")
    for path in (spef, netlist):
        if not os.path.isfile(path):
            sys.exit(f"SPEED GRADE PATHS FAIL: no {path} in the sign-off folder")
    named = {"SIGNOFF_CORNER": CORNERS[corner], "SIGNOFF_ROLE": corner, "SIGNOFF_MODE": mode, **variables}
    environment = dict(os.environ, LEFS=tcl_list(lefs), LIBERTY=tcl_list(libraries[corner]),
                       NETLIST=os.path.abspath(netlist), TOP=arguments.top, SPEF=os.path.abspath(spef),
                       SDC_FILES=tcl_list(files), ROOT=ROOT, OUT=out, PYTHON=sys.executable,
                       PICKER=os.path.abspath(__file__),
                       MODE_VARS=" ".join(f"{name} {{{value}}}" for name, value in named.items()))
    for stale in ("endpoints.tsv", "classes.rpt", "kept.rpt", "kept.tsv"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))
    began = time.time()
    with open(os.path.join(out, "session.log"), "w") as log:
        finished = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(arguments.threads), "-exit",
                                   SESSION], env=environment, stdout=log, stderr=subprocess.STDOUT)
    print(f"speed_grade_paths: {mode} {corner} session {'ended' if finished.returncode == 0 else 'FAILED'} "
          f"in {time.time() - began:.0f} s", flush=True)
    if finished.returncode != 0:
        sys.exit(f"SPEED GRADE PATHS FAIL: the {mode} {corner} session exited with {finished.returncode}, "
                 f"see {out}/session.log")
    log_text = open(os.path.join(out, "session.log")).read()
    if re.search(r"^(Error|\[ERROR)", log_text, re.M):
        sys.exit(f"SPEED GRADE PATHS FAIL: the {mode} {corner} session reported an error, see {out}/session.log")


# Tables
def rst_table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    text += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(text + [rule, ""])


def ns(value):
    return "n/a" if value is None else f"{value:+.3f}"


def signoff_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        sys.exit(f"SPEED GRADE PATHS FAIL: no {path}")
    return json.load(open(path)).get("figures", {})


def tables(arguments, mode_names):
    figures = signoff_figures(arguments.signoff)
    sessions = {}
    for mode in mode_names:
        for corner in CORNERS:
            folder = os.path.join(arguments.out, mode, corner)
            sessions[mode, corner] = read_endpoints(os.path.join(folder, "endpoints.tsv"))
    report = []
    failed = []

    # Session against sign-off
    rows = []
    for (mode, corner), (ends, worst) in sessions.items():
        for side, figure in (("max", "setup"), ("min", "hold")):
            key = f"{figure}_slack_{mode}_{CORNERS[corner]}_ns"
            theirs = figures.get(key)
            agree = theirs is not None and abs(theirs - worst[side]) <= 0.001
            if not agree:
                failed.append(f"{mode} {corner} {figure}: session {worst[side]:+.6f}, sign-off {theirs}")
            rows.append([mode, corner, figure, f"{worst[side]:+.4f}", "missing" if theirs is None else f"{theirs:+.4f}",
                         "yes" if agree else "NO"])
    report += ["Sessions against sign-off (worst slack, ns)", "",
               rst_table(["Mode", "Corner", "Check", "Session", "Sign-off", "Within 1 ps"], rows)]

    # WNS and TNS
    rows = []
    for (mode, corner), (ends, worst) in sessions.items():
        for side, figure in (("max", "setup"), ("min", "hold")):
            chosen = [end for end in ends if end["side"] == side]
            failing = [end for end in chosen if end["slack"] < 0]
            rows.append([mode, corner, figure, f"{worst[side]:+.3f}", f"{sum(end['slack'] for end in failing):.3f}",
                         len(failing), len(chosen)])
    report += ["Worst and total negative slack (ns) and failing endpoints", "",
               rst_table(["Mode", "Corner", "Check", "WNS", "TNS", "Failing", "Endpoints"], rows)]

    # By unit and by class, setup at the slow corner
    setup_modes = mode_names
    for key, title in (("unit", "Failing setup endpoints by unit, slow corner"),
                       ("class", "Failing setup endpoints by class, slow corner")):
        counts = defaultdict(lambda: defaultdict(list))
        for mode in mode_names:
            for end in sessions[mode, "slow"][0]:
                if end["side"] == "max" and end["slack"] < 0:
                    counts[end[key]][mode].append(end["slack"])
        rows = []
        for name in sorted(counts, key=lambda name: min(min(values) for values in counts[name].values())):
            row = [name]
            for mode in setup_modes:
                values = counts[name].get(mode, [])
                row += [len(values), ns(min(values)) if values else "", f"{sum(values):.3f}" if values else ""]
            rows.append(row)
        header = [key.capitalize()] + [f"{mode} {what}" for mode in setup_modes for what in ("failing", "WNS", "TNS")]
        report += [title, "", rst_table(header, rows)]

    # Startpoint registers of each class
    for mode in setup_modes:
        starts = defaultdict(list)
        for end in sessions[mode, "slow"][0]:
            if end["side"] == "max" and end["slack"] < 0:
                starts[end["class"], group(end["start"])].append(end["slack"])
        if not starts:
            continue
        rows = [[name, register, len(values), ns(min(values)), f"{sum(values):.3f}"]
                for (name, register), values in sorted(starts.items(), key=lambda item: min(item[1]))]
        report += [f"Failing setup endpoints by class and startpoint register, {mode}, slow corner", "",
                   rst_table(["Class", "Startpoint register", "Failing", "WNS", "TNS"], rows)]

    # Histogram
    bins = defaultdict(lambda: defaultdict(int))
    for mode in setup_modes:
        for end in sessions[mode, "slow"][0]:
            if end["side"] == "max" and end["slack"] < 0:
                low = int(-end["slack"] * 1000 // BIN_PS) * BIN_PS
                bins[low][mode] += 1
    rows = [[f"-{low + BIN_PS} to {-low}"] + [bins[low].get(mode, 0) for mode in setup_modes]
            for low in sorted(bins, reverse=True)]
    report += [f"Failing setup slack in {BIN_PS} ps bins, slow corner (ps)", "",
               rst_table(["Slack (ps)"] + setup_modes, rows)]

    # Worst path of each class
    for mode in setup_modes:
        paths = read_paths(os.path.join(arguments.out, mode, "slow", "classes.rpt"))
        rows = []
        for found in paths:
            # Skew as the check sees it: capture less launch arrival, with the
            # common path's pessimism given back
            skew = (found["capture_ns"] - found["launch_ns"] + found["notes"].get("clock reconvergence pessimism", 0.0)
                    if found["capture_ns"] is not None and found["launch_ns"] is not None else None)
            rows.append([found["class"], ns(found["slack"]), found["start"], found["end"], found["stages"],
                         found["buffers"], f"{found['start_ns']:.3f}", f"{found['cell_ns']:.3f}",
                         f"{found['wire_ns']:.3f}", found["fanout"], ns(found["launch_ns"]),
                         ns(found["capture_ns"]), ns(skew),
                         f"{found['notes'].get('library setup time', 0.0):.3f}"])
        report += [f"Worst path of each class, {mode}, slow corner (ns)", "",
                   rst_table(["Class", "Slack", "Startpoint", "Endpoint", "Stages", "Buffers", "Launch cell",
                              "Cells", "Wires", "Fanout", "Launch clock", "Capture clock", "Skew", "Setup"], rows)]

    # Kept paths with their clock arrivals
    for mode in setup_modes:
        report += kept_table(arguments, mode, sessions)

    text = "\n".join(report)
    with open(os.path.join(arguments.out, "tables.rst"), "w") as file:
        file.write(text)
    print(text)
    if failed:
        for line in failed:
            print(f"SPEED GRADE PATHS FAIL: session and sign-off disagree by more than 1 ps: {line}")
        sys.exit(1)


def kept_table(arguments, mode, sessions):
    paths = read_paths(os.path.join(arguments.out, mode, "slow", "kept.rpt"))
    budgets = {}
    for corner in CORNERS:
        file = os.path.join(arguments.out, mode, corner, "kept.tsv")
        if not os.path.isfile(file):
            sys.exit(f"SPEED GRADE PATHS FAIL: no {file}")
        with open(file) as lines:
            next(lines)
            for line in lines:
                name, end, d_setup, d_hold, q_setup, q_hold = line.rstrip("\n").split("\t")
                budgets[corner, end.rsplit("/", 1)[0]] = [float(value) if re.match(r"^-?\d", value) else None
                                                      for value in (d_setup, d_hold, q_setup, q_hold)]
    # Setup slack at each SRAM's own input pins, which an earlier SRAM clock takes from
    inputs = defaultdict(lambda: None)
    for end in sessions[mode, "slow"][0]:
        if end["side"] == "max" and ".u_sram/" in end["end"]:
            macro = end["end"].rsplit("/", 1)[0]
            inputs[macro] = end["slack"] if inputs[macro] is None else min(inputs[macro], end["slack"])
    groups = defaultdict(list)
    for found in paths:
        groups[found["class"], group(found["end"])].append(found)
    rows = []
    for (name, register), members in sorted(groups.items(), key=lambda item: (KEPT.index(item[0][0]), item[0][1])):
        worst = min(members, key=lambda found: found["slack"])
        launches = [found["launch_ns"] for found in members if found["launch_ns"] is not None]
        captures = [found["capture_ns"] for found in members if found["capture_ns"] is not None]
        ends = [found["end"] for found in members]
        downstream = [budgets.get(("slow", end), [None] * 4)[2] for end in ends]
        holds = [budgets.get(("fast", end), [None] * 4)[1] for end in ends]
        downstream = [value for value in downstream if value is not None]
        holds = [value for value in holds if value is not None]
        source = worst.get("launch_pin", worst["start"])
        macro = source.rsplit("/", 1)[0] if ".u_sram/" in source else None
        rows.append([name, register, len(members), ns(worst["slack"]), worst["start"],
                     f"{min(launches):.3f}-{max(launches):.3f}" if launches else "port",
                     f"{min(captures):.3f}-{max(captures):.3f}" if captures else "n/a",
                     f"{max(0.0, -worst['slack']):.3f}",
                     ns(min(downstream)) if downstream else "n/a",
                     ns(inputs[macro]) if macro else "n/a",
                     ns(min(holds)) if holds else "n/a"])
    return [f"Paths that keep their RTL, {mode}: setup at the slow corner, hold at the fast corner (ns)", "",
            rst_table(["Class", "Register", "Bits", "Worst slack", "Worst startpoint", "Launch clock",
                       "Capture clock", "Move to meet", "Setup after capture", "Setup at SRAM inputs",
                       "Hold at capture"], rows)]


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "pick":
        pick(sys.argv[2])
        return
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True,
                        help="out folder of a sign-off timing run: its netlist, parasitics and report.json")
    parser.add_argument("--config", default="signoff/demod8_150.toml", help="sign-off configuration with the modes")
    parser.add_argument("--constraints", help="folder that stands in for the SDCs' own folder, for trials")
    parser.add_argument("--out", default="build/t3/paths", help="folder for the sessions and tables")
    parser.add_argument("--top", default="demod8")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tables-only", action="store_true", help="read the sessions already in --out")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    found = modes(arguments.config, arguments.constraints)
    if not arguments.tables_only:
        lefs, libraries = kit()
        for mode, files, variables in found:
            for corner in CORNERS:
                session(mode, files, variables, corner, arguments, lefs, libraries)
    tables(arguments, [mode for mode, _, _ in found])


if __name__ == "__main__":
    main()
