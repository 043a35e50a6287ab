#!/usr/bin/env python3
"""Logic patch of a functional ECO: the changed registers' new fan-in cones, as data for the layout stage.

Both netlists are simulated on the same random values of ports, register outputs and
SRAM outputs. A register whose data input computes another function in the new
netlist has changed. Its new cone is copied back to the outputs of registers,
SRAMs and clock gates and to the input ports, and the patch lists the cells, nets and pins to add.
"""

import argparse
import random
import re
import sys

PATTERNS = 2048

# Scan and test inputs are held at their functional values.
HELD = {"scan_en": 0, "test_mode": 0}

# A net is taken as equal to an old one only if its values are not nearly constant.
LEAST_ONES = 32

SEQUENTIAL = re.compile(r"^(sg13g2_s?dfrbpq?_|sg13g2_dl[lh]|sg13g2_s?lgcp|RM_)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp)")


# Liberty functions

def read_functions(path):
    """Output pins and their functions, by cell."""
    cells = {}
    cell = None
    pin = None
    direction = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            cells[cell] = {}
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            direction = None
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
        if match:
            direction = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell and pin and direction == "output":
            cells[cell][pin] = match.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "-1", expression)
    return compile(expression, text, "eval")


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens(path):
    for token in TOKEN.findall(open(path).read()):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = []
        words = list(tokens(path))
        position = 0

        def name_at(i):
            word = words[i]
            name = word[1:] if word.startswith("\\") else word
            if i + 1 < len(words) and words[i + 1] == "[" and not word.startswith("\\"):
                return name + "[" + words[i + 2] + "]", i + 4
            return name, i + 1

        def bits_at(i):
            if words[i] == "{":
                bits = []
                i += 1
                while words[i] != "}":
                    if words[i] == ",":
                        i += 1
                        continue
                    bit, i = name_at(i)
                    bits.append(bit)
                return bits, i + 1
            if words[i] == ")":
                return [], i
            bit, i = name_at(i)
            return [bit], i

        while position < len(words):
            word = words[position]
            if word in ("module", "wire", "assign"):
                if word == "assign":
                    raise SystemExit(f"{path}: assign statements are not read")
                while words[position] != ";":
                    position += 1
                position += 1
            elif word in ("input", "output", "inout"):
                end = position
                while words[end] != ";":
                    end += 1
                span = words[position + 1 : end]
                width = 1
                if span and span[0] == "[":
                    high, low = int(span[1]), int(span[3])
                    width = high - low + 1
                    names = [w for w in span[5:] if w != ","]
                    for name in names:
                        self.ports += [(word, f"{name}[{bit}]") for bit in range(low, high + 1)]
                else:
                    self.ports += [(word, w.lstrip("\\")) for w in span if w != ","]
                position = end + 1
            elif word == "endmodule":
                position += 1
            else:
                master = word
                instance, position = name_at(position + 1)
                assert words[position] == "(", (path, instance, words[position])
                position += 1
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    assert words[position] == ".", (path, instance, words[position])
                    pin = words[position + 1]
                    position += 3
                    bits, position = bits_at(position)
                    position += 1
                    pins[pin] = bits
                position += 2
                self.cells[instance] = (master, pins)

    def drivers(self, functions):
        driver = {}
        for instance, (master, pins) in self.cells.items():
            outputs = functions.get(master, {})
            for pin, bits in pins.items():
                macro_output = master.startswith("RM_") and "DOUT" in pin
                if pin in outputs or macro_output or pin == "GCLK":
                    for index, bit in enumerate(bits):
                        driver[bit] = (instance, pin, index)
        return driver


def simulate(netlist, functions, compiled, source_values):
    """Values of every net, with sources drawn from source_values by their key."""
    mask = (1 << PATTERNS) - 1
    driver = netlist.drivers(functions)
    values = {}

    def source(key):
        if key not in source_values:
            source_values[key] = random.getrandbits(PATTERNS)
        return source_values[key]

    for direction, port in netlist.ports:
        if direction == "input":
            base = port.split("[")[0]
            values[port] = mask if HELD.get(base) else 0 if base in HELD else source("port:" + port)

    open_nets = set()

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in driver:
                values[current] = source("undriven:" + current)
                stack.pop()
                continue
            instance, pin, index = driver[current]
            master, pins = netlist.cells[instance]
            if SEQUENTIAL.match(master):
                values[current] = source(f"register:{instance}/{pin}/{index}")
                stack.pop()
                continue
            function = functions[master][pin]
            inputs = [bits[0] for name, bits in pins.items() if name not in functions[master] and bits]
            missing = [bit for bit in inputs if bit not in values]
            if missing:
                if current in open_nets or any(bit in open_nets for bit in missing):
                    raise SystemExit(f"combinational loop through {instance} ({current})")
                open_nets.add(current)
                stack.extend(missing)
                continue
            open_nets.discard(current)
            inputs_by_pin = {name: values[bits[0]] for name, bits in pins.items() if name not in functions[master] and bits}
            values[current] = eval(compiled[(master, pin)], {}, {"v": inputs_by_pin}) & mask
            stack.pop()

    for net in list(driver):
        evaluate(net)
    for instance, (master, pins) in netlist.cells.items():
        for bits in pins.values():
            for bit in bits:
                evaluate(bit)
    return values, driver


def data_pins(master, pins, functions):
    """Input pins of a register that carry data in functional mode."""
    skipped = {"CLK", "SCD", "SCE", "GATE_N"}
    return sorted(pin for pin in pins if pin not in skipped and pin not in functions.get(master, {}))


def braced(word):
    return "{" + word + "}"


def write_patch(path, changed, added_cells, added_nets, connections, reconnect):
    with open(path, "w") as handle:
        handle.write("# generated by flow/functional_patch.py\n")
        handle.write(f"# {changed} register inputs changed, {len(added_cells)} cells and {len(added_nets)} nets added\n")
        handle.write("set eco_cells {\n")
        for cell, master in sorted(added_cells.items()):
            handle.write(f"  {{{braced(cell)} {master}}}\n")
        handle.write("}\nset eco_nets {\n")
        for net in sorted(added_nets.values()):
            handle.write(f"  {braced(net)}\n")
        handle.write("}\nset eco_pins {\n")
        for cell, pin, net in connections:
            handle.write(f"  {{{braced(cell)} {pin} {braced(net)}}}\n")
        handle.write("}\nset eco_reconnect {\n")
        for name, pin, net in reconnect:
            handle.write(f"  {{{braced(name)} {pin} {braced(net)}}}\n")
        handle.write("}\n")


def read_patch(path):
    blocks = {}
    current = None
    for line in open(path):
        match = re.match(r"set (eco_\w+) \{$", line)
        if match:
            current = blocks.setdefault(match.group(1), [])
            continue
        if line.startswith("}"):
            current = None
            continue
        if current is not None:
            current.append(re.findall(r"\{([^{}]*)\}|(\S+)", line.strip()[1:-1] if line.strip().startswith("{{") else line.strip()))
    cells = [(fields[0][0], fields[1][1]) for fields in blocks["eco_cells"]]
    pins = [(fields[0][0], fields[1][1], fields[2][0]) for fields in blocks["eco_pins"]]
    reconnect = [(fields[0][0], fields[1][1], fields[2][0]) for fields in blocks["eco_reconnect"]]
    return cells, pins, reconnect


def verify(path, old, new_state, new_values, functions, compiled, sources):
    """Register inputs at which the routed netlist with the patch applied differs from the new netlist."""
    cells, pins, reconnect = read_patch(path)
    for cell, master in cells:
        old.cells[cell] = (master, {})
    for cell, pin, net in pins:
        old.cells[cell][1][pin] = [net]
    for name, pin, net in reconnect:
        old.cells[name][1][pin] = [net]
    patched_values, _ = simulate(old, functions, compiled, sources)
    failures = []
    for name in sorted(new_state):
        new_master, new_pins = new_state[name]
        for pin in data_pins(new_master, new_pins, functions):
            for index, (old_bit, new_bit) in enumerate(zip(old.cells[name][1][pin], new_pins[pin])):
                if patched_values[old_bit] != new_values[new_bit]:
                    failures.append(f"{name}/{pin}[{index}] differs")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--patch", required=True, help="Tcl data file to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verify-only", action="store_true", help="check an existing patch file and write nothing")
    args = parser.parse_args()

    random.seed(args.seed)
    functions = read_functions(args.liberty)
    compiled = {(cell, pin): compile_function(text) for cell, pins in functions.items() for pin, text in pins.items()}
    old = Netlist(args.old)
    new = Netlist(args.new)

    sources = {}
    old_values, old_driver = simulate(old, functions, compiled, sources)
    new_values, new_driver = simulate(new, functions, compiled, sources)

    # Registers and macros by name
    old_state = {name: cell for name, cell in old.cells.items() if SEQUENTIAL.match(cell[0])}
    new_state = {name: cell for name, cell in new.cells.items() if SEQUENTIAL.match(cell[0])}
    if set(old_state) != set(new_state):
        gone = sorted(set(old_state) - set(new_state))[:5]
        added = sorted(set(new_state) - set(old_state))[:5]
        raise SystemExit(f"registers differ by name: only old {gone}, only new {added}")

    if args.verify_only:
        failures = verify(args.patch, old, new_state, new_values, functions, compiled, sources)
        for failure in failures[:20]:
            print(f"functional_patch: {failure}")
        print(f"functional_patch: {args.patch}: {len(failures)} register inputs differ from the new netlist")
        return 1 if failures else 0

    changed = []
    for name in sorted(new_state):
        new_master, new_pins = new_state[name]
        old_master, old_pins = old_state[name]
        for pin in data_pins(new_master, new_pins, functions):
            new_bits = new_pins[pin]
            old_bits = old_pins.get(pin, [])
            if len(new_bits) != len(old_bits):
                raise SystemExit(f"{name}/{pin}: {len(old_bits)} bits before, {len(new_bits)} after")
            for index, (old_bit, new_bit) in enumerate(zip(old_bits, new_bits)):
                if old_values[old_bit] != new_values[new_bit]:
                    changed.append((name, pin, index, new_bit))

    # Cut points of the new cones: outputs of registers, SRAMs and clock gates, and
    # input ports. Cutting at inner nets as well saved about a third of the cells,
    # but hung the new logic behind late nets of the old, which missed setup by 2.3 ns.
    by_value = {}
    for net, value in old_values.items():
        ones = bin(value).count("1")
        if LEAST_ONES <= ones <= PATTERNS - LEAST_ONES and net in old_driver:
            if SEQUENTIAL.match(old.cells[old_driver[net][0]][0]):
                by_value.setdefault(value, net)
    for direction, port in old.ports:
        if direction == "input" and port in old_values:
            by_value[old_values[port]] = port

    # New cones, back to those cut points
    added_cells = {}
    added_nets = {}
    connections = []

    def net_for(net):
        value = new_values[net]
        if value in by_value:
            return by_value[value]
        if net in added_nets:
            return added_nets[net]
        if net not in new_driver:
            raise SystemExit(f"new net {net} has no driver and no equal in the routed design")
        instance, pin, index = new_driver[net]
        master, pins = new.cells[instance]
        if SEQUENTIAL.match(master):
            raise SystemExit(f"register output {instance}/{pin} has no equal in the routed design")
        name = "eco_" + net.strip("_").replace(".", "_").replace("[", "_").replace("]", "")
        added_nets[net] = name
        cell_name = "eco_" + instance.strip("_").replace(".", "_").replace("[", "_").replace("]", "").replace("$", "_")
        added_cells[cell_name] = master
        connections.append((cell_name, pin, name))
        for input_pin, bits in sorted(pins.items()):
            if input_pin in functions[master]:
                continue
            connections.append((cell_name, input_pin, net_for(bits[0])))
        return name

    reconnect = []
    for name, pin, index, new_bit in changed:
        reconnect.append((name, pin, net_for(new_bit)))

    write_patch(args.patch, len(changed), added_cells, added_nets, connections, reconnect)

    # The patch as written, applied to the routed netlist and simulated afresh
    failures = verify(args.patch, old, new_state, new_values, functions, compiled, sources)
    if failures:
        for failure in failures[:20]:
            print(f"functional_patch: {failure}")
        raise SystemExit(f"functional_patch: the patched netlist differs from the new one at {len(failures)} register inputs")

    registers = sorted({name for name, *_ in changed})
    print(f"functional_patch: {len(registers)} registers changed, {len(added_cells)} cells and "
          f"{len(added_nets)} nets added, {len(reconnect)} pins reconnected")
    for name in registers:
        print(f"  changed {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
