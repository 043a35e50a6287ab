#!/usr/bin/env python3
"""Liberty timing models of the block per mode and corner, corrected to flat timing, and their context check."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW = os.path.join(ROOT, "flow")
TIMER = ["sta", "-no_splash", "-exit"]
MODES = ["func", "shift", "capture"]

# A corrected arc leaves the model this much tighter than flat timing at the
# interface's drivers and loads, so that it stays at or under flat timing at
# the probe's (tests/handoff_probe) too. With the slopes derated the tables
# are still off by up to 7.3 ps there, most on scan_in[5] of demod, whose
# long port net makes the writer's slew dependence weaker than flat timing's.
# On run n3's layout that made its hold 1.3 ps optimistic at sg13g2_buf_8
# with a guard of 6 ps, and its setup 15.2 ps under flat timing at
# sg13g2_buf_1 with 8 ps, so hold gets the larger guard. 1 ps of each guard
# is for the five decimals of the file.
GUARD_NS = {"setup": 0.006, "hold": 0.008}
# A model may read this much tighter than flat timing at the block's own port
# conditions. Held to 10 ps, the same bound as the hand-off views against
# sign-off.
TOLERANCE_NS = 0.010
# At the probe's drivers and loads the tables' own error adds to the guard,
# which can put a port 11.7 ps under flat timing.
PROBE_TOLERANCE_NS = 0.015
# A model's output slew may differ from flat timing's by this much either
# way. 5 ps at the next stage's input moves a kit cell's delay by at most
# 3.4 ps (0.67 ps per ps of slew below 0.5 ns, sg13g2_nor2b_1 at slow).
# The writer's transition tables are exact at their loads, but their first
# step runs from the port net alone to 23.4 fF, and a weak driver's slew bends
# inside it: sym_tag[1] of demod8_150, which a hold-repair delay cell drives,
# read 9 ps short at the interface's 20 fF on run n3's layout. So each
# output's transition tables get a breakpoint at the interface's load with
# flat timing's slew there.
SLEW_TOLERANCE_NS = 0.005
# The flat session must give sign-off's worst setup and hold within this.
SIGNOFF_NS = 0.010
CLOCKED = {"setup", "hold", "output setup", "output hold", "recovery", "removal"}


def run_session(command, environment, log, timeout=3600):
    try:
        done = subprocess.run(command, env=dict(os.environ, **environment), capture_output=True, text=True,
                              timeout=timeout, cwd=ROOT)
        output, status = done.stdout + done.stderr, done.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output, status = str(error), -1
    with open(log, "w") as channel:
        channel.write(output)
    errors = [line for line in output.splitlines() if re.match(r"\s*(\[?ERROR|Error)\b", line)]
    return status, errors


def run_all(jobs, count):
    faults = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, count)) as pool:
        futures = {pool.submit(run_session, *job[1:]): job[0] for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            label = futures[future]
            status, errors = future.result()
            print(f"model_timing: {label} ended with {status}", flush=True)
            if status != 0 or errors:
                faults.append(f"{label}: session ended with {status} {'; '.join(errors[:3])}")
    return faults


# Hand-off SDC

def sdc_statements(path):
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def braced_names(text):
    return re.findall(r"\[get_ports \{([^}]+)\}\]", text)


def read_handoff_sdc(path):
    """Clocks, case analysis, port budgets and bounded ports of a hand-off SDC."""
    found = {"clocks": {}, "uncertainty": [], "constant": {}, "budget": {}, "bound": set(), "derate": {},
             "load": {}}
    for line in sdc_statements(path):
        words = line.split()
        if words[0] == "set_load":
            for port in braced_names(line):
                found["load"][port] = float(re.search(r"-pin_load ([\d.eE+-]+)", line)[1])
        elif words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line)[1]
            found["clocks"][name] = {"line": line, "source": braced_names(line)}
        elif words[0] == "set_clock_uncertainty":
            found["uncertainty"].append(line)
        elif words[0] == "set_case_analysis":
            for port in braced_names(line):
                found["constant"][port] = words[1]
        elif words[0] in ("set_input_delay", "set_output_delay"):
            value = float(words[1])
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)[1]
            sides = [side for side in ("max", "min") if f" -{side} " in line] or ["max", "min"]
            for port in braced_names(line):
                entry = found["budget"].setdefault(port, {"direction": "input" if words[0] == "set_input_delay"
                                                          else "output", "clock": clock})
                if entry["clock"] != clock:
                    raise ValueError(f"{path}: {port} has budgets on {entry['clock']} and {clock}")
                entry.update({side: value for side in sides})
        elif words[0] == "set_max_delay":
            found["bound"].update(braced_names(line))
        elif words[0] == "set_timing_derate":
            side = re.fullmatch(r"set_timing_derate -(early|late) ([\d.]+)", line)
            if not side:
                raise ValueError(f"{path}: derate not read: {line}")
            found["derate"][side[1]] = float(side[2])
    return found


def chip_sdc(handoff, means, common, raw_budgets):
    """Constraints of the chip-like top: clocks propagated from its ports, budgets counted from the mean arrival."""
    if set(handoff["derate"]) != {"early", "late"}:
        raise ValueError(f"the hand-off SDC gives derates {handoff['derate']}, not early and late")
    lines = ["# Generated by scripts/model_timing.py from a hand-off SDC"]
    for clock in handoff["clocks"].values():
        lines.append(clock["line"])
    lines += handoff["uncertainty"]
    lines.append("set_propagated_clock [all_clocks]")
    for port, value in sorted(handoff["constant"].items()):
        lines.append(f"set_case_analysis {value} [get_ports {{{port}}}]")
    lines += common
    # The top's own cells, its port drivers, are derated as a chip derates
    # them; the block is not, since its derates are in the model's arcs.
    for side, value in sorted(handoff["derate"].items()):
        lines.append(f"set_timing_derate -{side} {value}")
        lines.append(f"set_timing_derate -cell_delay -cell_check -{side} 1.0 [get_cells u_block]")
    for port, budget in sorted(handoff["budget"].items()):
        # A budget counts from the mean arrival: later by it at an input, and
        # at an output the external delay is shorter by it.
        command = "set_input_delay" if budget["direction"] == "input" else "set_output_delay"
        offset = 0.0 if raw_budgets else means[budget["clock"]]
        offset = offset if budget["direction"] == "input" else -offset
        for side in ("max", "min"):
            if side in budget:
                lines.append(f"{command} {budget[side] + offset:.5f} -clock [get_clocks {{{budget['clock']}}}] "
                             f"-{side} -add_delay [get_ports {{{port}}}]")
    return "\n".join(lines) + "\n"


def common_ports(path):
    """The driving cell and load of every port, as the constraints set them."""
    return [line.strip() for line in open(path) if re.match(r"\s*(set_driving_cell|set_load)\b", line)]


# Session results

def read_results(path):
    found = {"worst": {}, "mean": {}, "ports": {}, "nets": {}, "clock_ports": set(), "slews": {}}
    if not os.path.isfile(path):
        raise ValueError(f"no results in {path}")
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "worst":
            found["worst"][words[1]] = float(words[2])
        elif words[0] == "mean":
            found["mean"][words[1]] = float(words[2])
        elif words[0] == "port" and words[2] == "clock":
            found["clock_ports"].add(words[1])
        elif words[0] == "port" and words[4] == "none":
            found["ports"].setdefault(words[1], [])
        elif words[0] == "port":
            name, direction, check = words[1:4]
            rest = words[4:]
            kind = " ".join(rest[:-4])
            slack, launch, capture, pin = rest[-4:]
            found["ports"].setdefault(name, []).append(
                {"direction": direction, "check": check, "kind": kind, "slack": float(slack),
                 "launch": launch, "capture": capture, "pin": pin})
        elif words[0] == "slew":
            found["slews"][words[1]] = dict(zip(("rise max", "fall max", "rise min", "fall min"),
                                                (float(value) for value in words[2:6])))
        elif words[0] == "net" and words[2] != "none":
            cells = []
            for item in words[3:]:
                pin, _, rest = item.partition("=")
                lib_pin, _, capacitance = rest.rpartition(":")
                cells.append((pin, lib_pin, float(capacitance)))
            found["nets"][words[1]] = {"wire": float(words[2]), "cells": cells}
    log = re.sub(r"\.txt$", ".log", path)
    if not os.path.isfile(log) or not re.search(r"^\w+: done$", open(log).read(), re.M):
        raise ValueError(f"the session of {path} did not finish (see {log})")
    return found


def clocked_slack(results, port, check, clock):
    values = [entry["slack"] for entry in results["ports"].get(port, [])
              if entry["check"] == check and entry["kind"] in CLOCKED and entry["capture"] == clock
              and entry["launch"] == clock]
    return min(values) if values else None


def unloaded(results, port):
    """A port whose net reaches no cell, such as an address bit that the block never reads."""
    net = results["nets"].get(port)
    return net is not None and not net["cells"]


def signoff_figures(path):
    content = json.load(open(path))
    if "worst_slack_ns" in content:
        return {tuple(key.split()): float(value) for key, value in content["worst_slack_ns"].items()}
    figures = content["figures"]
    found = {}
    for key, value in figures.items():
        named = re.match(r"(setup|hold)_slack_([a-z]+)_([a-z]+)_\w+_ns$", key)
        if named:
            check, mode, corner = named.groups()
            found[(mode, corner, check)] = float(value)
    return found


# Port groups

def compress(ports):
    buses = {}
    singles = []
    for port in ports:
        bit = re.match(r"(\w+)\[(\d+)\]$", port)
        if bit:
            buses.setdefault(bit[1], []).append(int(bit[2]))
        else:
            singles.append(port)
    names = singles + [f"{bus}[{max(bits)}:{min(bits)}]" for bus, bits in buses.items()]
    return " ".join(sorted(names))


def port_groups(handoff):
    groups = {}
    for port, budget in handoff["budget"].items():
        key = (budget["direction"], budget["clock"], budget.get("max"), budget.get("min"))
        groups.setdefault(key, []).append(port)
    named = []
    for (direction, clock, late, early), ports in sorted(groups.items(), key=lambda item: (item[0][0], item[0][1],
                                                                                       sorted(item[1])[0])):
        named.append({"name": compress(ports), "direction": direction, "clock": clock, "ports": sorted(ports),
                      "budget": f"{late}/{early}"})
    return named


def unclocked(handoff, netlist_ports, clock_ports):
    listed = []
    for port in sorted(netlist_ports):
        if port in handoff["budget"] or port in clock_ports:
            continue
        if port in handoff["constant"]:
            listed.append((port, f"held at {handoff['constant'][port]}"))
        elif port in handoff["bound"]:
            listed.append((port, "bound only"))
        else:
            listed.append((port, "unconstrained"))
    return listed


# Liberty

def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"no module {top} in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                module[1], re.M):
        if msb is None or msb == "":
            ports[name] = direction
        else:
            step = 1 if int(lsb) >= int(msb) else -1
            for bit in range(int(msb), int(lsb) + step, step):
                ports[f"{name}[{bit}]"] = direction
    return ports


class Liberty:
    """A written model as lines, with its pins and timing groups located."""

    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.pins = {}
        self.library = None
        stack = []
        for number, line in enumerate(self.lines):
            opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if opened:
                group = {"kind": opened[1], "name": opened[2], "start": number, "attributes": {}, "children": []}
                if stack:
                    stack[-1]["children"].append(group)
                stack.append(group)
                if group["kind"] == "library":
                    self.library = group["name"]
                if group["kind"] == "pin" and any(item["kind"] == "cell" for item in stack[:-1]):
                    self.pins[group["name"]] = group
            else:
                attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if attribute and stack:
                    stack[-1]["attributes"].setdefault(attribute[1], (attribute[2], number))
            if re.match(r"\s*\}\s*$", line) and stack:
                stack.pop()["end"] = number
        if not self.library or not self.pins:
            raise ValueError(f"{path}: no library or no pins read")
        self.templates = {}
        self.template_index = {}
        for number, line in enumerate(self.lines):
            opened = re.match(r"\s*lu_table_template\s*\(\s*(\w+)\s*\)", line)
            if opened:
                self.templates[opened[1]] = self.variables(number)
                self.template_index[opened[1]] = self.first_index(number)

    def variables(self, start):
        """The variables of the template that begins at a line, in the order of its indexes."""
        found = {}
        for line in self.lines[start + 1:]:
            if re.match(r"\s*\}", line):
                break
            named = re.match(r"\s*variable_(\d)\s*:\s*(\w+)", line)
            if named:
                found[int(named[1])] = named[2]
        return [found[axis] for axis in sorted(found)]

    def first_index(self, start):
        """The values of index_1 in the group that begins at a line, if it has one of its own."""
        depth = 0
        for line in self.lines[start:]:
            depth += line.count("{") - line.count("}")
            found = re.match(r'\s*index_1\s*\(\s*"([^"]*)"', line)
            if found and depth == 1:
                return [float(value) for value in found[1].split(",")]
            if depth <= 0 and "}" in line:
                break
        return None

    def set_at_load(self, group, kind, load, value):
        """Give a table of load alone a breakpoint at a load, with its value there."""
        tables = [table for table in group["children"] if table["kind"] == kind]
        for table in tables:
            if self.templates.get(table["name"]) != ["total_output_net_capacitance"]:
                raise ValueError(f"{self.path}: line {table['start'] + 1}: {kind} is no table of load alone")
            loads = self.first_index(table["start"]) or self.template_index.get(table["name"])
            numbers = [number for number in self.value_lines(group, (kind,)) if table["start"] < number < table["end"]]
            values = [float(text) for number in numbers for quoted in re.findall(r'"([^"]*)"', self.lines[number])
                      for text in quoted.split(",")]
            if not loads or len(loads) != len(values):
                raise ValueError(f"{self.path}: line {table['start'] + 1}: {kind} has no index of its values' size")
            points = dict(zip(loads, values))
            near = [point for point in points if abs(point - load) < 1e-6]
            points[near[0] if near else load] = value
            ordered = sorted(points.items())
            indent = re.match(r"\s*", self.lines[numbers[0]])[0]
            own_index = [number for number in range(table["start"] + 1, table["end"])
                         if re.match(r"\s*index_1\s*\(", self.lines[number])]
            replaced = [f'{indent}index_1("{",".join(f"{point:.7g}" for point, _ in ordered)}");',
                        f'{indent}values("{",".join(f"{level:.5f}" for _, level in ordered)}");']
            first = min(own_index + numbers)
            for number in sorted(own_index + numbers, reverse=True):
                del self.lines[number]
            self.lines[first:first] = replaced
            shift = len(replaced) - len(own_index) - len(numbers)
            self.renumber(first, shift)
        return len(tables)

    def renumber(self, after, shift):
        """Move every located line number beyond a changed line by the change in line count."""
        if shift == 0:
            return

        def move(group):
            for key in ("start", "end"):
                if group.get(key, -1) > after:
                    group[key] += shift
            for name, (text, number) in list(group["attributes"].items()):
                if number > after:
                    group["attributes"][name] = (text, number + shift)
            for child in group["children"]:
                move(child)
        roots = {id(pin): pin for pin in self.pins.values()}
        for pin in roots.values():
            move(pin)

    def direction(self, pin):
        return self.pins[pin]["attributes"].get("direction", ("",))[0]

    def timings(self, pin):
        return [child for child in self.pins[pin]["children"] if child["kind"] == "timing"]

    def value_lines(self, group, kinds):
        """Line numbers of the values of a timing group's tables, leaving out any index."""
        numbers = []
        for table in group["children"]:
            if table["kind"] not in kinds:
                continue
            inside = False
            for number in range(table["start"] + 1, table["end"]):
                inside = inside or re.match(r"\s*values\s*\(", self.lines[number]) is not None
                if inside:
                    numbers.append(number)
                    inside = ");" not in self.lines[number]
        return numbers

    def shift(self, group, tables, amount):
        for number in self.value_lines(group, tables):
            self.lines[number] = re.sub(r'"[^"]*"', lambda quoted: '"' + ",".join(
                f"{float(value) + amount:.5f}" for value in quoted[0].strip('"').split(",")) + '"',
                self.lines[number])

    def derate(self, group, kinds, factors):
        """Scale each table's change along each variable by that variable's factor, from its first index.

        factors maps a template variable to its factor; a table on any other
        variable is an error. The part of a change that belongs to neither
        variable alone is scaled by the larger or the smaller factor,
        whichever makes the table higher.
        """
        count = 0
        for table in group["children"]:
            if table["kind"] not in kinds or table["name"] == "scalar":
                continue
            variables = self.templates.get(table["name"])
            if not variables:
                raise ValueError(f"{self.path}: no template {table['name']}")
            unknown = [variable for variable in variables if variable not in factors]
            if unknown:
                raise ValueError(f"{self.path}: line {table['start'] + 1}: no derate for {' '.join(unknown)}")
            numbers = self.value_lines(group, (table["kind"],))
            numbers = [number for number in numbers if table["start"] < number < table["end"]]
            rows = [[float(value) for value in quoted.split(",")]
                    for number in numbers for quoted in re.findall(r'"([^"]*)"', self.lines[number])]
            if len(variables) == 1:
                first = factors[variables[0]]
                rows = [[row[0] + first * (value - row[0]) for value in row] for row in rows]
            else:
                first, second = factors[variables[0]], factors[variables[1]]
                origin = rows[0][0]
                scaled = []
                for row in rows:
                    line = []
                    for column, value in enumerate(row):
                        along_first = row[0] - origin
                        along_second = rows[0][column] - origin
                        rest = value - row[0] - rows[0][column] + origin
                        both = max(first, second) if rest > 0 else min(first, second)
                        line.append(origin + first * along_first + second * along_second + both * rest)
                    scaled.append(line)
                rows = scaled
            remaining = iter(rows)
            for number in numbers:
                self.lines[number] = re.sub(r'"[^"]*"', lambda quoted: '"' + ",".join(
                    f"{value:.5f}" for value in next(remaining)) + '"', self.lines[number])
            count += 1
        return count

    def table_values(self, group, kinds):
        return [[float(value) for value in quoted.split(",")]
                for number in self.value_lines(group, kinds) for quoted in re.findall(r'"([^"]*)"', self.lines[number])]

    def set_attribute(self, pin, name, value):
        found = self.pins[pin]["attributes"].get(name)
        if found is None:
            return False
        number = found[1]
        self.lines[number] = re.sub(r":\s*[^;]*;", f": {value};", self.lines[number])
        return True

    def set_range(self, pin, name, value):
        for number in range(self.pins[pin]["start"], self.pins[pin]["end"]):
            if re.match(rf"\s*{name}\s*\(", self.lines[number]):
                self.lines[number] = re.sub(r"\(.*\)", f"({value}, {value})", self.lines[number])

    def write(self, path, header, notes):
        inserts = sorted(notes.items(), reverse=True)
        for number, text in inserts:
            self.lines.insert(number + 1, text)
        first = 1 if self.lines[0].startswith("/*") else 0
        self.lines[first:first] = header
        with open(path, "w") as channel:
            channel.write("\n".join(self.lines))


def library_limits(paths):
    """Limits and direction of the kit's cell pins, {cell/pin: {key: value}}, and each library's defaults."""
    pins = {}
    defaults = {}
    for path in paths:
        text = open(path).read()
        library_defaults = {key: float(value) for key, value in
                            re.findall(r"default_(max_transition|max_capacitance)\s*:\s*([\d.eE+-]+)", text)}
        cells = [(match.start(), match[1]) for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text)]
        for index, (start, cell) in enumerate(cells):
            end = cells[index + 1][0] if index + 1 < len(cells) else len(text)
            body = text[start:end]
            defaults[cell] = library_defaults
            heads = [(match.start(), match[1]) for match in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', body)]
            for place, (at, pin) in enumerate(heads):
                stop = heads[place + 1][0] if place + 1 < len(heads) else len(body)
                chunk = body[at:stop]
                limits = {}
                for key in ("max_transition", "max_capacitance"):
                    value = re.search(rf"\b{key}\s*:\s*([\d.eE+-]+)", chunk)
                    if value:
                        limits[key] = float(value[1])
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", chunk)
                limits["direction"] = direction[1] if direction else None
                pins[f"{cell}/{pin}"] = limits
    return pins, defaults


def limit(pins, defaults, lib_pin, key):
    cell = lib_pin.split("/")[0]
    value = pins.get(lib_pin, {}).get(key)
    if value is None:
        value = defaults.get(cell, {}).get(key)
    return value


# Steps

class Level:
    def __init__(self, arguments):
        self.top = arguments.top
        self.module = arguments.module or arguments.top
        self.views = arguments.views
        self.work = arguments.work
        self.modes = arguments.mode or MODES
        self.corners = dict(corner.partition("=")[::2] for corner in arguments.corner)
        for corner, libraries in self.corners.items():
            if not libraries.split():
                sys.exit(f"ERROR: no Liberty given for corner {corner}")
        self.netlist = os.path.join(self.views, f"{self.top}.v")

    def spef(self, corner):
        return os.path.join(self.views, f"{self.top}_{corner}.spef")

    def sdc(self, mode):
        return os.path.join(self.views, f"{self.top}_{mode}.sdc")

    def flat_results(self, mode, corner):
        return os.path.join(self.work, "flat", f"{mode}_{corner}.txt")

    def pairs(self):
        return [(mode, corner) for mode in self.modes for corner in self.corners]


def step_raw(level, arguments):
    if not arguments.layout:
        sys.exit("ERROR: give --layout, the router's command line")
    missing = [name for name in ("TECH_LEF", "CELL_LEF", "MACRO_LEFS", "PLATFORM_DIR") if not os.environ.get(name)]
    if missing:
        sys.exit(f"ERROR: the kit's variables are not set: {' '.join(missing)}")
    sdc_folder = os.path.join(level.work, "sdc")
    raw = os.path.join(level.work, "raw")
    os.makedirs(sdc_folder, exist_ok=True)
    os.makedirs(raw, exist_ok=True)

    # The mode's constraints without a driving cell
    source = arguments.constraints
    common = [line for line in open(os.path.join(source, "common.sdc")) if not line.startswith("set_driving_cell ")]
    with open(os.path.join(sdc_folder, "common.sdc"), "w") as channel:
        channel.writelines(common)
    for mode in level.modes:
        text = open(os.path.join(source, f"{mode}.sdc")).read()
        with open(os.path.join(sdc_folder, f"{mode}.sdc"), "w") as channel:
            channel.write(text)
    for name in os.listdir(sdc_folder):
        if "driving_cell" in open(os.path.join(sdc_folder, name)).read():
            sys.exit(f"ERROR: {name} in {sdc_folder} still sets a driving cell")

    jobs = []
    for mode, corner in level.pairs():
        name = f"{level.top}_{mode}_{corner}"
        environment = {"CORNER_LIBS": level.corners[corner], "DEF": arguments.layout_def, "SPEF": level.spef(corner),
                       "SDC": os.path.join(sdc_folder, f"{mode}.sdc"), "LIBRARY_NAME": name, "CELL": level.module,
                       "LIBERTY": os.path.join(raw, f"{name}.lib"), "THREADS": str(arguments.threads),
                       "FLOW_DIR": FLOW}
        command = shlex.split(arguments.layout) + [os.path.join(FLOW, "handoff_model.tcl")]
        jobs.append((f"raw {mode} {corner}", command, environment, os.path.join(raw, f"{mode}_{corner}.log")))
    faults = run_all(jobs, arguments.jobs)
    for mode, corner in level.pairs():
        if not os.path.isfile(os.path.join(raw, f"{level.top}_{mode}_{corner}.lib")):
            faults.append(f"raw {mode} {corner}: no model written")
    return faults


def step_flat(level, arguments):
    folder = os.path.join(level.work, "flat")
    os.makedirs(folder, exist_ok=True)
    jobs = []
    for mode, corner in level.pairs():
        environment = {"LIBERTY": level.corners[corner], "NETLIST": level.netlist, "TOP": level.module,
                       "SDC": level.sdc(mode), "SPEF": level.spef(corner),
                       "OUT": level.flat_results(mode, corner), "SIGNOFF_SDC_DIR": arguments.signoff_sdc,
                       "PORT_CONDITIONS": arguments.conditions or ""}
        jobs.append((f"flat {mode} {corner}", TIMER + [os.path.join(FLOW, "handoff_flat.tcl")], environment,
                     os.path.join(folder, f"{mode}_{corner}.log")))
    return run_all(jobs, arguments.jobs)


def context_sessions(level, arguments, models, pattern, tag, raw_budgets=False, swap_mode=None, swap_corner=None):
    """The chip-like top with each model; returns {(mode, corner): results} and faults."""
    folder = os.path.join(level.work, "context", tag)
    os.makedirs(folder, exist_ok=True)
    chip = os.path.join(level.work, "chip.v")
    done = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "model_top.py"), level.netlist,
                           "--top", level.module, "--out", chip], capture_output=True, text=True)
    if done.returncode:
        return {}, [f"chip top: {done.stdout}{done.stderr}"]
    common = common_ports(arguments.conditions or os.path.join(arguments.constraints, "common.sdc"))
    jobs = []
    faults = []
    for mode, corner in level.pairs():
        for suffix in (".txt", ".log"):
            if os.path.isfile(os.path.join(folder, f"{mode}_{corner}{suffix}")):
                os.remove(os.path.join(folder, f"{mode}_{corner}{suffix}"))
        model = os.path.join(models, pattern.format(top=level.top, mode=swap_mode or mode, corner=swap_corner or corner))
        if not os.path.isfile(model):
            faults.append(f"{mode} {corner}: no model {model}")
            continue
        try:
            flat = read_results(level.flat_results(mode, corner))
            handoff = read_handoff_sdc(level.sdc(mode))
            constraints = chip_sdc(handoff, flat["mean"], common, raw_budgets)
        except (OSError, ValueError) as error:
            faults.append(f"{mode} {corner}: {error}")
            continue
        sdc = os.path.join(folder, f"{mode}_{corner}.sdc")
        with open(sdc, "w") as channel:
            channel.write(constraints)
        environment = {"LIBERTY": level.corners[corner], "MODEL": model, "NETLIST": chip,
                       "TOP": f"{level.module}_chip", "SDC": sdc, "OUT": os.path.join(folder, f"{mode}_{corner}.txt"),
                       "SHOW_PORT": arguments.show_port or ""}
        jobs.append((f"context {tag} {mode} {corner}", TIMER + [os.path.join(FLOW, "model_context.tcl")],
                     environment, os.path.join(folder, f"{mode}_{corner}.log")))
    faults += run_all(jobs, arguments.jobs)
    found = {}
    for mode, corner in level.pairs():
        path = os.path.join(folder, f"{mode}_{corner}.txt")
        try:
            found[(mode, corner)] = read_results(path)
        except (OSError, ValueError) as error:
            faults.append(f"{mode} {corner}: {error}")
    return found, faults


def set_pins(liberty, flat, netlist, libraries, label, log):
    """Pin capacitance and limits as laid out: the port net's load, and what its cells allow."""
    faults = []
    limits_pins, limits_defaults = library_limits(libraries)
    for port in sorted(netlist):
        net = flat["nets"].get(port)
        if port not in liberty.pins or net is None:
            faults.append(f"{label}: {port} has no pin in the model or no net in the layout")
            continue
        if unloaded(flat, port):
            liberty.set_attribute(port, "capacitance", f"{net['wire']:.6f}")
            continue
        if netlist[port] == "input":
            loads = [cell for cell in net["cells"]]
            capacitance = net["wire"] + sum(cell[2] for cell in loads)
            transitions = [limit(limits_pins, limits_defaults, cell[1], "max_transition") for cell in loads]
            if None in transitions or not transitions:
                faults.append(f"{label}: {port}: no max_transition for the cells on its net")
                continue
            before = liberty.pins[port]["attributes"].get("capacitance", ("?",))[0]
            for attribute in ("capacitance", "rise_capacitance", "fall_capacitance"):
                liberty.set_attribute(port, attribute, f"{capacitance:.6f}")
            for attribute in ("rise_capacitance_range", "fall_capacitance_range"):
                liberty.set_range(port, attribute, f"{capacitance:.6f}")
            liberty.set_attribute(port, "max_transition", f"{min(transitions):.5f}")
            log.append((port, "capacitance", float(before), capacitance, None))
        else:
            drivers = [cell for cell in net["cells"] if limits_pins.get(cell[1], {}).get("direction") == "output"]
            others = [cell for cell in net["cells"] if cell not in drivers]
            if len(drivers) != 1:
                faults.append(f"{label}: {port}: {len(drivers)} drivers found on its net")
                continue
            driver_limit = limit(limits_pins, limits_defaults, drivers[0][1], "max_capacitance")
            driver_slew = limit(limits_pins, limits_defaults, drivers[0][1], "max_transition")
            if driver_limit is None:
                faults.append(f"{label}: {port}: no max_capacitance for {drivers[0][1]}")
                continue
            room = driver_limit - net["wire"] - sum(cell[2] for cell in others)
            before = liberty.pins[port]["attributes"].get("max_capacitance", ("?",))[0]
            liberty.set_attribute(port, "max_capacitance", f"{room:.5f}")
            if driver_slew is not None:
                liberty.set_attribute(port, "max_transition", f"{driver_slew:.5f}")
            log.append((port, "max_capacitance", float(before), room, None))
    return faults


def derate_slopes(liberty, derate):
    """The slew and load dependence of every clocked arc, derated as flat timing derates the paths behind it.

    An input's setup constraint grows with its data path, which flat timing
    derates late. It shrinks as the clock pin's slew delays the capture
    register, which is early, while the budget's reference register moves
    late, so the clock slope carries both derates. Hold is the mirror image.
    At an output the launch and the budget's reference sit on the same clock
    tree and are derated alike, so only the load slope is derated, late in
    the plain group and early in the group with an sdf_cond. The timer
    derates no slew, so transition tables are not derated here.
    """
    if set(derate) != {"early", "late"}:
        raise ValueError(f"the hand-off SDC gives derates {derate}, not early and late")
    early, late = derate["early"], derate["late"]
    count = 0
    for pin in liberty.pins:
        for group in liberty.timings(pin):
            kind = group["attributes"].get("timing_type", ("combinational",))[0]
            if kind.startswith(("setup_", "recovery_")):
                factors = {"related_pin_transition": early - (late - 1), "constrained_pin_transition": late}
                tables = ("rise_constraint", "fall_constraint")
            elif kind.startswith(("hold_", "removal_")):
                factors = {"related_pin_transition": late + (1 - early), "constrained_pin_transition": early}
                tables = ("rise_constraint", "fall_constraint")
            elif kind in ("rising_edge", "falling_edge"):
                side = early if "sdf_cond" in group["attributes"] else late
                factors = {"input_net_transition": 1.0, "total_output_net_capacitance": side}
                tables = ("cell_rise", "cell_fall")
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                raise ValueError(f"{pin}: timing group {kind} at line {group['start'] + 1} has no derate rule")
            count += liberty.derate(group, tables, factors)
    return count


def step_correct(level, arguments):
    raw = os.path.join(level.work, "raw")
    pinned = os.path.join(level.work, "pinned")
    os.makedirs(pinned, exist_ok=True)
    os.makedirs(arguments.out, exist_ok=True)
    faults = []
    netlist = netlist_ports(level.netlist, level.module)
    pin_log = {}

    # The writer's model with the layout's pins, timed in the chip-like top
    for mode, corner in level.pairs():
        name = f"{level.top}_{mode}_{corner}"
        try:
            flat = read_results(level.flat_results(mode, corner))
            liberty = Liberty(os.path.join(raw, f"{name}.lib"))
        except (OSError, ValueError) as error:
            faults.append(f"{mode} {corner}: {error}")
            continue
        pin_log[(mode, corner)] = []
        faults += set_pins(liberty, flat, netlist, level.corners[corner].split(), f"{mode} {corner}",
                           pin_log[(mode, corner)])
        liberty.write(os.path.join(pinned, f"{name}.lib"), [], {})
    if faults:
        return faults

    # The slopes derated as flat timing derates them, then timed in the top
    base, tag = pinned, "pinned"
    slopes = {pair: "as written" for pair in level.pairs()}
    if arguments.slopes == "derated":
        base, tag = os.path.join(level.work, "derated"), "derated"
        os.makedirs(base, exist_ok=True)
        for mode, corner in level.pairs():
            name = f"{level.top}_{mode}_{corner}"
            try:
                liberty = Liberty(os.path.join(pinned, f"{name}.lib"))
                derate = read_handoff_sdc(level.sdc(mode))["derate"]
                count = derate_slopes(liberty, derate)
            except (OSError, ValueError) as error:
                faults.append(f"{mode} {corner}: slopes not derated: {error}")
                continue
            liberty.write(os.path.join(base, f"{name}.lib"), [], {})
            slopes[(mode, corner)] = f"derated in {count} tables, early {derate['early']} and late {derate['late']}"
    if faults:
        return faults
    sessions, faults = context_sessions(level, arguments, base, "{top}_{mode}_{corner}.lib", tag)
    if faults:
        return faults

    layout_sha = hashlib.sha256(open(arguments.layout_def, "rb").read()).hexdigest()
    for mode, corner in level.pairs():
        name = f"{level.top}_{mode}_{corner}"
        handoff = read_handoff_sdc(level.sdc(mode))
        flat = read_results(level.flat_results(mode, corner))
        model_results = sessions[(mode, corner)]
        liberty = Liberty(os.path.join(base, f"{name}.lib"))
        clock_ports = {port for clock in handoff["clocks"].values() for port in clock["source"]}
        notes = {}
        log = list(pin_log[(mode, corner)])

        # Arcs, shifted per port so that the model's slack equals flat slack
        for port, budget in sorted(handoff["budget"].items()):
            clock = budget["clock"]
            related = handoff["clocks"][clock]["source"][0]
            if port not in liberty.pins:
                faults.append(f"{mode} {corner}: {port} is no pin of the written model")
                continue
            if unloaded(flat, port):
                notes[liberty.pins[port]["start"]] = "      /* reaches no cell inside the block, so has no check */"
                continue
            for check in ("setup", "hold"):
                if check == "setup" and "max" not in budget or check == "hold" and "min" not in budget:
                    continue
                reference = clocked_slack(flat, port, check, clock)
                written = clocked_slack(model_results, port, check, clock)
                if reference is None or written is None:
                    faults.append(f"{mode} {corner}: {port} {check} has no clocked check "
                                  f"({'flat' if reference is None else 'model'})")
                    continue
                change = written - reference + GUARD_NS[check]
                groups = [group for group in liberty.timings(port)
                          if group["attributes"].get("related_pin", ("",))[0] == related]
                if budget["direction"] == "input":
                    types = ("setup_", "recovery_") if check == "setup" else ("hold_", "removal_")
                    chosen = [group for group in groups
                              if group["attributes"].get("timing_type", ("",))[0].startswith(types)]
                    tables = ("rise_constraint", "fall_constraint")
                    amount = change
                else:
                    early = check == "hold"
                    chosen = [group for group in groups
                              if group["attributes"].get("timing_type", ("",))[0] in ("rising_edge", "falling_edge")
                              and ("sdf_cond" in group["attributes"]) == early]
                    tables = ("cell_rise", "cell_fall")
                    amount = -change if early else change
                if not chosen:
                    faults.append(f"{mode} {corner}: {port} has no {check} arc on {related} in the written model")
                    continue
                for group in chosen:
                    liberty.shift(group, tables, amount)
                log.append((port, check, reference, written, amount))

            # Output slews, the late arcs to flat timing's max and the early ones to its min
            if budget["direction"] != "output":
                continue
            if port not in handoff["load"]:
                faults.append(f"{mode} {corner}: {port} has no load in the hand-off SDC")
                continue
            pin_capacitance = float(liberty.pins[port]["attributes"].get("capacitance", ("0",))[0])
            load = handoff["load"][port] + pin_capacitance
            ours = flat["slews"].get(port)
            theirs = model_results["slews"].get(port)
            if not ours or not theirs:
                faults.append(f"{mode} {corner}: {port}: no slew {'in flat timing' if not ours else 'with the model'}")
                continue
            for group in liberty.timings(port):
                if group["attributes"].get("related_pin", ("",))[0] != related \
                        or group["attributes"].get("timing_type", ("",))[0] not in ("rising_edge", "falling_edge"):
                    continue
                bound = "min" if "sdf_cond" in group["attributes"] else "max"
                for edge in ("rise", "fall"):
                    amount = ours[f"{edge} {bound}"] - theirs[f"{edge} {bound}"]
                    try:
                        liberty.set_at_load(group, f"{edge}_transition", load, ours[f"{edge} {bound}"])
                    except ValueError as error:
                        faults.append(f"{mode} {corner}: {port}: {error}")
                        continue
                    log.append((port, f"{edge} {bound} slew", ours[f"{edge} {bound}"], theirs[f"{edge} {bound}"],
                                amount))

        # Early arcs must stay below the late ones, or the timer takes the wrong one
        for port in liberty.pins:
            for related in {group["attributes"].get("related_pin", ("",))[0] for group in liberty.timings(port)}:
                arcs = [group for group in liberty.timings(port)
                        if group["attributes"].get("related_pin", ("",))[0] == related
                        and group["attributes"].get("timing_type", ("",))[0] in ("rising_edge", "falling_edge")]
                early = [group for group in arcs if "sdf_cond" in group["attributes"]]
                late = [group for group in arcs if "sdf_cond" not in group["attributes"]]
                for kinds in (("cell_rise",), ("cell_fall",)):
                    for low, high in zip(early, late):
                        for row_low, row_high in zip(liberty.table_values(low, kinds), liberty.table_values(high, kinds)):
                            if any(a > b + 1e-9 for a, b in zip(row_low, row_high)):
                                faults.append(f"{mode} {corner}: {port} early {kinds[0]} above late after correction")

        # Pins that carry no clocked check in this mode
        for port, reason in unclocked(handoff, netlist, clock_ports):
            if port in liberty.pins:
                if reason.startswith("held"):
                    text = f"{reason} by case analysis in {mode} mode"
                elif reason == "bound only":
                    text = f"no clocked check in {mode} mode (a set_max_delay bound); arcs as written, not corrected"
                else:
                    text = f"not constrained in {mode} mode; arcs as written, not corrected"
                notes[liberty.pins[port]["start"]] = f"      /* {text} */"

        header = model_header(level, mode, corner, layout_sha, flat, handoff, netlist, clock_ports, log,
                              slopes[(mode, corner)])
        liberty.write(os.path.join(arguments.out, f"{name}.timing.lib"), header, notes)
        with open(os.path.join(arguments.out, f"{name}.corrections.txt"), "w") as channel:
            channel.write(f"# Generated by scripts/model_timing.py: corrections of {name}\n")
            channel.write(f"slopes {slopes[(mode, corner)]}\n")
            for port, what, reference, written, amount in log:
                if amount is None:
                    channel.write(f"{port} {what} written {reference:.6f} layout {written:.6f}\n")
                else:
                    channel.write(f"{port} {what} flat {reference:+.5f} written {written:+.5f} shift {amount:+.5f}\n")
        print(f"model_timing: {name}.timing.lib written", flush=True)
    return faults


def model_header(level, mode, corner, layout_sha, flat, handoff, netlist, clock_ports, log, slopes):
    constants = " ".join(f"{port}={value}" for port, value in sorted(handoff["constant"].items()))
    bounded = [port for port, reason in unclocked(handoff, netlist, clock_ports) if reason == "bound only"]
    means = ", ".join(f"{clock} {flat['mean'][clock]:.3f} ns" for clock in sorted(handoff["clocks"])
                      if clock in flat["mean"])
    shifts = [entry[4] for entry in log if entry[4] is not None and not entry[1].endswith("slew")]
    slews = [entry[4] for entry in log if entry[4] is not None and entry[1].endswith("slew")]
    lines = [
        f"Generated by scripts/model_timing.py from the timer's model of {level.top} in {mode} mode at the {corner}",
        "corner, with the arcs of each clocked port shifted to the slack of flat timing on the hand-off",
        "netlist, SPEF and SDC, and the pins' capacitance and limits taken from the layout.",
        f"Layout: final DEF, sha256 {layout_sha}.",
        f"Mean register arrival of each clock in this mode and corner: {means}.",
        "The port budgets count from that arrival. With the clocks propagated from the block's pins,",
        "an input delay is the budget plus the mean arrival of its clock, an output delay the budget less it.",
        f"Held by case analysis: {constants or 'none'}.",
        "The 5% early and late derates are in the arcs: apply no timing derate to this cell.",
        f"Slew and load dependence of the clocked arcs: {slopes}.",
        f"Output transition tables given a breakpoint at the interface's load with flat timing's slew, "
        f"{min(slews, default=0):+.4f} to {max(slews, default=0):+.4f} ns from the writer's.",
        f"Arcs shifted by {min(shifts, default=0):+.3f} to {max(shifts, default=0):+.3f} ns. Early clock-to-output "
        "stands in the groups with an sdf_cond.",
        "Left out: every path inside the block, and the set_max_delay -ignore_clock_latency bounds on the",
        f"crossings and on {compress(bounded) or 'no port'}, whose arcs are as written and not corrected.",
        "The writer leaves out exceptions given with -through or -to, so the hold false paths and bounds",
        "to outputs without a budget are not in the model either.",
    ]
    return ["/*"] + [f" * {line}" for line in lines] + [" */"]


def step_check(level, arguments):
    faults = []
    try:
        reference = signoff_figures(arguments.report)
    except (OSError, ValueError, KeyError) as error:
        return [f"no sign-off figures read from {arguments.report}: {error!r}"]
    sessions, session_faults = context_sessions(level, arguments, arguments.models, arguments.pattern, arguments.tag,
                                                arguments.raw_budgets, arguments.model_mode, arguments.model_corner)
    faults += session_faults
    netlist = netlist_ports(level.netlist, level.module)
    rows = []
    signoff_rows = []
    slew_rows = []
    for mode, corner in level.pairs():
        try:
            flat = read_results(level.flat_results(mode, corner))
            handoff = read_handoff_sdc(level.sdc(mode))
        except (OSError, ValueError) as error:
            faults.append(f"{mode} {corner}: {error}")
            continue

        # The flat session against sign-off, which timed the interface's own
        # drivers and loads only
        for check in ("setup", "hold") if not arguments.conditions else ():
            ours = flat["worst"].get(check)
            theirs = reference.get((mode, corner, check))
            signoff_rows.append((mode, corner, check, ours, theirs))
            if ours is None or theirs is None:
                faults.append(f"{mode} {corner} {check}: no worst slack (flat {ours}, sign-off {theirs})")
            elif abs(ours - theirs) > SIGNOFF_NS:
                faults.append(f"{mode} {corner} {check}: flat {ours:+.4f} ns, sign-off {theirs:+.4f} ns")

        # The model's pins against the netlist's ports
        model = os.path.join(arguments.models, arguments.pattern.format(
            top=level.top, mode=arguments.model_mode or mode, corner=arguments.model_corner or corner))
        try:
            liberty = Liberty(model)
            if liberty.library != f"{level.top}_{mode}_{corner}":
                faults.append(f"{mode} {corner}: model's library is {liberty.library}")
            pins = {pin: liberty.direction(pin) for pin in liberty.pins}
            if pins != netlist:
                faults.append(f"{mode} {corner}: model pins differ from the netlist's ports: "
                              f"{sorted(set(pins.items()) ^ set(netlist.items()))[:6]}")
        except (OSError, ValueError) as error:
            faults.append(f"{mode} {corner}: {error}")

        results = sessions.get((mode, corner))
        for group in port_groups(handoff):
            for check, side in (("setup", "max"), ("hold", "min")):
                flat_values = []
                model_values = []
                for port in group["ports"]:
                    if side not in handoff["budget"][port]:
                        continue
                    if unloaded(flat, port):
                        continue
                    ours = clocked_slack(flat, port, check, group["clock"])
                    theirs = clocked_slack(results, port, check, group["clock"]) if results else None
                    if ours is None:
                        faults.append(f"{mode} {corner}: {port} {check}: no clocked check in flat timing")
                        continue
                    flat_values.append(ours)
                    if theirs is None:
                        faults.append(f"{mode} {corner}: {port} {check}: no clocked check with the model")
                        continue
                    model_values.append(theirs)
                    if theirs > ours + 1e-6:
                        faults.append(f"{mode} {corner}: {port} {check}: model {theirs:+.4f} ns is optimistic "
                                      f"against flat {ours:+.4f} ns")
                    elif ours - theirs > (PROBE_TOLERANCE_NS if arguments.conditions else TOLERANCE_NS):
                        faults.append(f"{mode} {corner}: {port} {check}: model {theirs:+.4f} ns is "
                                      f"{ours - theirs:.4f} ns under flat {ours:+.4f} ns")
                if flat_values:
                    rows.append((mode, corner, group, check, min(flat_values),
                                 min(model_values) if len(model_values) == len(flat_values) else None))

        # Output slews, which the next stage sees
        differences = []
        for port, budget in sorted(handoff["budget"].items()):
            if budget["direction"] != "output" or unloaded(flat, port):
                continue
            ours = flat["slews"].get(port)
            theirs = results["slews"].get(port) if results else None
            if not ours or not theirs:
                faults.append(f"{mode} {corner}: {port}: no slew {'in flat timing' if not ours else 'with the model'}")
                continue
            for edge, value in ours.items():
                difference = theirs[edge] - value
                differences.append(difference)
                if abs(difference) > SLEW_TOLERANCE_NS:
                    faults.append(f"{mode} {corner}: {port} {edge} slew: model {theirs[edge]:.4f} ns, "
                                  f"flat {value:.4f} ns")
        if differences:
            slew_rows.append((mode, corner, min(differences), max(differences), len(differences)))
    for mode, corner, check, ours, theirs in signoff_rows:
        print(f"{level.top} {mode} {corner} worst {check}: flat {'none' if ours is None else f'{ours:+.4f}'}, "
              f"sign-off {'none' if theirs is None else f'{theirs:+.4f}'}")
    print_table(level, rows, arguments)
    for mode, corner, low, high, count in slew_rows:
        print(f"{level.top} {mode} {corner} output slew: model less flat from {low:+.4f} to {high:+.4f} ns "
              f"over {count} figures")
    for mode in level.modes:
        try:
            handoff = read_handoff_sdc(level.sdc(mode))
            clock_ports = {port for clock in handoff["clocks"].values() for port in clock["source"]}
            listed = unclocked(handoff, netlist, clock_ports)
        except (OSError, ValueError) as error:
            faults.append(f"{mode}: {error}")
            continue
        try:
            flat = read_results(level.flat_results(mode, next(iter(level.corners))))
            listed += [(port, "reaching no cell") for port in sorted(handoff["budget"]) if unloaded(flat, port)]
        except (OSError, ValueError) as error:
            faults.append(f"{mode}: {error}")
        for reason in sorted({reason for _, reason in listed}):
            print(f"{level.top} {mode}: no clocked check, {reason}: "
                  f"{compress([port for port, why in listed if why == reason])}")
    return faults


def print_table(level, rows, arguments):
    lines = [f"{'level':7} {'mode':8} {'corner':6} {'group':46} {'clock':8} {'check':5} {'flat':>8} {'model':>8} "
             f"{'diff':>8}"]
    for mode, corner, group, check, flat, model in rows:
        label = f"{group['direction'][:3]} {group['name']}"
        model_text = "missing" if model is None else f"{model:+.4f}"
        change = "" if model is None else f"{model - flat:+.4f}"
        lines.append(f"{level.top:7} {mode:8} {corner:6} {label:46} {group['clock']:8} {check:5} {flat:+8.4f} "
                     f"{model_text:>8} {change:>8}")
    table = "\n".join(lines) + "\n"
    os.makedirs(os.path.join(level.work, "check"), exist_ok=True)
    with open(os.path.join(level.work, "check", f"{arguments.tag}.txt"), "w") as channel:
        channel.write(table)
    print(table, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["raw", "flat", "correct", "check"],
                        help="raw: the writer's models; flat: flat timing of the hand-off views; correct: the models "
                             "shifted to flat timing; check: every model in the chip-like top against flat timing")
    parser.add_argument("--top", required=True, help="the level, which names the hand-off files and the model's library")
    parser.add_argument("--module", help="the netlist's top module, which is the model's cell (default: the level)")
    parser.add_argument("--views", required=True, help="hand-off folder: TOP.v, TOP_CORNER.spef, TOP_MODE.sdc")
    parser.add_argument("--work", required=True, help="folder for sessions, logs and raw models")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIBERTY FILES")
    parser.add_argument("--mode", action="append", choices=MODES, help="default: every mode")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=2, help="threads of each router session")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"))
    parser.add_argument("--layout", help="raw: the router's command line")
    parser.add_argument("--def", dest="layout_def", help="raw, correct: the final DEF")
    parser.add_argument("--signoff-sdc", default=os.environ.get("SIGNOFF_SDC_DIR", "/opt/signoff"))
    parser.add_argument("--out", help="correct: folder for the corrected models")
    parser.add_argument("--report", help="check: report.json of the sign-off run of this layout, or its slacks file")
    parser.add_argument("--models", help="check: folder of the models")
    parser.add_argument("--pattern", default="{top}_{mode}_{corner}.timing.lib", help="check: model file names")
    parser.add_argument("--tag", default="check", help="check: name of its session folder")
    parser.add_argument("--model-mode", choices=MODES, help="check: use this mode's model for every mode")
    parser.add_argument("--model-corner", help="check: use this corner's model for every corner")
    parser.add_argument("--raw-budgets", action="store_true", help="check: budgets without the mean arrival")
    parser.add_argument("--conditions", help="flat, check: a probe at other port drivers and loads, a file of "
                        "set_driving_cell and set_load lines that replace the constraints' own; the flat "
                        "timing is then not held to sign-off")
    parser.add_argument("--slopes", choices=["derated", "written"], default="derated",
                        help="correct: derate the tables' slew and load dependence as flat timing does, or keep "
                        "the writer's, which makes the models optimistic away from the interface's drivers and loads")
    parser.add_argument("--show-port", help="report the early and late paths of this port in each model session")
    arguments = parser.parse_args()

    level = Level(arguments)
    os.makedirs(level.work, exist_ok=True)
    needed = {"raw": ["layout_def"], "correct": ["layout_def", "out"], "check": ["report", "models"]}
    for name in needed.get(arguments.step, []):
        if not getattr(arguments, name):
            sys.exit(f"ERROR: {arguments.step} needs --{name.replace('_', '-').replace('layout-def', 'def')}")
    step = {"raw": step_raw, "flat": step_flat, "correct": step_correct, "check": step_check}[arguments.step]
    faults = step(level, arguments)
    for fault in faults:
        print(f"ERROR: {fault}", file=sys.stderr)
    print(f"model_timing: {arguments.step} {level.top}: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
