#!/usr/bin/env python3
"""Clock gates added in release 1.2: test enable and clock source, or a capture state for them."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_trace

ROOTS = {"core": "u_core_gate.u_cell", "fe": "u_fe_gate.u_cell", "pclk": "u_apb_regs.u_regs_gate.u_cell"}
OCC_GATES = {"u_occ_core.u_pulse_gate.u_cell", "u_occ_fe.u_pulse_gate.u_cell"}
MULTIPLIERS = {"demod": 12, "demod8": 16}


def bank_gates(multipliers):
    groups = 48 // multipliers
    channels = multipliers // 2
    return {
        "core": ["u_core.u_dfe.u_multiple_gate", "u_core.u_dfe.u_history_gate"]
                + [f"u_core.u_dfe.g_pair[{k}].u_pair_gate" for k in range(groups)]
                + ["u_core.u_shadow.u_taps_gate", "u_core.u_shadow.u_front_gate", "u_core.u_shadow.u_derot_gate",
                   "u_core.u_shadow.u_back_gate", "u_core.u_shadow.u_unread_gate", "u_core.u_ffe.u_line_gate"]
                + [f"u_core.u_ffe.g_group[{k}].u_group_gate" for k in range(groups)],
        "fe": [f"u_fe_cond.g_acc[{ch}].u_acc_gate" for ch in range(channels)],
    }


NEW_GATES = bank_gates(12)
PLACES = {"core": "u_core.", "fe": "u_fe_cond."}
CLOCK_NAMES = {"core": "clk_core", "fe": "clk_fe"}
GATE_CELLS = scan_trace.CLOCK_GATES
SCAN_FLOPS = ("sg13g2_sdfrbpq", "sg13g2_sdfrbp_")
LIBRARIES = ["ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
             "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_*.v"]
SEARCH_LIMIT = 20000

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
CONSTANT = r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+"
SPACE = re.compile(r"(?:\s+|//[^\n]*|/\*.*?\*/)+", re.S)
HEADER = re.compile(r"module\s+(\w+)\s*\([^;]*\)\s*;")
DECLARE = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(%s(?:\s*,\s*%s)*)\s*;" % (NAME, NAME))
ASSIGN = re.compile(r"assign\s+(%s)\s*=\s*(%s|%s)\s*;" % (NAME, NAME, CONSTANT))
INSTANCE = re.compile(r"(\w+)\s+(%s)\s*\(([^;]*)\)\s*;" % NAME)
PIN = re.compile(r"\s*\.(\w+)\(\s*([^()]*?)\s*\)\s*(,|$)")
ITEM = re.compile(r"%s|%s" % (NAME, CONSTANT))
END = re.compile(r"endmodule\b")


class Unparsed(Exception):
    pass


def bare(name):
    return name[1:] if name.startswith("\\") else name


def line_of(text, position):
    return text.count("\n", 0, position) + 1


class Where:
    """A place in the netlist, counted into a line number only when printed."""

    def __init__(self, text, position):
        self.text = text
        self.position = position

    def __str__(self):
        return f"line {line_of(self.text, self.position)}"


# Library pin directions
def library_outputs():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise Unparsed("PDK_ROOT is not set, so the cell libraries can't be read")
    outputs = {}
    for pattern in LIBRARIES:
        files = glob.glob(os.path.join(root, pattern))
        if not files:
            raise Unparsed(f"no cell library {os.path.join(root, pattern)}")
        for path in files:
            text = open(path, errors="replace").read()
            for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
                pins = {}
                for width in re.finditer(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+);",
                                         module.group(2), re.M):
                    size = abs(int(width.group(1)) - int(width.group(2))) + 1 if width.group(1) else 1
                    for pin in width.group(3).split(","):
                        pins[pin.strip()] = size
                outputs.setdefault(module.group(1), pins)
    return outputs


class Netlist:
    """A flat netlist read statement by statement; anything else is an error."""

    def __init__(self, path):
        self.text = open(path).read()
        self.outputs = library_outputs()
        self.top = None
        self.cells = {}
        self.drivers = {}
        self.driver_pins = {}
        self.aliases = {}
        self.inputs = set()
        self.buses = {}
        self.parse()

    def parse(self):
        text = self.text
        position = 0
        seen_header = False
        while True:
            space = SPACE.match(text, position)
            if space:
                position = space.end()
            if position >= len(text):
                break
            for pattern in (HEADER, DECLARE, ASSIGN, END, INSTANCE):
                match = pattern.match(text, position)
                if match:
                    break
            else:
                snippet = text[position:position + 80].split("\n")[0]
                raise Unparsed(f"unparsed line {line_of(text, position)}: {snippet}")
            if pattern is HEADER:
                if seen_header:
                    raise Unparsed(f"line {line_of(text, position)}: a second module, a flat netlist expected")
                seen_header = True
                self.top = match.group(1)
            elif pattern is DECLARE:
                self.declare(match)
            elif pattern is ASSIGN:
                left, right = bare(match.group(1)), bare(match.group(2))
                if left in self.aliases:
                    raise Unparsed(f"line {line_of(text, position)}: {left} assigned twice")
                self.aliases[left] = right
            elif pattern is INSTANCE:
                self.instance(match)
            position = match.end()
        if not seen_header or not self.cells:
            raise Unparsed("no module with cells")

    def declare(self, match):
        kind, high, low, names = match.groups()
        for name in (bare(item.strip()) for item in re.split(r"\s*,\s*", names.strip())):
            bits = [name]
            if high is not None:
                step = 1 if int(high) >= int(low) else -1
                bits = [f"{name}[{k}]" for k in range(int(low), int(high) + step, step)]
                self.buses[name] = bits
            if kind == "input":
                self.inputs.update(bits)

    def instance(self, match):
        cell, name, body = match.group(1), bare(match.group(2)), match.group(3)
        where = Where(self.text, match.start())
        if cell not in self.outputs:
            raise Unparsed(f"{where}: cell {cell} of {name} is in no library")
        if name in self.cells:
            raise Unparsed(f"{where}: instance {name} twice")
        pins = {}
        position = 0
        while body[position:].strip():
            pin = PIN.match(body, position)
            if not pin:
                raise Unparsed(f"{where}: pin list of {name} at '{body[position:position + 40].strip()}'")
            pins[pin.group(1)] = self.expression(pin.group(2), where)
            position = pin.end()
        self.cells[name] = (cell, {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1},
                            match, pins)
        outputs = self.outputs[cell]
        for pin, nets in pins.items():
            if pin not in outputs:
                continue
            for bit, net in enumerate(reversed(nets)):
                if net is None:
                    continue
                if net in self.drivers:
                    raise Unparsed(f"{where}: net {net} driven by {self.drivers[net]} and {name}")
                self.drivers[net] = name
                self.driver_pins[net] = pin if outputs[pin] == 1 else f"{pin}[{bit}]"

    def expression(self, text, where):
        # A pin takes nothing, a net, a constant or a concatenation of those, most significant first
        if text == "":
            return [None]
        if text.startswith("{") and text.endswith("}"):
            items = text[1:-1].split(",")
        else:
            items = [text]
        nets = []
        for item in items:
            item = item.strip()
            if not ITEM.fullmatch(item):
                raise Unparsed(f"{where}: connection '{item}'")
            if re.fullmatch(CONSTANT, item):
                nets.append(None)
            elif bare(item) in self.buses:
                nets.extend(reversed(self.buses[bare(item)]))
            else:
                nets.append(bare(item))
        return nets

    def kind(self, name):
        return self.cells[name][0]

    def source(self, net):
        while net not in self.drivers and net in self.aliases:
            net = self.aliases[net]
        return net


def base(cell):
    return re.sub(r"_\d+$", "", cell[len("sg13g2_"):]) if cell.startswith("sg13g2_") else cell


# Tracing back through buffers and inverters
def trace(netlist, net, buffers):
    counts = {"buffers": 0, "inverters": 0}
    seen = set()
    while True:
        if net is None:
            return None, counts, "a constant or no connection"
        net = netlist.source(net)
        if net in seen:
            return None, counts, f"a loop at {net}"
        seen.add(net)
        if net in netlist.inputs:
            return ("port", net), counts, None
        name = netlist.drivers.get(net)
        if name is None:
            return None, counts, f"net {net} has no driver"
        cell, pins, _, _ = netlist.cells[name]
        kind = base(cell)
        if kind in buffers:
            counts["buffers"] += 1
            net = pins.get("A")
        elif kind == "inv":
            counts["inverters"] += 1
            net = pins.get("A")
        else:
            return ("cell", name, netlist.driver_pins[net]), counts, None
        if net is None:
            return None, counts, f"{name} has no input"


def count(number, word):
    return f"{number} {word}{'' if number == 1 else 's'}"


def path_words(counts):
    words = []
    if counts["buffers"]:
        words.append(count(counts["buffers"], "buffer"))
    if counts["inverters"] % 2:
        words.append(count(counts["inverters"], "inverter"))
    elif counts["inverters"]:
        words.append(count(counts["inverters"] // 2, "inverter pair"))
    return "through " + " and ".join(words) if words else "directly"


def original(name, domain):
    for gate in NEW_GATES.get(domain, []):
        if name == f"{gate}.u_cell":
            return gate, False
    for gate in sorted(NEW_GATES.get(domain, []), key=len, reverse=True):
        if name.startswith(gate):
            return gate, True
    return None, False


def new_gates(netlist):
    known = set(ROOTS.values()) | OCC_GATES
    return sorted(name for name, (cell, _, _, _) in netlist.cells.items()
                  if cell.startswith(GATE_CELLS) and name not in known)


def check(netlist, path):
    failures = []
    found = {domain: [] for domain in NEW_GATES}
    widths = {"sce": 0, "pairs": 0, "clk": 0, "clk_pairs": 0}

    # Root gates keep test_mode
    for domain, root in ROOTS.items():
        if root not in netlist.cells:
            failures.append(f"root gate {root} missing")
            continue
        start, counts, stop = trace(netlist, netlist.cells[root][1].get("SCE"), ("buf", "dlygate4sd1",
                                                                                 "dlygate4sd2", "dlygate4sd3"))
        if start != ("port", "test_mode") or counts["inverters"] % 2:
            failures.append(f"root gate {root}: SCE from {describe(start, stop, counts)}, test_mode expected")
        else:
            print(f"root   {root}  SCE port test_mode {path_words(counts)}  ok")

    # New gates
    gates = new_gates(netlist)
    for name in gates:
        cell = netlist.kind(name)
        domain = next((key for key, place in PLACES.items() if name.startswith(place)), None)
        problems = []
        if domain is None:
            failures.append(f"{name}: {cell} outside {' and '.join(PLACES.values())}, no domain for it")
            continue
        gate, clone = original(name, domain)
        found[domain].append((name, gate, clone))
        pins = netlist.cells[name][1]
        if not cell.startswith("sg13g2_slgcp"):
            problems.append(f"{cell} has no test enable")
            sce_words = "none"
        else:
            start, counts, stop = trace(netlist, pins.get("SCE"), ("buf", "dlygate4sd1", "dlygate4sd2",
                                                                   "dlygate4sd3"))
            sce_words = describe(start, stop, counts)
            if start != ("port", "scan_en"):
                problems.append(f"SCE from {sce_words}, scan_en expected")
            elif counts["inverters"] % 2:
                problems.append(f"SCE is scan_en inverted, {sce_words}")
            else:
                widths["sce"] = max(widths["sce"], counts["buffers"])
                widths["pairs"] = max(widths["pairs"], counts["inverters"] // 2)
        start, counts, stop = trace(netlist, pins.get("CLK"), ("buf",))
        clk_words = describe(start, stop, counts)
        if start != ("cell", ROOTS[domain], "GCLK"):
            problems.append(f"CLK from {clk_words}, {ROOTS[domain]} GCLK expected")
        elif counts["inverters"] % 2:
            problems.append(f"CLK is {ROOTS[domain]} GCLK inverted, {clk_words}")
        else:
            widths["clk"] = max(widths["clk"], counts["buffers"])
            widths["clk_pairs"] = max(widths["clk_pairs"], counts["inverters"] // 2)
        if gate is None:
            problems.append(f"not one of the {CLOCK_NAMES[domain]} gates of release 1.2")
        label = f"{name}{' (clone of ' + gate + ')' if clone else ''}"
        if problems:
            failures.append(f"{label}: " + "; ".join(problems))
        print(f"{CLOCK_NAMES[domain]}  {label}  SCE {sce_words}  CLK {clk_words}  {'FAIL' if problems else 'ok'}")

    # Counts per domain
    for domain, entries in found.items():
        clones = sum(1 for _, _, clone in entries if clone)
        print(f"{CLOCK_NAMES[domain]}: {count(len(entries), 'new gate')} behind {ROOTS[domain]}, "
              f"{count(len(entries) - clones, 'original')} and {count(clones, 'clone')}")
        present = {gate for _, gate, _ in entries}
        for gate in NEW_GATES[domain]:
            if gate not in present:
                failures.append(f"{gate}.u_cell missing, and no clone of it")
    if not gates:
        failures.append("no new clock gates")

    for failure in failures:
        print(f"fail  {failure}")
    if failures:
        print(f"GATES FAIL: {count(len(failures), 'fault')} in {count(len(gates), 'new gate')}; {path}")
        return 1
    sce = "buffers and inverter pairs" if widths["pairs"] else "buffers only"
    clk = "clock buffers and inverter pairs" if widths["clk_pairs"] else "clock buffers only"
    print(f"GATES PASS: {len(gates)} new gates, {len(found['core'])} clk_core and {len(found['fe'])} clk_fe; "
          f"SCE from scan_en through {sce} (at most {count(widths['sce'], 'buffer')}, "
          f"{count(widths['pairs'], 'pair')}), CLK from the root gate's GCLK through {clk} (at most "
          f"{count(widths['clk'], 'buffer')}, {count(widths['clk_pairs'], 'pair')}); {path}")
    return 0


def describe(start, stop, counts):
    if start is None:
        return f"nothing ({stop})"
    where = f"port {start[1]}" if start[0] == "port" else f"{start[1]} {start[2]}"
    return f"{where} {path_words(counts)}"


# Copy with test enables on test_mode
def rewire(netlist, gates, out):
    text = netlist.text
    edits = []
    for gate in gates:
        name = gate if gate in netlist.cells else f"{gate}.u_cell"
        if name not in netlist.cells or not netlist.kind(name).startswith("sg13g2_slgcp"):
            raise Unparsed(f"no clock gate {gate} to rewire")
        cell, pins, match, _ = netlist.cells[name]
        body, count = re.subn(r"\.SCE\(\s*[^()]*?\s*\)", ".SCE(test_mode)", match.group(0))
        if count != 1:
            raise Unparsed(f"{name}: SCE pin not found")
        print(f"rewired: {name} SCE from {pins['SCE']} to test_mode")
        edits.append((match.start(), match.end(), body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    open(out, "w").write(text)


# Three-valued cell logic: 0, 1 or None for unknown
def logic_not(a):
    return None if a is None else 1 - a


def logic_and(*values):
    return 0 if 0 in values else None if None in values else 1


def logic_or(*values):
    return 1 if 1 in values else None if None in values else 0


def logic_xor(a, b):
    return None if a is None or b is None else a ^ b


def logic_mux(select, a0, a1):
    if select is None:
        return a0 if a0 == a1 else None
    return a1 if select else a0


LOGIC = {
    "buf": lambda pins: pins["A"],
    "dlygate4sd1": lambda pins: pins["A"],
    "dlygate4sd2": lambda pins: pins["A"],
    "dlygate4sd3": lambda pins: pins["A"],
    "inv": lambda pins: logic_not(pins["A"]),
    "and2": lambda pins: logic_and(pins["A"], pins["B"]),
    "and3": lambda pins: logic_and(pins["A"], pins["B"], pins["C"]),
    "and4": lambda pins: logic_and(pins["A"], pins["B"], pins["C"], pins["D"]),
    "nand2": lambda pins: logic_not(logic_and(pins["A"], pins["B"])),
    "nand3": lambda pins: logic_not(logic_and(pins["A"], pins["B"], pins["C"])),
    "nand4": lambda pins: logic_not(logic_and(pins["A"], pins["B"], pins["C"], pins["D"])),
    "or2": lambda pins: logic_or(pins["A"], pins["B"]),
    "or3": lambda pins: logic_or(pins["A"], pins["B"], pins["C"]),
    "or4": lambda pins: logic_or(pins["A"], pins["B"], pins["C"], pins["D"]),
    "nor2": lambda pins: logic_not(logic_or(pins["A"], pins["B"])),
    "nor3": lambda pins: logic_not(logic_or(pins["A"], pins["B"], pins["C"])),
    "nor4": lambda pins: logic_not(logic_or(pins["A"], pins["B"], pins["C"], pins["D"])),
    "nand2b": lambda pins: logic_not(logic_and(logic_not(pins["A_N"]), pins["B"])),
    "nand3b": lambda pins: logic_not(logic_and(logic_not(pins["A_N"]), pins["B"], pins["C"])),
    "nor2b": lambda pins: logic_not(logic_or(pins["A"], logic_not(pins["B_N"]))),
    "a21o": lambda pins: logic_or(logic_and(pins["A1"], pins["A2"]), pins["B1"]),
    "a21oi": lambda pins: logic_not(logic_or(logic_and(pins["A1"], pins["A2"]), pins["B1"])),
    "a22oi": lambda pins: logic_not(logic_or(logic_and(pins["A1"], pins["A2"]), logic_and(pins["B1"], pins["B2"]))),
    "a221oi": lambda pins: logic_not(logic_or(logic_and(pins["A1"], pins["A2"]), logic_and(pins["B1"], pins["B2"]), pins["C1"])),
    "o21ai": lambda pins: logic_not(logic_and(logic_or(pins["A1"], pins["A2"]), pins["B1"])),
    "xor2": lambda pins: logic_xor(pins["A"], pins["B"]),
    "xnor2": lambda pins: logic_not(logic_xor(pins["A"], pins["B"])),
    "mux2": lambda pins: logic_mux(pins["S"], pins["A0"], pins["A1"]),
    "mux4": lambda pins: logic_mux(pins["S1"], logic_mux(pins["S0"], pins["A0"], pins["A1"]), logic_mux(pins["S0"], pins["A2"], pins["A3"])),
    "tiehi": lambda pins: 1,
    "tielo": lambda pins: 0,
}


class Cone:
    """The logic in front of some nets, back to ports, flops and anything without a model."""

    def __init__(self, netlist, nets):
        self.netlist = netlist
        self.order = []
        self.flops = []
        done = set()
        for net in nets:
            self.walk(net, done)

    def walk(self, start, done):
        netlist = self.netlist
        stack = [(start, False)]
        open_nets = set()
        while stack:
            net, expanded = stack.pop()
            if net is None or (net in done and not expanded):
                continue
            source = netlist.source(net)
            name = netlist.drivers.get(source)
            cell = netlist.kind(name) if name else None
            if expanded:
                open_nets.discard(net)
                done.add(net)
                self.order.append(net)
                continue
            if net in open_nets:
                # a combinational loop, whose value stays unknown
                continue
            if source in netlist.inputs or name is None or base(cell) not in LOGIC:
                done.add(net)
                if source in netlist.inputs:
                    continue
                if cell and cell.startswith(SCAN_FLOPS) and netlist.driver_pins[source] == "Q":
                    self.flops.append(name)
                continue
            open_nets.add(net)
            stack.append((net, True))
            pins = netlist.cells[name][1]
            for pin in PINS_OF[base(cell)]:
                if pins.get(pin) is not None and pins[pin] not in done:
                    stack.append((pins[pin], False))

    def evaluate(self, ports, state):
        netlist = self.netlist
        values = {}

        def value(net):
            if net is None:
                return None
            if net in values:
                return values[net]
            source = netlist.source(net)
            if source in netlist.inputs:
                return ports(source)
            name = netlist.drivers.get(source)
            if name and netlist.driver_pins[source] == "Q":
                return state.get(name)
            return None

        for net in self.order:
            name = netlist.drivers[netlist.source(net)]
            cell, pins, _, _ = netlist.cells[name]
            values[net] = LOGIC[base(cell)]({pin: value(pins.get(pin)) for pin in PINS_OF[base(cell)]})
        return value


PINS_OF = {
    "buf": "A", "dlygate4sd1": "A", "dlygate4sd2": "A", "dlygate4sd3": "A", "inv": "A",
    "and2": "AB", "and3": "ABC", "and4": "ABCD", "nand2": "AB", "nand3": "ABC", "nand4": "ABCD",
    "or2": "AB", "or3": "ABC", "or4": "ABCD", "nor2": "AB", "nor3": "ABC", "nor4": "ABCD",
    "nand2b": ["A_N", "B"], "nand3b": ["A_N", "B", "C"], "nor2b": ["A", "B_N"],
    "a21o": ["A1", "A2", "B1"], "a21oi": ["A1", "A2", "B1"], "a22oi": ["A1", "A2", "B1", "B2"],
    "a221oi": ["A1", "A2", "B1", "B2", "C1"], "o21ai": ["A1", "A2", "B1"], "xor2": "AB", "xnor2": "AB",
    "mux2": ["A0", "A1", "S"], "mux4": ["A0", "A1", "A2", "A3", "S0", "S1"], "tiehi": [], "tielo": [],
}


# Capture state for one gate of each domain
def port_values(domain):
    held = {"test_mode": 1, "scan_en": 0, "core_rst_n": 1, "fe_rst_n": 1, "presetn": 1, "sym_ready": 1,
            "occ_core_en": int(domain == "core"), "occ_fe_en": int(domain == "fe")}
    clocks = {"clk_core", "clk_fe", "pclk", "scan_clk"}

    def value(net):
        port = net.split("[")[0]
        return None if port in clocks else held.get(port, 0)
    return value


def pulse_class(netlist, flop, domain, paths):
    # pulse: twice in this capture; hold: its domain is idle; None: behind another gate, unknown
    path = paths.get(flop)
    if path is None:
        path = scan_trace.clock_root(netlist.cells, netlist.drivers, netlist.cells[flop][1].get("CLK"))
        paths[flop] = path
    if not path:
        return None
    owner = next((key for key, pair in scan_trace.DOMAINS.items() if path[-1] in pair), None)
    if owner is None:
        return None
    if owner != domain:
        return "hold"
    others = [name for name in path if netlist.kind(name).startswith(GATE_CELLS) and name != ROOTS[domain]]
    return None if others else "pulse"


def gate_state(netlist, gate, domain, wanted, loadable, paths):
    # The enable must hold through both pulses. In a zero-delay simulation a flop
    # that feeds GATE changes in the same step as the latch closes, so a changing
    # enable would race the latch.
    ports = port_values(domain)
    enable = netlist.cells[gate][1].get("GATE")
    first = Cone(netlist, [enable])
    flops = list(dict.fromkeys(first.flops))
    step = {}
    for flop in flops:
        pins = netlist.cells[flop][1]
        step[flop] = (pulse_class(netlist, flop, domain, paths),
                      Cone(netlist, [pins.get("D"), pins.get("SCD"), pins.get("SCE")]))
    names = list(dict.fromkeys(flops + [flop for kind, cone in step.values() if kind == "pulse"
                                        for flop in cone.flops]))
    resets = {flop: Cone(netlist, [netlist.cells[flop][1].get("RESET_B")]) for flop in names}
    variables = [flop for flop in names if flop in loadable]

    def cycles(state):
        reset = {flop: resets[flop].evaluate(ports, state)(netlist.cells[flop][1].get("RESET_B"))
                 for flop in names}
        loaded = {flop: state.get(flop) if reset[flop] == 1 else logic_and(state.get(flop), reset[flop])
                  for flop in names}
        now = first.evaluate(ports, loaded)(enable)
        after = {}
        for flop in flops:
            kind, cone = step[flop]
            pins = netlist.cells[flop][1]
            if kind == "hold":
                after[flop] = loaded[flop]
            elif kind == "pulse":
                value = cone.evaluate(ports, loaded)
                after[flop] = logic_and(logic_mux(value(pins.get("SCE")), value(pins.get("D")), value(pins.get("SCD"))),
                                    reset[flop])
            else:
                after[flop] = None
        return now, first.evaluate(ports, after)(enable)

    # Depth first over the flops nearest the enable, cut where a cycle is already wrong
    state = {}
    tries = 0

    def search(index):
        nonlocal tries
        tries += 1
        if tries > SEARCH_LIMIT:
            return False
        now, after = cycles(state)
        if now == wanted and after == wanted:
            return True
        if (now is not None and now != wanted) or (after is not None and after != wanted):
            return False
        if index == len(variables):
            return False
        for value in (0, 1):
            state[variables[index]] = value
            if search(index + 1):
                return True
        del state[variables[index]]
        return False

    sys.setrecursionlimit(max(1000, 4 * len(variables) + 100))
    if not search(0):
        return None
    return dict(state)


def leaf_behind(netlist, gate, paths):
    for name, (cell, pins, _, _) in netlist.cells.items():
        if not cell.startswith(SCAN_FLOPS):
            continue
        path = paths.get(name)
        if path is None:
            path = scan_trace.clock_root(netlist.cells, netlist.drivers, pins.get("CLK"))
            paths[name] = path
        gates = [step for step in path if netlist.kind(step).startswith(GATE_CELLS)]
        if gates and gates[0] == gate:
            return name
    return None


def capture_setup(netlist, out, preferred):
    found = scan_trace.chains(netlist.cells, netlist.drivers, netlist.aliases)
    place = {}
    for k, source, length, inversions, flops, parities in found:
        if source != k or length == 0:
            raise Unparsed(f"chain {k} not traced from scan_in[{k}]")
        for position, (flop, parity) in enumerate(zip(flops, parities)):
            place[flop] = (k, position, parity)
    cycles = max(length for _, _, length, _, _, _ in found)
    paths = {}
    gates = new_gates(netlist)
    chosen = {}
    for domain in NEW_GATES:
        candidates = [name for name in gates if name.startswith(PLACES[domain])]
        candidates.sort(key=lambda name: (not any(name.startswith(p) for p in preferred), name))
        for gate in candidates:
            path = scan_trace.clock_root(netlist.cells, netlist.drivers, netlist.cells[gate][1].get("CLK"))
            if not path or path[-1] != ROOTS[domain]:
                continue
            leaf = leaf_behind(netlist, gate, paths)
            if leaf is None:
                continue
            states = [gate_state(netlist, gate, domain, wanted, place, paths) for wanted in (0, 1)]
            if None in states:
                print(f"{CLOCK_NAMES[domain]}: no state holds the enable of {gate} for two pulses")
                continue
            chosen[domain] = (gate, leaf, states)
            break
        if domain not in chosen:
            raise Unparsed(f"{CLOCK_NAMES[domain]}: no new gate with a flop behind it and a state that holds it")

    # Load patterns, one scan_in word per shift cycle, and the probes
    lines = [f"`define CYCLES {cycles}", f"`define LOADS \"{os.path.abspath(out)}\""]
    for domain, (gate, leaf, states) in chosen.items():
        prefix = domain.upper()
        for wanted, state in zip((0, 1), states):
            words = [["0"] * 8 for _ in range(cycles)]
            for flop, (k, position, parity) in place.items():
                words[cycles - 1 - position][7 - k] = str(state.get(flop, 0) ^ parity)
            with open(os.path.join(out, f"load_{domain}_{wanted}.mem"), "w") as handle:
                handle.write("".join("".join(word) + "\n" for word in words))
            ones = sorted(flop for flop, value in state.items() if value)
            print(f"{CLOCK_NAMES[domain]} enable {wanted}: ones at {', '.join(ones) if ones else 'no flop'}, "
                  f"every other flop 0")
        lines += [f"`define {prefix}_NAME \"{gate[:-len('.u_cell')] if gate.endswith('.u_cell') else gate}\"",
                  f"`define {prefix}_LEAF_NAME \"{leaf}\"",
                  f"`define {prefix}_ROOT dut.\\{ROOTS[domain]} .GCLK",
                  f"`define {prefix}_GATE dut.\\{gate} .GCLK",
                  f"`define {prefix}_ENABLE dut.\\{gate} .GATE",
                  f"`define {prefix}_LEAF dut.\\{leaf} .CLK"]
        print(f"{CLOCK_NAMES[domain]}: gate {gate}, flop {leaf}")
    open(os.path.join(out, "gates.svh"), "w").write("\n".join(lines) + "\n")
    open(os.path.join(out, "chosen.txt"), "w").write("\n".join(gate for gate, _, _ in chosen.values()) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--rewire", nargs="+", metavar="GATE", help="put these gates' SCE on test_mode")
    parser.add_argument("--bad", choices=["test_mode"], help="check a copy with the first new gate's SCE on test_mode")
    parser.add_argument("--out", help="rewired copy")
    parser.add_argument("--capture", metavar="DIR", help="write capture loads and probes here")
    parser.add_argument("--prefer", nargs="*", default=["u_core.u_dfe.u_multiple_gate", "u_fe_cond.g_acc[0]"])
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist)
        if netlist.top not in MULTIPLIERS:
            raise Unparsed(f"top {netlist.top} is neither demod nor demod8")
        NEW_GATES.clear()
        NEW_GATES.update(bank_gates(MULTIPLIERS[netlist.top]))
        if (args.rewire or args.bad) and not args.out:
            raise Unparsed("--rewire and --bad need --out")
        if args.rewire:
            rewire(netlist, args.rewire, args.out)
            return 0
        if args.bad:
            gates = new_gates(netlist)
            if not gates:
                raise Unparsed("no new gate to rewire")
            rewire(netlist, gates[:1], args.out)
            return check(Netlist(args.out), args.out)
        if args.capture:
            os.makedirs(args.capture, exist_ok=True)
            capture_setup(netlist, args.capture, args.prefer)
            return 0
        return check(netlist, args.netlist)
    except (Unparsed, OSError) as error:
        print(f"GATES FAIL: {error}; {args.netlist}")
        return 1
    except Exception as error:
        print(f"GATES FAIL: {type(error).__name__}: {error}; {args.netlist}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
