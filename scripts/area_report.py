#!/usr/bin/env python3
# Standard-cell area by unit and by cell class, from a DEF or a Verilog netlist
import argparse, collections, json, os, re, sys

UNITS_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "area_units.tsv")

CLASSES = [
    "scan flops", "plain flops", "clock gates", "clock muxes", "combinational", "repair logic",
    "clock tree", "port buffers", "repair buffers", "hold cells", "tie cells", "antenna cells",
]
APART = ["fill", "decap", "taps", "macros"]


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Kit views
def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReportError(f"no LEF {path}")
        master = None
        pin = None
        properties = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO" and master is None:
                master = {"name": words[1], "class": "", "size": None, "pins": {}}
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                if master["size"] is None:
                    raise ReportError(f"{path}: macro {master['name']} has no SIZE")
                masters[master["name"]] = master
                master = None
            elif words[0] == "CLASS" and pin is None and not master["class"]:
                master["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE" and pin is None:
                # Sizes go to integer nanometres so that every sum below is exact.
                master["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
                master["pins"].setdefault(pin, {"direction": "", "use": "SIGNAL"})
            elif pin is not None and words[0] == "DIRECTION":
                master["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                master["pins"][pin]["use"] = words[1]
            elif pin is not None and words[0] == "END" and len(words) > 1 and re.sub(r"\[\d+\]$", "", words[1]) == pin:
                pin = None
        if master is not None:
            raise ReportError(f"{path}: macro {master['name']} is not closed")
    if not masters:
        raise ReportError("the LEF files define no macro")
    return masters


def pin_side(master, pin):
    entry = master["pins"].get(re.sub(r"\[\d+\]$", "", pin))
    if entry is None:
        raise ReportError(f"{master['name']} has no pin {pin} in its LEF")
    if entry["use"] in ("POWER", "GROUND"):
        return None
    if entry["direction"].startswith("OUTPUT"):
        return "out"
    if entry["direction"] in ("INPUT", "INOUT"):
        return "in"
    raise ReportError(f"{master['name']} pin {pin} has no direction in its LEF")


# Design
class Design:
    def __init__(self, source, kind):
        self.source = source
        self.kind = kind
        self.instances = {}
        self.pins = {}
        self.connections = collections.defaultdict(list)
        self.aliases = []

    def add_instance(self, name, master):
        if name in self.instances:
            raise ReportError(f"{self.source}: instance {name} appears twice")
        self.instances[name] = master

    def connect(self, net, instance, pin):
        self.connections[net].append((instance, pin))


def read_def(path):
    design = Design(path, "def")
    section = None
    declared = {}
    seen = set()
    net = None
    in_terms = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                declared[section] = int(words[1])
                seen.add(section)
                count = 0
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if count != declared[section]:
                    raise ReportError(f"{path}: {section} declares {declared[section]} entries and holds {count}")
                section = None
                net = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    if len(words) < 3:
                        raise ReportError(f"{path}:{number}: component line not understood: {line.strip()}")
                    design.add_instance(plain(words[1]), words[2])
                    count += 1
                elif words[0] != "+" and words[0] != ";":
                    raise ReportError(f"{path}:{number}: component line not understood: {line.strip()}")
            elif section == "PINS":
                if words[0] == "-":
                    count += 1
                    net = plain(words[4]) if len(words) > 4 and words[2:4] == ["+", "NET"] else None
                    name = plain(words[1])
                    if net is None:
                        raise ReportError(f"{path}:{number}: pin line not understood: {line.strip()}")
                    design.pins[name] = {"net": net, "direction": ""}
                    current_pin = name
                if "DIRECTION" in words:
                    design.pins[current_pin]["direction"] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    count += 1
                    net = plain(words[1])
                    words = words[2:]
                    in_terms = True
                if in_terms:
                    position = 0
                    while position < len(words):
                        word = words[position]
                        if word == "(":
                            if position + 3 >= len(words) or words[position + 3] != ")":
                                raise ReportError(f"{path}:{number}: net connection not understood: {line.strip()}")
                            owner, pin = plain(words[position + 1]), plain(words[position + 2])
                            if owner != "PIN":
                                design.connect(net, owner, pin)
                            position += 4
                        elif word in ("+", ";"):
                            in_terms = False
                            break
                        else:
                            raise ReportError(f"{path}:{number}: net connection not understood: {line.strip()}")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in seen:
            raise ReportError(f"{path}: no {name} section")
    if section is not None:
        raise ReportError(f"{path}: section {section} is not closed")
    for name, pin in design.pins.items():
        if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
            raise ReportError(f"{path}: pin {name} has no direction")
    return design


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]|\S")


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    design = Design(path, "verilog")
    widths = {}
    modules = 0
    position = 0

    def statement_end(start):
        end = start
        while tokens[end] != ";":
            end += 1
        return end

    def bits(expression):
        # A connection as a list of single-bit nets, most significant first
        result = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in ("{", "}", ","):
                index += 1
            elif "'" in token:
                result.append(None)
                index += 1
            elif index + 3 < len(expression) and expression[index + 1] == "[" and expression[index + 3] == "]":
                result.append(f"{plain(token)}[{expression[index + 2]}]")
                index += 4
            elif index + 1 < len(expression) and expression[index + 1] == "[":
                raise ReportError(f"{path}: part select in a connection is not read: {' '.join(expression)}")
            else:
                name = plain(token)
                if name in widths:
                    high, low = widths[name]
                    step = -1 if high >= low else 1
                    result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                else:
                    result.append(name)
                index += 1
        return result

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            modules += 1
            position = statement_end(position) + 1
        elif token == "endmodule":
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = statement_end(position)
            words = tokens[position + 1:end]
            vector = None
            if words and words[0] == "[":
                vector = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                name = plain(word)
                if vector:
                    widths[name] = vector
                if token != "wire":
                    names = [f"{name}[{bit}]" for bit in range(min(vector), max(vector) + 1)] if vector else [name]
                    for bit in names:
                        design.pins[bit] = {"net": bit, "direction": token.upper()}
            position = end + 1
        elif token == "assign":
            end = statement_end(position)
            equals = tokens.index("=", position)
            left, right = bits(tokens[position + 1:equals]), bits(tokens[equals + 1:end])
            if len(left) != len(right):
                raise ReportError(f"{path}: assign of unequal widths: {' '.join(tokens[position:end])}")
            design.aliases.extend(pair for pair in zip(left, right) if None not in pair)
            position = end + 1
        elif re.match(r"[A-Za-z_\\]", token) and position + 2 < len(tokens) and tokens[position + 2] == "(":
            master, name = token, plain(tokens[position + 1])
            design.add_instance(name, master)
            position += 3
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ReportError(f"{path}: instance {name}: only named connections are read")
                pin = tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise ReportError(f"{path}: instance {name}: connection of {pin} not understood")
                depth = 1
                cursor = position + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(tokens[cursor], 0)
                    cursor += 1
                expression = tokens[position + 3:cursor - 1]
                nets = bits(expression)
                for offset, net in enumerate(nets):
                    if net is not None:
                        bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - offset}]"
                        design.connect(net, name, bit)
                position = cursor
            if tokens[position + 1] != ";":
                raise ReportError(f"{path}: instance {name} is not closed")
            position += 2
        else:
            raise ReportError(f"{path}: statement not understood near: {' '.join(tokens[position:position + 8])}")
    if modules != 1:
        raise ReportError(f"{path}: {modules} modules; a flat netlist of one module is read")
    return design


# Units and classes
def read_units(path):
    units = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            raise ReportError(f"{path}:{number}: not a unit and a pattern")
        units.append((fields[0], re.compile(fields[1])))
    return units


def unit_by_name(units, name):
    for unit, pattern in units:
        if pattern.match(name):
            return unit
    return None


def classify(name, master):
    kind = master["class"]
    cell = master["name"]
    if kind.startswith("BLOCK") or kind.startswith("RING") or kind.startswith("PAD"):
        return "macros"
    if kind.startswith("CORE SPACER") or kind.startswith("CORE DECAP") or kind.startswith("CORE WELLTAP"):
        if "decap" in cell:
            return "decap"
        return "taps" if "WELLTAP" in kind else "fill"
    if kind.startswith("CORE ANTENNACELL") or "antenna" in cell:
        return "antenna cells"
    if re.match(r"sg13g2_tie(hi|lo)", cell):
        return "tie cells"
    if re.match(r"sg13g2_sdf", cell):
        return "scan flops"
    if re.match(r"sg13g2_(dfr|dfb|dl[hl]r?q?_)", cell):
        return "plain flops"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "clock gates"
    # The scan clock's own trunk, branches and delays keep the names that the
    # test clock stage gives them, and the clock port buffers start the trees.
    if re.match(r"clkbuf_|clkload|scan_clk_|(clk_core|clk_fe|pclk)_port\d*$", name):
        return "clock tree"
    if re.match(r"hold\d+$", name) or re.match(r"sg13g2_dlygate", cell):
        return "hold cells"
    if re.search(r"(^|\.)u_\w*mux\.u_cell$", name):
        return "clock muxes"
    if re.match(r"(input|output)\d+$|\w+_port\d*$", name):
        return "port buffers"
    if re.match(r"(rebuffer|split|wire|fanout|load_slew|max_cap|max_length)\d+$", name):
        return "repair buffers"
    if re.match(r"(remap|clone)\d+$", name):
        return "repair logic"
    if re.match(r"_\d+_$", name) or "." in name:
        return "combinational"
    return None


def fixed_unit(cell_class):
    return cell_class in ("scan flops", "plain flops", "clock gates", "macros")


def analyse(design, masters, units):
    unknown = sorted({master for master in design.instances.values() if master not in masters})
    if unknown:
        raise ReportError(f"{design.source}: masters missing from the LEF files: {', '.join(unknown[:10])}")

    cells = {}
    unclassified = []
    for name, cell in design.instances.items():
        master = masters[cell]
        cell_class = classify(name, master)
        if cell_class is None:
            unclassified.append(f"{name} ({cell})")
        width, height = master["size"]
        cells[name] = {"master": cell, "class": cell_class, "area": width * height}
    if unclassified:
        raise ReportError(f"{design.source}: {len(unclassified)} instances fit no cell class, such as "
                          + ", ".join(unclassified[:10]))

    # Connectivity
    # Nets joined by an assign of the netlist count as one.
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for target, origin in design.aliases:
        a, b = root(target), root(origin)
        if a != b:
            parent[a] = b
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for net, terms in design.connections.items():
        net = root(net)
        for instance, pin in terms:
            if instance not in cells:
                raise ReportError(f"{design.source}: net {net} connects {instance}, which is no instance")
            side = pin_side(masters[cells[instance]["master"]], pin)
            if side == "out":
                drivers[net].append(instance)
            elif side == "in":
                loads[net].append(instance)
    fanin = collections.defaultdict(list)
    fanout = collections.defaultdict(list)
    for net, sinks in loads.items():
        for driver in drivers.get(net, ()):
            fanout[driver].extend(sinks)
        for load in sinks:
            fanin[load].extend(drivers.get(net, ()))

    # Units
    # Named and sequential cells take the unit of their name. Any other cell
    # takes the unit of the nearest of those that it drives, by the most pins,
    # and one that drives none of them the unit of the nearest that drive it.
    order = {unit: index for index, (unit, _) in enumerate(units)}
    order["other"] = len(order)
    unit = {}
    for name, cell in cells.items():
        if cell["class"] in APART and cell["class"] != "macros":
            continue
        found = unit_by_name(units, name)
        if found is None and fixed_unit(cell["class"]):
            found = "other"
        if found is not None:
            unit[name] = found
    mixed = set()

    def open_cell(name):
        return name not in unit and cells[name]["class"] not in APART

    def spread(towards, voters):
        frontier = {other for name in unit for other in towards.get(name, ()) if open_cell(other)}
        while frontier:
            chosen = {}
            for name in frontier:
                votes = collections.Counter(unit[other] for other in voters.get(name, ()) if other in unit)
                best = max(votes.values())
                chosen[name] = min((u for u, v in votes.items() if v == best), key=order.get)
                if len(votes) > 1:
                    mixed.add(name)
            unit.update(chosen)
            frontier = {other for name in chosen for other in towards.get(name, ()) if open_cell(other)}

    spread(fanin, fanout)
    spread(fanout, fanin)
    for name, cell in cells.items():
        if cell["class"] not in APART or cell["class"] == "macros":
            unit.setdefault(name, "other")

    # Tables
    by_class = {name: [0, 0] for name in CLASSES + APART}
    by_unit = {name: collections.defaultdict(lambda: [0, 0]) for name in order}
    total = [0, 0]
    for name, cell in cells.items():
        entry = by_class[cell["class"]]
        entry[0] += 1
        entry[1] += cell["area"]
        if cell["class"] in APART:
            if cell["class"] == "macros":
                row = by_unit[unit[name]]["macros"]
                row[0] += 1
                row[1] += cell["area"]
            continue
        total[0] += 1
        total[1] += cell["area"]
        row = by_unit[unit[name]][cell["class"]]
        row[0] += 1
        row[1] += cell["area"]
        cell["unit"] = unit[name]

    class_sum = [sum(by_class[c][0] for c in CLASSES), sum(by_class[c][1] for c in CLASSES)]
    unit_sum = [sum(row[c][0] for row in by_unit.values() for c in CLASSES),
                sum(row[c][1] for row in by_unit.values() for c in CLASSES)]
    if class_sum != total or unit_sum != total:
        raise ReportError(f"{design.source}: the classes give {class_sum}, the units {unit_sum}, the instances {total}")
    if len(cells) != sum(by_class[c][0] for c in CLASSES + APART):
        raise ReportError(f"{design.source}: {len(cells)} instances, but the classes and the rest hold another count")
    mixed_area = sum(cells[name]["area"] for name in mixed)

    # Hold cells by origin, and the pins that each tie cell holds
    detail = {"hold named": [0, 0], "delay cells of other steps": [0, 0], "ties of one pin": [0, 0],
              "ties of no pin": [0, 0], "tied pins": 0}
    for name, cell in cells.items():
        if cell["class"] == "hold cells":
            entry = detail["hold named" if re.match(r"hold\d+$", name) else "delay cells of other steps"]
            entry[0] += 1
            entry[1] += cell["area"]
        elif cell["class"] == "tie cells":
            pins = len(fanout.get(name, ()))
            detail["tied pins"] += pins
            if pins < 2:
                entry = detail["ties of one pin" if pins else "ties of no pin"]
                entry[0] += 1
                entry[1] += cell["area"]
    return {"cells": cells, "by_class": by_class, "by_unit": by_unit, "total": total,
            "mixed": [len(mixed), mixed_area], "order": order, "detail": detail}


# Layout against synthesis
def family(cell):
    return re.sub(r"_\d+$", "", cell)


def compare(final, synth, masters):
    area = {name: master["size"][0] * master["size"][1] for name, master in masters.items()}
    change = {key: [0, 0] for key in ("unchanged", "scan replacement", "upsized", "downsized", "other function")}
    added = {name: [0, 0] for name in CLASSES}
    removed = {name: [0, 0] for name in CLASSES}
    # Each unit of the layout: synthesized area, scan replacement, sizing,
    # added and removed cells. A surviving cell counts in its layout unit, a
    # removed one in the unit that the synthesized netlist gives it.
    by_unit = collections.defaultdict(lambda: [0, 0, 0, 0, 0])
    for name, cell in final["cells"].items():
        if cell["class"] in APART:
            continue
        row = by_unit[cell["unit"]]
        before = synth["cells"].get(name)
        if before is None or before["class"] in APART:
            added[cell["class"]][0] += 1
            added[cell["class"]][1] += cell["area"]
            row[3] += cell["area"]
            continue
        row[0] += before["area"]
        old, new = before["master"], cell["master"]
        delta = cell["area"] - before["area"]
        if old == new:
            change["unchanged"][0] += 1
            continue
        if family(new) == "sg13g2_s" + family(old)[len("sg13g2_"):]:
            # The scan twin of the same drive is the swap, and the rest of the
            # step from there is sizing.
            twin = "sg13g2_s" + old[len("sg13g2_"):]
            swap = area[twin] - before["area"] if twin in area else delta
            change["scan replacement"][0] += 1
            change["scan replacement"][1] += swap
            row[1] += swap
            delta -= swap
            if delta == 0:
                continue
            key = "upsized" if delta > 0 else "downsized"
        elif family(new) != family(old):
            key = "other function"
        else:
            key = "upsized" if delta > 0 else "downsized"
        change[key][0] += 1
        change[key][1] += delta
        row[2] += delta
    for name, cell in synth["cells"].items():
        if cell["class"] in APART:
            continue
        after = final["cells"].get(name)
        if after is not None and after["class"] not in APART:
            continue
        removed[cell["class"]][0] += 1
        removed[cell["class"]][1] += cell["area"]
        row = by_unit[cell["unit"]]
        row[0] += cell["area"]
        row[4] += cell["area"]

    balance = (synth["total"][1] + sum(v[1] for v in change.values()) + sum(v[1] for v in added.values())
               - sum(v[1] for v in removed.values()))
    if balance != final["total"][1]:
        raise ReportError(f"synthesis {synth['total'][1]} with the changes gives {balance}, and the layout holds "
                          f"{final['total'][1]} (nm2)")
    for unit, row in by_unit.items():
        layout = sum(final["by_unit"][unit][c][1] for c in CLASSES) if unit in final["by_unit"] else 0
        if row[0] + row[1] + row[2] + row[3] - row[4] != layout:
            raise ReportError(f"unit {unit}: synthesis and changes give {row[0] + row[1] + row[2] + row[3] - row[4]}, "
                              f"the layout {layout} (nm2)")
    if sum(row[0] for row in by_unit.values()) != synth["total"][1]:
        raise ReportError("the synthesized area over the layout's units differs from the netlist's total")
    return {"change": change, "added": added, "removed": removed, "by_unit": by_unit}


# Output
def um2(value):
    return value / 1e6


def text_report(result, design, comparison, synth_result):
    lines = []
    total_count, total_area = result["total"]
    by_class = result["by_class"]
    lines.append(f"area_report: {design.source} ({'DEF' if design.kind == 'def' else 'Verilog netlist'})")
    lines.append(f"standard cells: {total_count} instances, {um2(total_area):,.3f} um2 "
                 "(every cell but fill, decap, taps and macros)")
    for name in APART:
        count, area = by_class[name]
        lines.append(f"{name + ':':24s}{count:8d} instances, {um2(area):,.3f} um2, apart from the standard cells")
    lines.append("")

    lines.append(f"{'class':24s} {'cells':>8s} {'area um2':>14s} {'share':>7s}")
    for name in CLASSES:
        count, area = by_class[name]
        lines.append(f"{name:24s} {count:8d} {um2(area):14,.3f} {100 * area / total_area:6.2f}%")
    lines.append(f"{'total':24s} {total_count:8d} {um2(total_area):14,.3f} {100:6.2f}%")
    detail = result["detail"]
    lines.append(f"hold cells: {detail['hold named'][0]} named by hold repair ({um2(detail['hold named'][1]):,.1f} um2), "
                 f"{detail['delay cells of other steps'][0]} delay cells named by other steps "
                 f"({um2(detail['delay cells of other steps'][1]):,.1f} um2)")
    lines.append(f"tie cells: {by_class['tie cells'][0]} drive {detail['tied pins']} pins, "
                 f"{detail['ties of one pin'][0]} of them ({um2(detail['ties of one pin'][1]):,.1f} um2) one pin each "
                 f"and {detail['ties of no pin'][0]} ({um2(detail['ties of no pin'][1]):,.1f} um2) none")
    lines.append("")

    present = [name for name in CLASSES if by_class[name][0]]
    short = {"scan flops": "scan flop", "plain flops": "flop", "clock gates": "gate", "clock muxes": "mux",
             "combinational": "logic", "repair logic": "remap", "clock tree": "tree", "port buffers": "port",
             "repair buffers": "repair", "hold cells": "hold", "tie cells": "tie", "antenna cells": "antenna"}
    header = f"{'unit (area um2)':30s} {'cells':>7s} {'area':>12s} {'share':>6s}"
    for name in present:
        header += f" {short[name]:>10s}"
    lines.append(header)
    rows = sorted(result["by_unit"].items(), key=lambda item: result["order"][item[0]])
    for unit, row in rows:
        count = sum(row[c][0] for c in CLASSES)
        area = sum(row[c][1] for c in CLASSES)
        if not count and unit != "other":
            continue
        line = f"{unit:30s} {count:7d} {um2(area):12,.1f} {100 * area / total_area:5.1f}%"
        for name in present:
            line += f" {um2(row[name][1]):10,.1f}"
        lines.append(line)
    line = f"{'total':30s} {total_count:7d} {um2(total_area):12,.1f} {100:5.1f}%"
    for name in present:
        line += f" {um2(by_class[name][1]):10,.1f}"
    lines.append(line)
    count, area = result["mixed"]
    lines.append(f"{count} cells ({um2(area):,.1f} um2) feed cells of several units, or are fed by several where they "
                 "feed none, and count in the unit with the most pins")
    macro_rows = [(unit, row["macros"]) for unit, row in rows if row["macros"][0]]
    if macro_rows:
        lines.append("macros by unit: " + ", ".join(f"{unit} {m[0]} ({um2(m[1]):,.1f} um2)" for unit, m in macro_rows))

    if comparison:
        lines.append("")
        synth_count, synth_area = synth_result["total"]
        lines.append(f"against synthesis ({synth_result['source']}): {synth_count} instances, {um2(synth_area):,.3f} um2; "
                     f"layout {um2(total_area - synth_area):+,.3f} um2 ({100 * (total_area - synth_area) / synth_area:+.2f}%)")
        lines.append(f"{'instances of both':30s} {'cells':>8s} {'area um2':>14s}")
        for key, (count, area) in comparison["change"].items():
            lines.append(f"{key:30s} {count:8d} {um2(area):+14,.3f}")
        lines.append(f"{'class':30s} {'added':>8s} {'um2':>14s} {'removed':>8s} {'um2':>14s}")
        for name in CLASSES:
            new, gone = comparison["added"][name], comparison["removed"][name]
            if new[0] or gone[0]:
                lines.append(f"{name:30s} {new[0]:8d} {um2(new[1]):14,.3f} {gone[0]:8d} {um2(gone[1]):14,.3f}")
        lines.append(f"{'total':30s} {sum(comparison['added'][c][0] for c in CLASSES):8d} "
                     f"{um2(sum(comparison['added'][c][1] for c in CLASSES)):14,.3f} "
                     f"{sum(comparison['removed'][c][0] for c in CLASSES):8d} "
                     f"{um2(sum(comparison['removed'][c][1] for c in CLASSES)):14,.3f}")
        lines.append("synthesis + scan replacement + sizing + added - removed = layout, exactly, in total and by unit")
        lines.append("")
        lines.append(f"{'unit (area um2)':30s} {'synthesis':>11s} {'scan swap':>10s} {'sizing':>9s} {'added':>10s} "
                     f"{'removed':>10s} {'layout':>11s} {'growth':>7s}")
        for unit, row in sorted(comparison["by_unit"].items(), key=lambda item: result["order"][item[0]]):
            layout = row[0] + row[1] + row[2] + row[3] - row[4]
            growth = f"{100 * (layout - row[0]) / row[0]:+6.1f}%" if row[0] else "      -"
            lines.append(f"{unit:30s} {um2(row[0]):11,.1f} {um2(row[1]):+10,.1f} {um2(row[2]):+9,.1f} "
                         f"{um2(row[3]):+10,.1f} {um2(-row[4]):+10,.1f} {um2(layout):11,.1f} {growth}")
        rows = comparison["by_unit"].values()
        sums = [sum(row[k] for row in rows) for k in range(5)]
        layout = sums[0] + sums[1] + sums[2] + sums[3] - sums[4]
        lines.append(f"{'total':30s} {um2(sums[0]):11,.1f} {um2(sums[1]):+10,.1f} {um2(sums[2]):+9,.1f} "
                     f"{um2(sums[3]):+10,.1f} {um2(-sums[4]):+10,.1f} {um2(layout):11,.1f} "
                     f"{100 * (layout - sums[0]) / sums[0]:+6.1f}%")
        lines.append("A cell kept from synthesis counts in its unit in the layout, and a removed one in its unit "
                     "in the synthesized netlist.")
    return "\n".join(lines)


def pair(entry):
    return {"cells": entry[0], "area_um2": round(um2(entry[1]), 6)}


def figures(result, design):
    return {
        "source": design.source,
        "kind": design.kind,
        "standard_cells": pair(result["total"]),
        "by_class": {name: pair(result["by_class"][name]) for name in CLASSES},
        "apart": {name: pair(result["by_class"][name]) for name in APART},
        "by_unit": {unit: {name: pair(row[name]) for name in CLASSES + ["macros"] if row[name][0]}
                    for unit, row in sorted(result["by_unit"].items(), key=lambda item: result["order"][item[0]])
                    if any(row[name][0] for name in CLASSES + ["macros"])},
        "mixed_units": pair(result["mixed"]),
        "hold_cells_named_hold": pair(result["detail"]["hold named"]),
        "hold_cells_of_other_steps": pair(result["detail"]["delay cells of other steps"]),
        "tied_pins": result["detail"]["tied pins"],
        "ties_of_one_pin": pair(result["detail"]["ties of one pin"]),
        "ties_of_no_pin": pair(result["detail"]["ties of no pin"]),
    }


def main():
    parser = argparse.ArgumentParser(description="standard-cell area by unit and cell class")
    parser.add_argument("layout", help="a DEF, or a flat Verilog netlist (.v)")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--synth", help="synthesized netlist to compare a layout with")
    parser.add_argument("--json", help="figures as JSON")
    parser.add_argument("--units", default=UNITS_FILE)
    args = parser.parse_args()
    try:
        masters = read_lef(args.lef)
        units = read_units(args.units)

        def load(path):
            if not os.path.isfile(path):
                raise ReportError(f"no file {path}")
            return read_verilog(path) if path.endswith(".v") else read_def(path)

        design = load(args.layout)
        result = analyse(design, masters, units)
        comparison = synth_result = None
        if args.synth:
            synth_design = load(args.synth)
            synth_result = analyse(synth_design, masters, units)
            synth_result["source"] = args.synth
            comparison = compare(result, synth_result, masters)
        print(text_report(result, design, comparison, synth_result))
        if args.json:
            data = figures(result, design)
            if comparison:
                data["synthesis"] = figures(synth_result, synth_design)
                data["against_synthesis"] = {
                    "instances_of_both": {key: pair(value) for key, value in comparison["change"].items()},
                    "added": {name: pair(comparison["added"][name]) for name in CLASSES},
                    "removed": {name: pair(comparison["removed"][name]) for name in CLASSES},
                    "by_unit": {unit: dict(zip(("synthesis_um2", "scan_replacement_um2", "sizing_um2", "added_um2",
                                                  "removed_um2"), (round(um2(v), 6) for v in row)))
                                for unit, row in comparison["by_unit"].items()},
                }
            with open(args.json, "w") as out:
                json.dump(data, out, indent=1)
                out.write("\n")
    except ReportError as error:
        print(f"area_report: ERROR: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
