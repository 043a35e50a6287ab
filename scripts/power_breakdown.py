#!/usr/bin/env python3
# Workload power by group and by unit from a sign-off power run's instance table
import argparse, collections, re, sys

parser = argparse.ArgumentParser(description="power by group and unit from a sign-off power run")
parser.add_argument("--instances", required=True)
parser.add_argument("--activity", required=True, help="sign-off's activity annotation")
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", required=True)
args = parser.parse_args()

# Output pins of each cell
outputs = collections.defaultdict(set)
cell = None
for line in open(args.liberty):
    m = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
    if m:
        cell = m.group(1)
        continue
    m = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
    if m:
        pin = m.group(1)
        continue
    if cell and re.match(r"\s*direction\s*:\s*\"?output", line):
        outputs[cell].add(pin)

# Netlist connectivity
text = open(args.netlist).read()
instances = {}
for m in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
    master, name, body = m.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    name = name.lstrip("\\")
    pins = {}
    for p in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
        if p.group(2):
            pins[p.group(1)] = p.group(2).strip().lstrip("\\")
    instances[name] = (master, pins)
driver = {}
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if pin in outputs.get(master, ()):
            driver[net] = name

UNITS = [
    ("shadow context", r"u_core\.u_shadow\."),
    ("working context", r"u_core\.u_ffe\.(taps|line)\[|u_core\.u_dfe\.(taps|history)\["),
    ("interpolator", r"u_core\.u_interp\."),
    ("derotator", r"u_core\.u_derot\.|u_core\.u_sine"),
    ("FFE", r"u_core\.u_ffe\."),
    ("DFE and LMS", r"u_core\.u_dfe\.|u_core\.u_lms\."),
    ("scheduler and context SRAM ports", r"u_core\.u_sched\.|u_ctx_|u_core\."),
    ("ring write path", r"u_fe_cond\.|g_ring\[|u_ring_ptr\.|u_fe_cfg_rx\.|u_tag_monitor\."),
    ("output FIFO", r"u_out_fifo\."),
    ("APB", r"u_apb|u_core_cfg_rx\."),
    ("clocking and resets", r"u_occ|u_core_gate|u_fe_gate|u_core_rst|u_fe_rst|u_pclk|u_core_gate_enable|u_fe_gate_enable"),
]
def unit_of_name(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None

power = {}
for line in open(args.instances):
    f = line.rstrip("\n").split("\t")
    if f[0] == "instance":
        continue
    power[f[0]] = (f[1], float(f[2]), float(f[3]), float(f[4]))
# Clock-pin energy of each flop cell: the median internal power of the flops
# whose data never moved in the workload, over their clock's transition rate
activity = {}
for line in open(args.activity):
    m = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
    if m:
        activity[m.group(1).replace("\\", "")] = (float(m.group(2)), float(m.group(3)))
quiet = collections.defaultdict(list)
for name, (master, internal, switching, leakage) in power.items():
    q = activity.get(name + ".Q")
    c = activity.get(name + ".CLK")
    if re.match(r"sg13g2_s?dfr", master) and q and c and q[0] == 0 and c[0] > 1e8:
        quiet[master].append(internal / c[0])
energy = {master: sorted(v)[len(v) // 2] for master, v in quiet.items()}
print("clock-pin energy per transition (fJ):", ", ".join(f"{m} {e*1e15:.1f} ({len(quiet[m])} flops)" for m, e in energy.items()))
clock_part = {}
missing = 0
for name, (master, internal, switching, leakage) in power.items():
    c = activity.get(name + ".CLK")
    if master in energy and c:
        clock_part[name] = energy[master] * c[0]
    elif re.match(r"sg13g2_s?dfr", master):
        print("no clock energy for", name, master, file=sys.stderr)
        missing += 1
if missing or not energy:
    sys.exit(f"power_breakdown: {missing} flops without a clock-pin energy")

def is_flop(master):
    return re.match(r"sg13g2_s?dfr|sg13g2_dll", master) is not None

# Units of combinational cells: the nearest register, SRAM or port that they feed
unit = {}
frontier = []
for name, (master, pins) in instances.items():
    if is_flop(master) or master.startswith("RM_"):
        u = unit_of_name(name) or "other"
        unit[name] = u
        for pin, net in pins.items():
            if pin in ("CLK", "SCD", "SCE", "CLK_A", "CLK_B", "A_CLK", "B_CLK") or pin in outputs.get(master, ()):
                continue
            if net in driver:
                frontier.append((driver[net], u))
while frontier:
    following = []
    for name, u in frontier:
        if name in unit:
            continue
        unit[name] = u
        master, pins = instances[name]
        if is_flop(master):
            continue
        for pin, net in pins.items():
            if pin not in outputs.get(master, ()) and net in driver:
                following.append((driver[net], u))
    frontier = following

def group_of(name, master):
    if master.startswith("RM_"):
        return "SRAM macros"
    if re.match(r"u_occ_(core|fe)\.u_(pulse_gate|scan_mux)|u_(core|fe)_gate\.|u_apb_regs\.u_regs_gate\.|u_\w+_mux\.u_cell", name):
        return "root and OCC gates"
    if re.match(r"sg13g2_s?lgcp", master):
        return "bank clock gates"
    if re.match(r"clkbuf_|clkload|scan_clk_", name):
        return "tree buffers"
    if re.match(r"input\d|output\d|\w+_port$", name):
        return "port buffers"
    if is_flop(master):
        return "flops"
    if re.match(r"sg13g2_(fill|decap|tie)", master) or master.startswith("sg13g2_antenna"):
        return "ties and fill"
    return "combinational"

table = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
for name, (master, internal, switching, leakage) in power.items():
    group = group_of(name, master)
    if group == "flops":
        clk = min(clock_part.get(name, 0.0), internal)
        table["flop clock pins"][0] += clk
        rest = table["other sequential"]
        rest[0] += internal - clk
        rest[1] += switching
        rest[2] += leakage
    else:
        row = table[group]
        row[0] += internal
        row[1] += switching
        row[2] += leakage
    u = unit.get(name)
    if group in ("flops", "combinational", "ties and fill"):
        u = unit_of_name(name) if group != "combinational" else u
        u = u or ("unassigned" if group == "combinational" else "other")
        if group == "flops":
            clk = min(clock_part.get(name, 0.0), internal)
            by_unit[u]["clock pins"] += clk
            by_unit[u]["other sequential"] += internal - clk + switching + leakage
            by_unit[u]["flops"] += 1
        elif group == "combinational":
            by_unit[u]["combinational"] += internal + switching + leakage
        else:
            by_unit[u]["ties"] += internal + switching + leakage

total = sum(sum(r) for r in table.values())
print(f"{'group':28s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s} {'share':>6s}")
for group in ["root and OCC gates", "bank clock gates", "tree buffers", "flop clock pins", "other sequential", "combinational",
              "SRAM macros", "port buffers", "ties and fill"]:
    i, s, l = table[group]
    print(f"{group:28s} {i*1e3:9.3f} {s*1e3:9.3f} {l*1e3:9.3f} {(i+s+l)*1e3:9.3f} {100*(i+s+l)/total:5.1f}%")
print(f"{'total':28s} {sum(r[0] for r in table.values())*1e3:9.3f} {sum(r[1] for r in table.values())*1e3:9.3f} {sum(r[2] for r in table.values())*1e3:9.3f} {total*1e3:9.3f}")
print()
print(f"{'unit':34s} {'flops':>6s} {'clock pins':>10s} {'other seq':>10s} {'comb':>8s} {'total mW':>9s}")
for u, row in sorted(by_unit.items(), key=lambda x: -sum(v for k, v in x[1].items() if k != "flops")):
    t = row["clock pins"] + row["other sequential"] + row["combinational"] + row["ties"]
    print(f"{u:34s} {int(row['flops']):6d} {row['clock pins']*1e3:10.3f} {row['other sequential']*1e3:10.3f} {row['combinational']*1e3:8.3f} {t*1e3:9.3f}")
