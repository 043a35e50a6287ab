#!/usr/bin/env python3
"""Checks of the hand-off views against each other and the RTL's top module."""

import argparse
import json
import os
import re
import subprocess
import sys

SIGNAL_LAYERS = {"Metal2", "Metal3"}
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CORNERS = [("slow", 1.08, 125.0), ("typ", 1.20, 25.0), ("fast", 1.32, -40.0)]
SLEW = 0.1  # ns, at the clock and data pins, for the printed figures
LOAD = 0.02  # pF on the output, as the constraints set it
TIMER = ["sta", "-no_splash", "-exit"]
SDC_SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc_load.tcl")

faults = []


def bits(direction, msb, lsb, name):
    if msb is None:
        return {name: direction}
    step = 1 if int(lsb) >= int(msb) else -1
    return {f"{name}[{i}]": direction for i in range(int(msb), int(lsb) + step, step)}


def rtl_ports(path, top):
    text = open(path).read()
    header = re.search(rf"module\s+{top}\b.*?\)\s*\(\s*(.*?)\);", text, re.S)
    if not header:
        sys.exit(f"ERROR: no module {top} in {path}")
    ports = {}
    pattern = r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for direction, msb, lsb, name in re.findall(pattern, header.group(1)):
        ports.update(bits(direction, msb or None, lsb, name))
    return ports


def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"ERROR: no module {top} in {path}")
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;"
    for direction, msb, lsb, name in re.findall(pattern, module.group(1), re.M):
        ports.update(bits(direction, msb or None, lsb, name))
    if not ports:
        sys.exit(f"ERROR: no ports of {top} read from {path}")
    return ports


def compare(view, expected, found, against):
    for name, direction in sorted(expected.items()):
        if name not in found:
            faults.append(f"{view}: port {name} missing")
        elif found[name] != direction:
            faults.append(f"{view}: port {name} is {found[name]}, not {direction}")
    for name in sorted(set(found) - set(expected)):
        faults.append(f"{view}: {name} is no port of {against}")


# LEF and DEF

def read_lef(path):
    """Macro name, size and pins (direction, use, set of layer and rectangle in um)."""
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"ERROR: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"ERROR: no SIZE in {path}")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        shapes = set()
        layer = None
        for line in pin.splitlines():
            named = re.match(r"\s+LAYER (\S+) ;", line)
            if named:
                layer = named.group(1)
            rect = re.match(r"\s+RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect and layer:
                shapes.add((layer,) + tuple(round(float(v), 3) for v in rect.groups()))
        pins[name] = {"direction": direction.group(1) if direction else "NONE",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return macro.group(1), float(size.group(1)), float(size.group(2)), body, pins


def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def read_def(path):
    """Design name, die box and pins (direction, use, set of layer and rectangle in um)."""
    design = units = die = None
    pins = {}
    pin = None
    pending = []
    inside = False
    with open(path) as lines:
        for line in lines:
            if not inside:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(v) for v in re.findall(r"-?\d+", line)]
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                pin = {"direction": "NONE", "use": "SIGNAL", "shapes": set()}
                pins[words[1]] = pin
                pending = []
            if pin is None:
                continue
            for key in ("DIRECTION", "USE"):
                if key in words:
                    pin[key.lower()] = words[words.index(key) + 1]
            if "LAYER" in words:
                numbers = [int(v) for v in re.findall(r"-?\d+", line.split("LAYER", 1)[1])]
                pending.append((words[words.index("LAYER") + 1], numbers[-4:]))
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if placed:
                x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                for layer, (x0, y0, x1, y1) in pending:
                    ax, ay = orient(x0, y0, orientation)
                    bx, by = orient(x1, y1, orientation)
                    box = (min(ax, bx) + x - die[0], min(ay, by) + y - die[1],
                           max(ax, bx) + x - die[0], max(ay, by) + y - die[1])
                    pin["shapes"].add((layer,) + tuple(round(v / units, 3) for v in box))
                pending = []
    if not (design and units and die and len(die) == 4):
        sys.exit(f"ERROR: no DESIGN, UNITS or DIEAREA read from {path}")
    if not inside:
        sys.exit(f"ERROR: no PINS in {path}")
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    return design, width, height, pins


def sides(shapes, width, height):
    found = set()
    for _, x0, y0, x1, y1 in shapes:
        found.update(side for side, touches in (("west", x0 <= 0), ("south", y0 <= 0),
                                               ("east", x1 >= width), ("north", y1 >= height)) if touches)
    return "+".join(sorted(found)) or "inside"


def check_pins(lef, def_path):
    """LEF pins against the DEF: names, directions, uses, sides and shapes."""
    before = len(faults)
    macro, width, height, _, lef_pins = read_lef(lef)
    design, die_width, die_height, def_pins = read_def(def_path)
    if macro != design:
        faults.append(f"LEF/DEF: LEF macro {macro}, DEF design {design}")
    if abs(width - die_width) > 1e-3 or abs(height - die_height) > 1e-3:
        faults.append(f"LEF/DEF: LEF size {width} x {height}, DEF die {die_width} x {die_height}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"LEF/DEF: {name} missing in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"LEF/DEF: {name} is no pin of the DEF")
    for name in sorted(set(def_pins) & set(lef_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                faults.append(f"LEF/DEF: {name} {key} {ours[key]} in the LEF, {theirs[key]} in the DEF")
        if not theirs["shapes"]:
            faults.append(f"LEF/DEF: {name} has no shape in the DEF")
        if theirs["use"] not in ("POWER", "GROUND"):
            lef_side = sides(ours["shapes"], width, height)
            def_side = sides(theirs["shapes"], die_width, die_height)
            if lef_side != def_side:
                faults.append(f"LEF/DEF: {name} on the {lef_side} edge in the LEF, {def_side} in the DEF")
        if ours["shapes"] != theirs["shapes"]:
            moved = sorted(ours["shapes"] ^ theirs["shapes"])[:2]
            faults.append(f"LEF/DEF: {name} shapes differ, e.g. {moved}")
    signals = sum(1 for pin in def_pins.values() if pin["use"] not in ("POWER", "GROUND"))
    verdict = "each with its side and shapes" if len(faults) == before else f"{len(faults) - before} faults"
    return f"{len(def_pins)} pins of the DEF against the LEF ({signals} signal), {verdict}"


def check_lef(path, ports, top):
    """Layers, edges, supplies and obstructions of the abstract, and its ports against the RTL."""
    _, width, height, body, pins = read_lef(path)
    found = {}
    for name, pin in pins.items():
        layers = {shape[0] for shape in pin["shapes"]}
        if name in ("VDD", "VSS"):
            wanted = "POWER" if name == "VDD" else "GROUND"
            if pin["use"] != wanted:
                faults.append(f"LEF: {name} is not USE {wanted}")
            if layers != {SUPPLY_LAYER}:
                faults.append(f"LEF: {name} on {sorted(layers)}, not {SUPPLY_LAYER} alone")
            continue
        found[name] = pin["direction"].lower()
        if not layers or not layers <= SIGNAL_LAYERS:
            faults.append(f"LEF: {name} on {sorted(layers)}, not Metal2 or Metal3")
        elif sides(pin["shapes"], width, height) == "inside":
            faults.append(f"LEF: {name} does not touch the die's edge")
    for supply in ("VDD", "VSS"):
        if supply not in pins:
            faults.append(f"LEF: no supply pin {supply}")
    compare("LEF", ports, found, top)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    blocked = {}
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            named = re.match(r"\s+LAYER (\S+) ;", line)
            if named:
                layer = named.group(1)
            rect = re.match(r"\s+RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect and layer:
                blocked.setdefault(layer, []).append(tuple(map(float, rect.groups())))
    for layer in BLOCKED_LAYERS:
        if (0.0, 0.0, width, height) not in blocked.get(layer, []):
            faults.append(f"LEF: {layer} not obstructed over the whole die")
    supplies = check_supply_layer(blocked.get(SUPPLY_LAYER, []), pins, width, height)
    return len(found), supplies


def check_supply_layer(obstructions, pins, width, height):
    """The supply layer's obstructions and supply pin shapes cover the die without overlap."""
    def nanometres(rect):
        return tuple(round(v * 1000) for v in rect)

    def microns(cell):
        return "(" + " ".join(f"{v / 1000:g}" for v in cell) + ")"

    die = (0, 0) + nanometres((width, height))
    blocks = [nanometres(rect) for rect in obstructions]
    openings = [(name, nanometres(shape[1:])) for name in ("VDD", "VSS") if name in pins
                for shape in sorted(pins[name]["shapes"]) if shape[0] == SUPPLY_LAYER]
    if not blocks:
        faults.append(f"LEF: {SUPPLY_LAYER} has no obstruction")
        return f"{SUPPLY_LAYER} not obstructed"
    for block in blocks:
        if block[0] < die[0] or block[1] < die[1] or block[2] > die[2] or block[3] > die[3]:
            faults.append(f"LEF: {SUPPLY_LAYER} obstruction {microns(block)} reaches outside the die")

    # Cells of the grid of every rectangle edge, each tested at its centre
    shapes = blocks + [shape for _, shape in openings]
    xs = sorted({v for shape in shapes for v in (shape[0], shape[2]) if die[0] < v < die[2]} | {die[0], die[2]})
    ys = sorted({v for shape in shapes for v in (shape[1], shape[3]) if die[1] < v < die[3]} | {die[1], die[3]})
    open_area, open_cell = 0, None
    covered = {}
    blocked_area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = x0 + x1, y0 + y1
            area = (x1 - x0) * (y1 - y0)
            blocked = any(2 * a < cx < 2 * c and 2 * b < cy < 2 * d for a, b, c, d in blocks)
            pin = next((name for name, (a, b, c, d) in openings if 2 * a < cx < 2 * c and 2 * b < cy < 2 * d), None)
            if blocked:
                blocked_area += area
                if pin:
                    total, cell = covered.get(pin, (0, (x0, y0, x1, y1)))
                    covered[pin] = (total + area, cell)
            elif not pin:
                open_area += area
                open_cell = open_cell or (x0, y0, x1, y1)
    if open_cell:
        faults.append(f"LEF: {SUPPLY_LAYER} neither obstructed nor a supply pin over {open_area / 1e6:.3f} um2, "
                      f"e.g. {microns(open_cell)}")
    for name, (area, cell) in sorted(covered.items()):
        faults.append(f"LEF: {SUPPLY_LAYER} obstruction covers {name} over {area / 1e6:.3f} um2, e.g. {microns(cell)}")
    share = 100 * blocked_area / (die[2] * die[3])
    rectangles = f"{len(blocks)} rectangle{'s' * (len(blocks) != 1)}"
    return (f"{SUPPLY_LAYER} obstructed by {rectangles} over {blocked_area / 1e6:,.3f} um2 "
            f"({share:.2f}% of the die), {len(openings)} supply pin shapes")


# Liberty

def groups(text, keyword):
    """(name, body) of each group 'keyword(name) { ... }' at any depth."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*{{", text):
        depth, at = 1, match.end()
        while depth and at < len(text):
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
        found.append((match.group(1), text[match.end():at - 1]))
    return found


def numbers(text):
    return [float(v) for v in re.split(r"[,\s\\\"]+", text) if v]


def interpolate(axis, values, at):
    if len(axis) == 1:
        return 0, 0, 0.0
    i = max(0, min(len(axis) - 2, sum(1 for a in axis if a <= at) - 1))
    return i, i + 1, (at - axis[i]) / (axis[i + 1] - axis[i])


def lookup(table, templates):
    """Value of a table at SLEW for transitions and LOAD for capacitance."""
    template, body = table
    variables, axes = templates[template]
    axes = dict(axes)
    for index in (1, 2):
        own = re.search(rf"index_{index}\s*\(\s*\"([^\"]*)\"", body)
        if own:
            axes[index] = numbers(own.group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    points = [LOAD if "capacitance" in variables.get(i, "") else SLEW for i in (1, 2)]
    rows = axes.get(1, [0.0])
    cols = axes.get(2, [0.0])
    i0, i1, fi = interpolate(rows, values, points[0])
    j0, j1, fj = interpolate(cols, values, points[1])
    n = len(cols)

    def at(i, j):
        return values[i * n + j]

    low = at(i0, j0) + (at(i0, j1) - at(i0, j0)) * fj
    high = at(i1, j0) + (at(i1, j1) - at(i1, j0)) * fj
    return low + (high - low) * fi


def read_liberty(path):
    """Text, cells and the pins of the first cell with their directions."""
    text = open(path).read()
    cells = groups(text, "cell")
    if not cells:
        sys.exit(f"ERROR: no cell in {path}")
    body = cells[0][1]
    direction_of_bus = {}
    for _, bus in groups(body, "bus"):
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", bus, re.M)
        for name, _ in groups(bus, "pin"):
            direction_of_bus[name] = direction.group(1) if direction else "none"
    pins = {}
    for name, pin in groups(body, "pin"):
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", pin, re.M)
        pins[name] = (direction.group(1) if direction else direction_of_bus.get(name, "none"), pin)
    return text, cells, pins


def check_liberty_ports(path, netlist, top):
    """Pins of the Liberty model against the netlist's ports, bit by bit."""
    _, cells, pins = read_liberty(path)
    if cells[0][0] != top:
        faults.append(f"{os.path.basename(path)}: cell {cells[0][0]}, not {top}")
    compare(f"{os.path.basename(path)} against the netlist", netlist,
            {name: direction for name, (direction, _) in pins.items()}, f"the netlist's {top}")
    return len(pins)


def check_liberty(path, corner, voltage, temperature, ports, top):
    text, cells, pins = read_liberty(path)
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        variables = {int(i): v for i, v in re.findall(r"variable_(\d)\s*:\s*(\w+)", body)}
        axes = {int(i): numbers(v) for i, v in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", body)}
        templates[name] = (variables, axes)
    for key, wanted in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        value = re.search(rf"{key}\s*:\s*([-\d.]+)", text)
        if not value or abs(float(value.group(1)) - wanted) > 1e-6:
            faults.append(f"{corner} Liberty: {key} is {value.group(1) if value else 'missing'}, not {wanted}")
    if [name for name, _ in cells] != [top]:
        faults.append(f"{corner} Liberty: cells {[name for name, _ in cells]}, not {top} alone")
        return None, None
    compare(f"{corner} Liberty", ports, {name: d for name, (d, _) in pins.items()}, top)

    def worst(pin, timing_type, tables):
        best = None
        for _, timing in groups(pins.get(pin, ("", ""))[1], "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not kind or kind.group(1) != timing_type or "sdf_cond" in timing:
                continue
            for table in tables:
                for template, table_body in groups(timing, table):
                    value = lookup((template, table_body), templates)
                    best = value if best is None else max(best, value)
        return best

    clock_to_output = worst("sym_valid", "rising_edge", ("cell_rise", "cell_fall"))
    setup = worst("fe_data[0]", "setup_rising", ("rise_constraint", "fall_constraint"))
    if clock_to_output is None or setup is None:
        faults.append(f"{corner} Liberty: no clock-to-output of sym_valid or no setup of fe_data[0]")
    return clock_to_output, setup


# SDC in the timer

def check_sdc(netlist, top, sdc, corner, liberty, log):
    """One SDC read with the netlist at one corner: no warning, error or unmatched query."""
    environment = dict(os.environ, NETLIST=netlist, TOP=top, SDC=sdc, LIBERTY=liberty)
    try:
        run = subprocess.run(TIMER + [SDC_SESSION], env=environment, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        faults.append(f"{os.path.basename(sdc)} at {corner}: the timer did not run ({error})")
        return None
    output = run.stdout + run.stderr
    with open(log, "w") as channel:
        channel.write(output)
    name = os.path.basename(sdc)
    for line in output.splitlines():
        if re.match(r"(Warning|Error)\b", line) or "not found" in line or line.startswith("handoff: unmatched") \
                or line.startswith("handoff: error"):
            faults.append(f"{name} at {corner}: {line.strip()}")
    summary = re.search(r"^handoff: \S+ read, (\d+) queries, (\d+) unmatched$", output, re.M)
    if run.returncode != 0 or not summary:
        faults.append(f"{name} at {corner}: the timer session ended with {run.returncode} and no summary (see {log})")
        return None
    return int(summary.group(1))


def design_periods(path):
    """Period of each clock port in a level's design file."""
    found = {}
    for clock in json.load(open(path))["clocks"]:
        found.setdefault(clock["port"], []).append(float(clock["period_ns"]))
    return found


def check_periods(sdc, periods, design):
    """Every clock of one SDC at the period that the design file gives its port."""
    name = os.path.basename(sdc)
    text = open(sdc).read().replace("\\\n", " ")
    clocks = [line.strip() for line in text.splitlines() if line.lstrip().startswith("create_clock")]
    if not clocks:
        faults.append(f"{name}: no create_clock")
    read = []
    for line in clocks:
        period = re.search(r"\s-period\s+([\d.]+)\s", line)
        ports = re.findall(r"\[get_ports \{?([^\s{}\]]+)\}?\]", line)
        if not period or len(ports) != 1:
            faults.append(f"{name}: clock not read: {line}")
            continue
        port, value = ports[0], float(period[1])
        wanted = periods.get(port, [])
        if len(wanted) != 1:
            faults.append(f"{name}: {port} has {len(wanted)} periods in {design}, not one")
        elif abs(value - wanted[0]) > 5e-5:
            faults.append(f"{name}: {port} at {value:g} ns in the SDC, {wanted[0]:g} ns in {design}")
        else:
            read.append(f"{port} {value:g} ns")
    return read


# Commands

def views(arguments):
    top = arguments.top
    ports = rtl_ports(arguments.rtl, top)
    if not ports:
        sys.exit(f"ERROR: no ports read from {arguments.rtl}")
    pins, supplies = check_lef(arguments.lef, ports, top)
    placed = check_pins(arguments.lef, arguments.def_file)
    netlist = netlist_ports(arguments.netlist, top)
    compare("netlist", ports, netlist, top)
    figures = []
    for (corner, voltage, temperature), path in zip(CORNERS, arguments.liberty):
        figures.append(check_liberty(path, corner, voltage, temperature, ports, top))
        check_liberty_ports(path, netlist, top)
    outputs = [c for c, _ in figures]
    if None not in outputs and not outputs[0] > outputs[1] > outputs[2]:
        faults.append("Liberty: clock-to-output of sym_valid not slowest at slow and fastest at fast: "
                      + ", ".join(f"{c[0]} {o:.3f}" for c, o in zip(CORNERS, outputs)))
    print(f"handoff: {len(ports)} ports of {top}, {pins} signal pins in the LEF, netlist and models alike")
    print(f"handoff: {placed}")
    print(f"handoff: Metal1 to Metal5 obstructed over the whole die, {supplies}")
    for (corner, voltage, temperature), (output, setup) in zip(CORNERS, figures):
        if output is not None and setup is not None:
            print(f"handoff: {corner} {voltage:.2f} V {temperature:g} C: sym_valid clock-to-output "
                  f"{output:.3f} ns, fe_data[0] setup {setup:.3f} ns (slews {SLEW} ns, load {LOAD} pF)")


def lef(arguments):
    netlist = netlist_ports(arguments.netlist, arguments.top)
    before = len(faults)
    pins, supplies = check_lef(arguments.lef, netlist, arguments.top)
    count = len(faults) - before
    verdict = f"{count} fault{'s' * (count != 1)}" if count else "no fault"
    print(f"handoff: {pins} signal pins in the LEF against {len(netlist)} ports of the netlist, {supplies}, {verdict}")


def pins(arguments):
    print(f"handoff: {check_pins(arguments.lef, arguments.def_file)}")


def ports(arguments):
    netlist = netlist_ports(arguments.netlist, arguments.top)
    for path in arguments.liberty:
        before = len(faults)
        count = check_liberty_ports(path, netlist, arguments.top)
        verdict = "alike" if len(faults) == before else f"{len(faults) - before} faults"
        print(f"handoff: {os.path.basename(path)}: {count} pins against {len(netlist)} ports of the netlist, {verdict}")


def sdc(arguments):
    os.makedirs(arguments.logs, exist_ok=True)
    periods = design_periods(arguments.design) if arguments.design else None
    for path in arguments.sdc:
        if periods is not None:
            before = len(faults)
            read = check_periods(path, periods, arguments.design)
            if len(faults) == before:
                print(f"handoff: {os.path.basename(path)}: {', '.join(read)}, as in {arguments.design}")
        for corner_files in arguments.corner:
            corner, _, liberty = corner_files.partition("=")
            if not liberty.split():
                sys.exit(f"ERROR: no Liberty given for corner {corner}")
            log = os.path.join(arguments.logs, f"{os.path.splitext(os.path.basename(path))[0]}_{corner}.log")
            before = len(faults)
            queries = check_sdc(arguments.netlist, arguments.top, path, corner, liberty, log)
            if queries is not None and len(faults) == before:
                print(f"handoff: {os.path.basename(path)} at {corner}: {queries} queries, each matched")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    every = commands.add_parser("views", help="every check of the hand-off views but the SDC")
    every.add_argument("--top", default="demod")
    every.add_argument("rtl")
    every.add_argument("lef")
    every.add_argument("def_file", metavar="def")
    every.add_argument("netlist")
    every.add_argument("liberty", nargs=3, metavar="LIB", help="slow, typical and fast")
    every.set_defaults(run=views)
    abstract = commands.add_parser("lef", help="the LEF's layers, supplies and obstructions against the netlist")
    abstract.add_argument("--top", default="demod")
    abstract.add_argument("netlist")
    abstract.add_argument("lef")
    abstract.set_defaults(run=lef)
    placed = commands.add_parser("pins", help="LEF pins and their sides against the DEF")
    placed.add_argument("lef")
    placed.add_argument("def_file", metavar="def")
    placed.set_defaults(run=pins)
    model = commands.add_parser("ports", help="Liberty pins against the netlist's ports")
    model.add_argument("--top", default="demod")
    model.add_argument("netlist")
    model.add_argument("liberty", nargs="+")
    model.set_defaults(run=ports)
    constraints = commands.add_parser("sdc", help="each SDC read in the timer with the netlist at each corner")
    constraints.add_argument("--top", default="demod")
    constraints.add_argument("--corner", action="append", required=True, metavar="NAME=LIBERTY FILES")
    constraints.add_argument("--logs", required=True)
    constraints.add_argument("--design", help="the level's design file, whose period each clock must have")
    constraints.add_argument("netlist")
    constraints.add_argument("sdc", nargs="+")
    constraints.set_defaults(run=sdc)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        faults.append(f"could not read the views: {error!r}")
    for fault in faults:
        print(f"ERROR: {fault}", file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
