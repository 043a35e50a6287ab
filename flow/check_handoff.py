"""Checks of the hand-off views against the ports of the RTL's top module.

    python3 flow/check_handoff.py RTL_TOP LEF NETLIST SLOW.lib TYP.lib FAST.lib

LEF: every port with its direction, nothing more; signal pins on Metal2 or
Metal3 and touching the die's edge; VDD and VSS on TopMetal1 alone; whole-die
obstructions on Metal1 to Metal5. Netlist and Liberty: every port with its
direction. Liberty: the corner's voltage and temperature, and the clock-to-output
of sym_valid slowest at slow and fastest at fast. Prints one line for each
corner, with that clock-to-output and the setup of fe_data[0], and exits 1 on
any fault or a file that can't be read.
"""

import re
import sys

SIGNAL_LAYERS = {"Metal2", "Metal3"}
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CORNERS = [("slow", 1.08, 125.0), ("typ", 1.20, 25.0), ("fast", 1.32, -40.0)]
SLEW = 0.1  # ns, at the clock and data pins, for the printed figures
LOAD = 0.02  # pF on the output, as the constraints set it

faults = []


def bits(direction, msb, lsb, name):
    if msb is None:
        return {name: direction}
    step = 1 if int(lsb) >= int(msb) else -1
    return {f"{name}[{i}]": direction for i in range(int(msb), int(lsb) + step, step)}


def rtl_ports(path):
    text = open(path).read()
    header = re.search(r"module\s+demod\b.*?\)\s*\(\s*(.*?)\);", text, re.S)
    if not header:
        sys.exit(f"ERROR: no module demod in {path}")
    ports = {}
    pattern = r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for direction, msb, lsb, name in re.findall(pattern, header.group(1)):
        ports.update(bits(direction, msb or None, lsb, name))
    return ports


def netlist_ports(path):
    text = open(path).read()
    module = re.search(r"^module\s+demod\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"ERROR: no module demod in {path}")
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;"
    for direction, msb, lsb, name in re.findall(pattern, module.group(1), re.M):
        ports.update(bits(direction, msb or None, lsb, name))
    return ports


def compare(view, expected, found):
    for name, direction in sorted(expected.items()):
        if name not in found:
            faults.append(f"{view}: port {name} missing")
        elif found[name] != direction:
            faults.append(f"{view}: port {name} is {found[name]}, not {direction}")
    for name in sorted(set(found) - set(expected)):
        faults.append(f"{view}: {name} is no port of demod")


def check_lef(path, ports):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        faults.append(f"LEF: no SIZE in {path}")
        return
    width, height = float(size.group(1)), float(size.group(2))
    found = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        layers = set(re.findall(r"^\s+LAYER (\S+) ;", body, re.M))
        rects = [tuple(map(float, r)) for r in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)]
        if name in ("VDD", "VSS"):
            wanted = "POWER" if name == "VDD" else "GROUND"
            if not use or use.group(1) != wanted:
                faults.append(f"LEF: {name} is not USE {wanted}")
            if layers != {SUPPLY_LAYER} or not rects:
                faults.append(f"LEF: {name} on {sorted(layers)}, not {SUPPLY_LAYER} alone")
            continue
        found[name] = direction.group(1).lower() if direction else "none"
        if not rects or not layers or not layers <= SIGNAL_LAYERS:
            faults.append(f"LEF: {name} on {sorted(layers)}, not Metal2 or Metal3")
        elif not any(x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height for x0, y0, x1, y1 in rects):
            faults.append(f"LEF: {name} does not touch the die's edge")
    for supply in ("VDD", "VSS"):
        if not re.search(rf"^  PIN {supply}\n", text, re.M):
            faults.append(f"LEF: no supply pin {supply}")
    compare("LEF", ports, found)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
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
    return len(found)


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


def check_liberty(path, corner, voltage, temperature, ports):
    text = open(path).read()
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        variables = {int(i): v for i, v in re.findall(r"variable_(\d)\s*:\s*(\w+)", body)}
        axes = {int(i): numbers(v) for i, v in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", body)}
        templates[name] = (variables, axes)
    for key, wanted in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        value = re.search(rf"{key}\s*:\s*([-\d.]+)", text)
        if not value or abs(float(value.group(1)) - wanted) > 1e-6:
            faults.append(f"{corner} Liberty: {key} is {value.group(1) if value else 'missing'}, not {wanted}")
    cells = groups(text, "cell")
    if [name for name, _ in cells] != ["demod"]:
        faults.append(f"{corner} Liberty: cells {[name for name, _ in cells]}, not demod alone")
        return None, None
    body = cells[0][1]
    pins = {}
    for name, pin in groups(body, "pin"):
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", pin, re.M)
        pins[name] = (direction.group(1) if direction else "none", pin)
    compare(f"{corner} Liberty", ports, {name: d for name, (d, _) in pins.items()})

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


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    rtl, lef, netlist, *libraries = sys.argv[1:]
    ports = rtl_ports(rtl)
    if not ports:
        sys.exit(f"ERROR: no ports read from {rtl}")
    pins = check_lef(lef, ports)
    compare("netlist", ports, netlist_ports(netlist))
    figures = []
    for (corner, voltage, temperature), path in zip(CORNERS, libraries):
        figures.append(check_liberty(path, corner, voltage, temperature, ports))
    outputs = [c for c, _ in figures]
    if None not in outputs and not outputs[0] > outputs[1] > outputs[2]:
        faults.append("Liberty: clock-to-output of sym_valid not slowest at slow and fastest at fast: "
                      + ", ".join(f"{c[0]} {o:.3f}" for c, o in zip(CORNERS, outputs)))
    print(f"handoff: {len(ports)} ports of demod, {pins} signal pins in the LEF")
    for (corner, voltage, temperature), (output, setup) in zip(CORNERS, figures):
        if output is not None and setup is not None:
            print(f"handoff: {corner} {voltage:.2f} V {temperature:g} C: sym_valid clock-to-output "
                  f"{output:.3f} ns, fe_data[0] setup {setup:.3f} ns (slews {SLEW} ns, load {LOAD} pF)")
    for fault in faults:
        print(f"ERROR: {fault}", file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
