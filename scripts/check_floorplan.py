#!/usr/bin/env python3
"""Hold a placed or routed demod layout to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

RING = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CONTEXT = "RM_IHPSG13_1P_256x64_c2_bm_bist"
ASPECT = 1.6
UTILIZATION = {"place": (44.0, 53.0), "final": (52.5, 53.5)}
RINGS = {"demod": 6, "demod8": 8}
PAIR_CHANNEL_MIN_UM = 60.0
MOUTH_UM = 60.0
EDGE_MARGIN_UM = 40.0
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
CHAINS = 8
NON_SCAN_FLOPS = ("u_occ_core/", "u_occ_fe/", "u_occ_core.", "u_occ_fe.")
WEST_PORTS = ("fe_valid", "fe_tag", "fe_data")
EAST_PORTS = ("sym_valid", "sym_ready", "sym_tag", "sym_i", "sym_q")

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            edges = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
                if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                    continue
                for rect in re.finditer(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2)):
                    edges.append(float(rect.group(2)))
            masters[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": (re.search(r"CLASS (\w+)", body) or [None, ""])[1],
                "pins": pins,
                "pins_at_bottom": bool(edges) and max(edges) < 1.0,
            }
    return masters


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "placed": place is not None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        layer = re.search(r"\+ LAYER (\S+)", match.group(3))
        pins[match.group(1).replace("\\", "")] = {
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "layer": layer.group(1) if layer else None,
            "special": "+ SPECIAL" in match.group(3),
        }
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    special_layers = set()
    if special:
        segment = re.compile(r"(?:ROUTED|NEW|FIXED) (\w+) \d+ \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
        for layer, shape, x_from, y_from, x_to, y_to in segment.findall(special.group(1)):
            x_to = x_from if x_to == "*" else x_to
            y_to = y_from if y_to == "*" else y_to
            length = (abs(int(x_to) - int(x_from)) + abs(int(y_to) - int(y_from))) / units
            if shape in ("STRIPE", "FOLLOWPIN", "RING") and length > 20.0:
                special_layers.add(layer)
        if re.search(r"(?:ROUTED|NEW|FIXED) TopMetal2 ", special.group(1)):
            special_layers.add("TopMetal2")
    nets = {}
    routed_layers = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
            body = match.group(2)
            head = body.split("+")[0]
            nets[match.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            routed_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+) ", body))
    return {"design": design, "die": die, "rows": rows, "components": components, "pins": pins,
            "special_layers": special_layers, "nets": nets, "routed_layers": routed_layers}


def rectangle(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pins_face(component, master):
    down = master["pins_at_bottom"]
    if component["orient"] in ("FS", "S"):
        down = not down
    return "south" if down else "north"


def trace_chains(layout, masters):
    drivers = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = masters.get(layout["components"].get(inst, {}).get("master"))
            if master and master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
    net_of = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    scan_flops = {name for name, c in layout["components"].items() if c["master"].startswith("sg13g2_sdf")}
    chains = []
    for index in range(CHAINS):
        out_net = net_of.get(("PIN", f"scan_out[{index}]"))
        length = 0
        inversions = 0
        seen = set()
        net = out_net
        while net in drivers:
            inst, pin = drivers[net]
            if inst in seen:
                break
            seen.add(inst)
            master = layout["components"][inst]["master"]
            if master.startswith("sg13g2_sdf"):
                length += 1
                net = net_of.get((inst, "SCD"))
            elif master.startswith(("sg13g2_buf", "sg13g2_dly", "sg13g2_inv")):
                inversions += master.startswith("sg13g2_inv")
                net = net_of.get((inst, "A"))
            else:
                break
        ends_at_input = net is not None and ("PIN", f"scan_in[{index}]") in [
            tuple(c) for c in layout["nets"].get(net, [])]
        chains.append((index, length, ends_at_input and inversions % 2 == 0))
    return scan_flops, chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=sorted(UTILIZATION), default="place")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--chains", action="store_true", help="the chains are stitched")
    parser.add_argument("--rings", type=int, help="ring SRAMs expected (default: 6 for demod, 8 for demod8)")
    parser.add_argument("--congestion", help="global route's congestion report of this layout; "
                        "an empty file stands for a route without overflow")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    masters = read_lef(glob.glob(f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
                       + [f"{kit}/sg13g2_sram/lef/{RING}.lef", f"{kit}/sg13g2_sram/lef/{CONTEXT}.lef"])
    layout = read_def(args.def_file)
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0

    # Outline
    check(abs(width / height - ASPECT) <= 0.01 * ASPECT, f"outline {width:.1f} x {height:.1f} um, aspect {width / height:.3f} (1.6)")
    core_x0 = min(r[0] for r in layout["rows"])
    core_x1 = max(r[2] for r in layout["rows"])
    core_y0 = min(r[1] for r in layout["rows"])
    core_y1 = max(r[1] for r in layout["rows"]) + 3.78
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # Utilization
    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        check_known = master is not None
        if not check_known:
            failures.append(f"unknown master {component['master']}")
            continue
        if not component["placed"]:
            unplaced += 1
        if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    check(unplaced == 0, f"{unplaced} instances unplaced")
    low, high = UTILIZATION[args.stage]
    utilization = 100.0 * (cell_area + macro_area) / core_area
    check(low <= utilization <= high, f"utilization {utilization:.1f}% at {args.stage} ({low} to {high}%): cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2")

    # Rings
    rings = sorted((c for c in layout["components"].values() if c["master"] == RING), key=lambda c: -c["y"])
    expected = args.rings or RINGS.get(layout["design"])
    check(len(rings) == expected, f"{len(rings)} ring SRAMs ({expected} in {layout['design']})")
    check(len({round(c["x"], 2) for c in rings}) == 1, "rings stand in one column")
    check(all(c["x"] + masters[RING]["width"] < x0 + width / 2 for c in rings), "ring column lies in the west half")
    mouths = []
    for upper, lower in zip(rings[0::2], rings[1::2]):
        channel = upper["y"] - (lower["y"] + masters[RING]["height"])
        check(pins_face(upper, masters[RING]) == "south" and pins_face(lower, masters[RING]) == "north"
              and channel >= PAIR_CHANNEL_MIN_UM,
              f"ring pair {upper['orient']}/{lower['orient']} faces a {channel:.1f} um channel")
        low, high = lower["y"] + masters[RING]["height"], upper["y"]
        for edge in (lower["x"], lower["x"] + masters[RING]["width"]):
            mouths.append((edge - MOUTH_UM, low - MOUTH_UM, edge + MOUTH_UM, high + MOUTH_UM))

    # Channel mouths
    if args.congestion:
        if not os.path.exists(args.congestion):
            check(False, f"no congestion report {args.congestion}")
        else:
            boxes = [tuple(float(v) for v in box) for box in re.findall(
                r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(args.congestion).read())]
            crowded = [box for box in boxes if any(box[0] < m[2] and box[2] > m[0] and box[1] < m[3] and box[3] > m[1]
                                                   for m in mouths)]
            check(not crowded, f"{len(crowded)} of {len(boxes)} overflowing gcells of global routing lie at the "
                  f"{len(mouths)} channel mouths (within {MOUTH_UM:.0f} um)")

    # Context SRAMs
    contexts = {name: c for name, c in layout["components"].items() if c["master"] == CONTEXT}
    taps = [c for name, c in contexts.items() if "tap" in name]
    state = [c for name, c in contexts.items() if "state" in name]
    check(len(taps) == 1 and len(state) == 1, "taps and state SRAMs found by name")
    if taps and state:
        top = rectangle(taps[0], masters[CONTEXT])[3]
        check(top >= core_y1 - EDGE_MARGIN_UM and pins_face(taps[0], masters[CONTEXT]) == "south",
              "taps SRAM on the north edge with pins facing south")
        check(state[0]["y"] <= core_y0 + EDGE_MARGIN_UM and pins_face(state[0], masters[CONTEXT]) == "north",
              "state SRAM on the south edge with pins facing north")

    # Keep-outs
    macro_boxes = [rectangle(c, masters[c["master"]]) for c in layout["components"].values()
                   if masters.get(c["master"], {}).get("class") == "BLOCK"]
    overlaps = 0
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if not master or master["class"] == "BLOCK" or not component["placed"]:
            continue
        box = rectangle(component, master)
        for mx0, my0, mx1, my1 in macro_boxes:
            if box[0] < mx1 and box[2] > mx0 and box[1] < my1 and box[3] > my0:
                overlaps += 1
                break
    check(overlaps == 0, f"{overlaps} cells overlap a macro")

    # Pins
    wrong = []
    for name, pin in layout["pins"].items():
        if pin["special"] or pin["x"] is None:
            continue
        base = name.split("[")[0]
        if base in WEST_PORTS:
            good = pin["x"] <= x0 + 1 and y0 + height / 3 <= pin["y"] <= y1 - height / 3
        elif base in EAST_PORTS:
            good = pin["x"] >= x1 - 1 and y0 + height / 3 <= pin["y"] <= y1 - height / 3
        else:
            good = pin["y"] <= y0 + 1
        if not good or pin["layer"] not in SIGNAL_LAYERS:
            wrong.append(name)
    check(not wrong, f"pins on their edges and signal layers ({len(wrong)} wrong: {' '.join(wrong[:6])})")

    # Grid and routing layers
    check(layout["special_layers"] and layout["special_layers"] <= GRID_LAYERS,
          f"grid on {' '.join(sorted(layout['special_layers']))} (Metal1 rails, Metal5, TopMetal1)")
    check(layout["routed_layers"] <= SIGNAL_LAYERS, f"signal wires on {' '.join(sorted(layout['routed_layers'])) or 'no layer yet'}")
    settings = "".join(open(path).read() for path in glob.glob(os.path.join(args.flow, "*.tcl")))
    ranges = re.findall(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", settings)
    check(bool(ranges) and all(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS for low, high in ranges),
          f"the flow routes signals within Metal1 to Metal5 ({' '.join(f'{low}-{high}' for low, high in ranges)})")

    # Scan
    flops = [name for name, c in layout["components"].items()
             if re.match(r"sg13g2_(s?df|sdf)", c["master"])]
    plain = [name for name in flops if not layout["components"][name]["master"].startswith("sg13g2_sdf")
             and not name.startswith(NON_SCAN_FLOPS)]
    check(not plain, f"{len(flops)} flops, {len(plain)} without scan outside the OCCs ({' '.join(plain[:4])})")
    if args.chains:
        scan_flops, chains = trace_chains(layout, masters)
        lengths = [length for _, length, _ in chains]
        check(sum(lengths) == len(scan_flops) and all(ok for _, _, ok in chains),
              f"{CHAINS} chains from scan_in to scan_out hold {sum(lengths)} of {len(scan_flops)} scan flops ({' '.join(map(str, lengths))})")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
