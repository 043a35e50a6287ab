#!/usr/bin/env python3
"""Scan chains and clock probes of a demod netlist, or a broken copy of it."""

import argparse
import re
import sys

OUTPUTS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO"}
CLOCK_GATES = ("sg13g2_slgcp", "sg13g2_lgcp")
CHAINS = 8
DOMAINS = {
    "core": ("u_occ_core.u_scan_mux.u_cell", "u_core_gate.u_cell"),
    "fe": ("u_occ_fe.u_scan_mux.u_cell", "u_fe_gate.u_cell"),
    "pclk": ("u_pclk_mux.u_cell", "u_apb_regs.u_regs_gate.u_cell"),
}

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+?)\s*;", re.M)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), bare(match.group(2))
        pins = {pin: bare(net) for pin, net in PIN.findall(match.group(3))}
        cells[name] = (cell, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    aliases = {bare(left): bare(right) for left, right in ASSIGN.findall(text)}
    return text, cells, drivers, loads, aliases


def chains(cells, drivers, aliases):
    found = []
    for k in range(CHAINS):
        net = aliases.get(f"scan_out[{k}]", f"scan_out[{k}]")
        length = inversions = 0
        flops = []
        # Inversions after each flop, then before the first
        after = []
        since = 0
        source = None
        seen = set()
        while net not in seen:
            seen.add(net)
            if net.startswith("scan_in["):
                source = int(net[8:-1])
                break
            name = drivers.get(net) or drivers.get(aliases.get(net, ""))
            if name is None:
                break
            cell, pins, _ = cells[name][:3]
            if cell.startswith("sg13g2_sdfrbpq"):
                length += 1
                flops.append(name)
                after.append(since)
                since = 0
                net = pins["SCD"]
            elif cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                net = pins["A"]
            elif cell.startswith("sg13g2_inv"):
                inversions += 1
                since += 1
                net = pins["A"]
            else:
                break
        # Parity of the inversions from scan_in to each flop's scan input, first flop first
        parities = []
        parity = since % 2
        for count in after[::-1]:
            parities.append(parity)
            parity = (parity + count) % 2
        found.append((k, source, length, inversions, flops[::-1], parities))
    return found


def clock_root(cells, drivers, net):
    # Walk a clock pin back through buffers and clock gates to the first named root
    path = []
    while net in drivers:
        name = drivers[net]
        cell, pins, _ = cells[name][:3]
        path.append(name)
        if name in [root for pair in DOMAINS.values() for root in pair]:
            break
        if cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
            net = pins["A"]
        elif cell.startswith(CLOCK_GATES) and pins.get("GCLK") == net:
            net = pins["CLK"]
        else:
            break
    return path


def probes(cells, drivers):
    # One flop per domain clocked by the root gate with no other gate between
    lines = []
    for domain, (occ, gate) in DOMAINS.items():
        leaf = None
        for name, (cell, pins, _) in cells.items():
            if not cell.startswith("sg13g2_sdfrbpq"):
                continue
            path = clock_root(cells, drivers, pins["CLK"])
            if path and path[-1] == gate and not any(cells[step][0].startswith(CLOCK_GATES) for step in path[:-1]):
                leaf = name
                break
        if leaf is None or occ not in cells or gate not in cells:
            sys.exit(f"no clock probes for {domain}")
        lines.append(f"`define PROBE_{domain.upper()}_OCC dut.\\{occ} .X")
        lines.append(f"`define PROBE_{domain.upper()}_GATE dut.\\{gate} .GCLK")
        lines.append(f"`define PROBE_{domain.upper()}_LEAF dut.\\{leaf} .CLK")
        print(f"{domain}: probes {occ}, {gate}, {leaf}")
    return "\n".join(lines) + "\n"


def connect(text, match, pin, net):
    body = re.sub(r"\.%s\(\s*(\\\S+|[^()\s]*)\s*\)" % pin, lambda _: f".{pin}({net})", match.group(0))
    return text[:match.start()] + body + text[match.end():]


def escape(net):
    return net if re.fullmatch(r"\w+(\[\d+\])?", net) else f"\\{net} "


def change_count(text, cells, domain, count):
    # The OCC's control flops take their next state from assigns that count to
    # the given number. Synthesis shapes the compare differently in each layout,
    # so it is written anew rather than looked for among the gates.
    prefix = f"u_occ_{domain}."
    flops = {}
    for register in ("pulse_count[0]", "pulse_count[1]", "pulse_enable", "u_scan_en_sync.stage2"):
        found = [name for name, (cell, pins, _) in cells.items()
                 if name.split("$")[0] == prefix + register and "D" in pins and "Q" in pins]
        if len(found) != 1:
            sys.exit(f"{domain}_pulses_{count}: {len(found)} flops for {prefix + register}, one expected")
        flops[register] = found[0]
    count0, count1, synced = (escape(cells[flops[register]][1]["Q"])
                              for register in ("pulse_count[0]", "pulse_count[1]", "u_scan_en_sync.stage2"))
    name = f"occ_{domain}_bad"
    lines = [
        f"  wire {name}_run = test_mode && !{synced};",
        f"  wire {name}_step = {name}_run && occ_{domain}_en && {{{count1}, {count0}}} != 2'd{count};",
        f"  wire {name}_count0 = {name}_run && ({name}_step ? !{count0} : {count0});",
        f"  wire {name}_count1 = {name}_run && ({name}_step ? {count1} ^ {count0} : {count1});",
    ]
    nets = {"pulse_count[0]": f"{name}_count0", "pulse_count[1]": f"{name}_count1", "pulse_enable": f"{name}_step"}
    for register in sorted(nets, key=lambda register: -cells[flops[register]][2].start()):
        text = connect(text, cells[flops[register]][2], "D", nets[register])
    print(f"{domain}_pulses_{count}: {', '.join(flops[register] for register in nets)} count to {count}")
    # The new wires go ahead of the first cell, where every net they read is declared
    first = min(match.start() for _, _, match in cells.values())
    return text[:first] + "\n".join(lines) + "\n" + text[first:]


def break_netlist(text, cells, drivers, aliases, fault):
    # cut: one link of chain 2 tied low; swap: the links into two chain 3 flops swapped
    # occ: clk_core's OCC counts to 3; DOMAIN_pulses_N: that OCC counts to N
    if fault == "occ":
        return change_count(text, cells, "core", 3)
    if "_pulses_" in fault:
        domain, _, count = fault.split("_")
        return change_count(text, cells, domain, int(count))
    found = chains(cells, drivers, aliases)
    if fault == "cut":
        flop = found[2][4][400]
        _, _, match = cells[flop]
        print(f"cut: {flop} scan data tied low")
        return connect(text, match, "SCD", "1'b0")
    first, second = found[3][4][300], found[3][4][600]
    (_, pins_a, match_a), (_, pins_b, match_b) = cells[first], cells[second]
    print(f"swap: scan data of {first} and {second}")
    net_a, net_b = pins_a["SCD"], pins_b["SCD"]
    later, earlier = sorted([(match_a, net_b), (match_b, net_a)], key=lambda item: -item[0].start())
    text = connect(text, later[0], "SCD", escape(later[1]))
    return connect(text, earlier[0], "SCD", escape(earlier[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lengths", help="write the chain lengths here, one plusarg a line")
    parser.add_argument("--probes", help="write the clock probe defines here")
    parser.add_argument("--break", dest="fault",
                        choices=["cut", "swap", "occ", "core_pulses_1", "core_pulses_3", "fe_pulses_1", "fe_pulses_3"])
    parser.add_argument("--out", help="broken copy")
    args = parser.parse_args()
    text, cells, drivers, loads, aliases = read(args.netlist)
    if args.fault:
        open(args.out, "w").write(break_netlist(text, cells, drivers, aliases, args.fault))
        return
    if args.probes:
        open(args.probes, "w").write(probes(cells, drivers))
        return
    bad = 0
    plusargs = []
    for k, source, length, inversions, flops, _ in chains(cells, drivers, aliases):
        roots = clock_root(cells, drivers, cells[flops[0]][1]["CLK"]) if flops else []
        domain = next((name for name, pair in DOMAINS.items() if roots and roots[-1] in pair), "?")
        print(f"chain {k}: from scan_in[{source}] {length} flops, {inversions} inversions, clock {domain}")
        if source != k:
            bad += 1
        plusargs.append(f"+length{k}={length}")
    if args.lengths:
        open(args.lengths, "w").write("\n".join(plusargs) + "\n")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
