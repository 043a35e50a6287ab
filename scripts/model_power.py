#!/usr/bin/env python3
"""Adds leakage and the energy per clock edge of one mode to a block's Liberty timing model."""

import argparse
import json
import re
import sys

ENERGY_UNITS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
VOLTAGE_UNITS = {"1v": 1.0, "1mv": 1e-3}
POWER_UNITS = {"1pw": 1e-12, "1nw": 1e-9, "1uw": 1e-6, "1mw": 1e-3, "1w": 1.0}


def library_units(text):
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r"voltage_unit\s*:\s*\"?(\w+)\"?\s*;", text)
    leakage = re.search(r"leakage_power_unit\s*:\s*\"?(\w+)\"?\s*;", text)
    if not (load and voltage and leakage):
        sys.exit("model_power: the model gives no capacitive_load_unit, voltage_unit or leakage_power_unit")
    try:
        energy = float(load[1]) * ENERGY_UNITS[load[2].lower()] * VOLTAGE_UNITS[voltage[1].lower()] ** 2
        power = POWER_UNITS[leakage[1].lower()]
    except KeyError as unit:
        sys.exit(f"model_power: unit {unit} of the model not known")
    return energy, power


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("model_power: unbalanced braces in the model")


def pin_energies(figures, drop, move):
    """Energy per rising edge in pJ for each clock pin, with the bad inputs of the check applied."""
    domains = figures["domains"]
    energies = {clock: entry["energy_pJ"] for clock, entry in domains.items()}
    rates = {clock: entry["frequency_MHz"] for clock, entry in domains.items()}
    if figures["mode"] == "capture":
        rates = {clock: entry["pulses"] for clock, entry in domains.items()}
    for clock in drop:
        if clock not in energies:
            sys.exit(f"model_power: no pin {clock} to leave out")
        energies[clock] = 0.0
    if move:
        source, target = move.split(":")
        if source not in energies or target not in energies:
            sys.exit(f"model_power: no pins {move} to move energy between")
        energies[target] += energies[source] * rates[source] / rates[target]
        energies[source] = 0.0
    return energies


def activity_note(figures, clock):
    entry = figures["domains"][clock]
    if figures["mode"] == "capture":
        cycles = figures["shift_cycles"] + figures["capture_cycles"]
        return (f"{clock}: energy of one capture pulse; set the pin's activity to {entry['pulses']} pulses per "
                f"pattern of {figures['pattern_ns']:g} ns ({figures['shift_cycles']} shift and "
                f"{figures['capture_cycles']} capture cycles of scan_clk at {figures['pattern_ns'] / cycles:g} ns), "
                "not its clock frequency")
    return f"{clock}: energy per rising edge with the pin toggling at {entry['frequency_MHz']:.4g} MHz"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty timing model of the block")
    parser.add_argument("--power", required=True, help="MODE_CORNER.json of scripts/handoff_power.sh")
    parser.add_argument("--top", required=True, help="the level, as the power figures name it")
    parser.add_argument("--module", help="the model's cell, the netlist's top module (default: the level)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop", action="append", default=[], help="bad input: leave out this pin's energy")
    parser.add_argument("--move", help="bad input FROM:TO: FROM's power charged on TO")
    arguments = parser.parse_args()

    text = open(arguments.model).read()
    figures = json.load(open(arguments.power))
    if figures["top"] != arguments.top:
        sys.exit(f"model_power: {arguments.power} is for {figures['top']}, not {arguments.top}")
    cell_name = arguments.module or arguments.top
    energy_unit, power_unit = library_units(text)

    cell = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(cell_name)}\"?\s*\)\s*\{{", text, re.M)
    if not cell:
        sys.exit(f"model_power: no cell {cell_name} in {arguments.model}")
    cell_end = group_end(text, cell.start())
    body = text[cell.start():cell_end]
    if re.search(r"\b(internal_power|cell_leakage_power|leakage_power)\b", body):
        sys.exit(f"model_power: the cell in {arguments.model} carries power already")

    energies = pin_energies(figures, arguments.drop, arguments.move)
    inserts = []
    for clock, energy in sorted(energies.items()):
        pin = re.search(rf"^(\s*)pin\s*\(\s*\"?{re.escape(clock)}\"?\s*\)\s*\{{[^\n]*\n", body, re.M)
        if not pin:
            sys.exit(f"model_power: no pin {clock} in cell {cell_name}")
        indent = pin[1] + "  "
        value = energy * 1e-12 / energy_unit
        group = (f"{indent}internal_power () {{\n"
                 f"{indent}  rise_power (scalar) {{\n{indent}    values (\"{value:.6g}\");\n{indent}  }}\n"
                 f"{indent}  fall_power (scalar) {{\n{indent}    values (\"0\");\n{indent}  }}\n"
                 f"{indent}}}\n")
        inserts.append((cell.start() + pin.end(), group))
    leakage = figures["leakage_mW"] * 1e-3 / power_unit
    first_line = text.index("\n", text.index("{", cell.start())) + 1
    indent = re.match(r"\s*", text[first_line:])[0]
    inserts.append((first_line, f"{indent}cell_leakage_power : {leakage:.6g};\n"))

    for position, group in sorted(inserts, reverse=True):
        text = text[:position] + group + text[position:]

    notes = [f"Generated by scripts/model_power.py: {arguments.model} with the power of {figures['mode']} mode at the "
             f"{figures['corner']} corner from {arguments.power}, standard cells and SRAMs of the final layout.",
             f"cell_leakage_power is the whole block's leakage, {figures['leakage_mW'] * 1e3:.4f} uW."]
    notes += [activity_note(figures, clock) + f", {energies[clock]:.6g} pJ." for clock in sorted(energies)]
    if arguments.drop or arguments.move:
        notes.append(f"Bad input of the check: dropped {' '.join(arguments.drop) or 'none'}, moved {arguments.move or 'none'}.")
    comment = "/* " + "\n   ".join(notes) + " */\n"
    library = re.search(r"^\s*library\s*\(", text, re.M)
    text = text[:library.start()] + comment + text[library.start():]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"model_power: {figures['mode']} {figures['corner']} into {arguments.out}: leakage {figures['leakage_mW'] * 1e3:.4f} uW, "
          + ", ".join(f"{clock} {energy:.4f} pJ" for clock, energy in sorted(energies.items())))


if __name__ == "__main__":
    main()
