#!/usr/bin/env python3
"""Power of the block's Liberty models in a chip-like timer session against the flat figures of each mode."""

import argparse
import json
import os
import re
import subprocess
import sys

TOLERANCE = 0.02
SLOWER = 1.25
CONSTANTS = {
    "func": {"test_mode": 0, "scan_en": 0, "occ_core_en": 0, "occ_fe_en": 0},
    "shift": {"test_mode": 1, "scan_en": 1},
    "capture": {"test_mode": 1, "scan_en": 0},
}


def session(model, chip, module, clocks, mode, log, quiet=(), pulses=None):
    """The model's internal and leakage power in W from one timer session."""
    environment = dict(os.environ, MODEL=model, CHIP=chip, TOP=f"{module}_chip",
                       CLOCKS=" ".join(f"{name} {period:.6f}" for name, period in clocks.items()),
                       CONSTANTS=" ".join(f"{port} {value}" for port, value in CONSTANTS[mode].items()),
                       QUIET=" ".join(quiet),
                       PULSES=" ".join(f"{port} {rate:.9g}" for port, rate in (pulses or {}).items()))
    result = subprocess.run(["sta", "-no_splash", "-exit", "flow/model_power.tcl"], env=environment,
                            capture_output=True, text=True, timeout=300)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    found = re.search(r"^model_power: internal (\S+) switching (\S+) leakage (\S+) W", result.stdout, re.M)
    if result.returncode != 0 or not found or re.search(r"^Error", result.stdout + result.stderr, re.M):
        return None
    return float(found[1]), float(found[3])


def compare(expected, measured):
    if measured is None or expected is None:
        return None
    return (measured - expected) / expected if expected else float("inf")


def checks(model, chip, module, figures, logs):
    """Rows (check, expected mW, model mW, deviation, passed) of one model against its figures."""
    mode = figures["mode"]
    domains = figures["domains"]
    leakage = figures["leakage_mW"]
    periods = {clock: 1e3 / entry["frequency_MHz"] for clock, entry in domains.items()}
    rows = []

    def row(name, expected, measured, disagree=False):
        deviation = compare(expected, measured)
        if deviation is None:
            passed = False
        elif disagree:
            passed = abs(deviation) > TOLERANCE
        else:
            passed = abs(deviation) <= TOLERANCE
        rows.append((name, expected, measured, deviation, passed))

    def run(name, **options):
        return session(model, chip, module, mode=mode, log=f"{logs}_{name}.log", **options)

    if mode == "capture":
        pattern = figures["pattern_ns"]
        rates = {clock: entry["pulses"] / pattern for clock, entry in domains.items()}
        result = run("total", clocks=periods, pulses=rates)
        row("total, pulses per pattern", figures["pattern_average_all_mW"],
            None if result is None else 1e3 * sum(result))
        for clock in sorted(domains, key=lambda name: domains[name]["pattern_average_mW"]):
            quiet = [other for other in domains if other != clock]
            result = run(f"pin_{clock}", clocks={}, quiet=quiet, pulses={clock: rates[clock]})
            row(f"{clock}, pulses per pattern", domains[clock]["pattern_average_mW"],
                None if result is None else 1e3 * result[0])
        slower = {clock: rate / SLOWER for clock, rate in rates.items()}
        expected = leakage + sum(domains[clock]["energy_pJ"] * 1e-12 * slower[clock] * 1e9 * 1e3 for clock in domains)
        result = run("slower", clocks=periods, pulses=slower)
        row("patterns 25% longer", expected, None if result is None else 1e3 * sum(result))
        result = run("full_frequency", clocks=periods)
        row("clocks at full frequency (must disagree)", figures["pattern_average_all_mW"],
            None if result is None else 1e3 * sum(result), disagree=True)
        return rows

    result = run("total", clocks=periods)
    row("total, clocks at their periods", figures["total_mW"], None if result is None else 1e3 * sum(result))
    for clock in sorted(domains, key=lambda name: domains[name]["power_mW"]):
        quiet = [other for other in domains if other != clock]
        result = run(f"pin_{clock}", clocks={clock: periods[clock]}, quiet=quiet)
        row(f"{clock} alone", domains[clock]["power_mW"], None if result is None else 1e3 * result[0])
    slower = {clock: period * SLOWER for clock, period in periods.items()}
    expected = leakage + sum(domains[clock]["energy_pJ"] * 1e-12 / (slower[clock] * 1e-9) * 1e3 for clock in domains)
    result = run("slower", clocks=slower)
    row("every clock 20% slower", expected, None if result is None else 1e3 * sum(result))
    return rows


def make_model(raw, power, top, module, out, drop=(), move=None):
    command = [sys.executable, "scripts/model_power.py", raw, "--power", power, "--top", top, "--module", module,
               "--out", out]
    for clock in drop:
        command += ["--drop", clock]
    if move:
        command += ["--move", move]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"MODEL POWER CHECK FAIL: {' '.join(command)}: {result.stdout}{result.stderr}")


def bad_inputs(figures):
    """Each pin's energy left out, smallest first, and the smallest pin's power moved onto the largest."""
    domains = figures["domains"]
    key = "pattern_average_mW" if figures["mode"] == "capture" else "power_mW"
    order = sorted(domains, key=lambda clock: domains[clock][key])
    found = [(f"drop {clock}", [clock], None) for clock in order]
    found.append((f"move {order[0]} to {order[-1]}", [], f"{order[0]}:{order[-1]}"))
    return found


def print_rows(title, rows):
    for name, expected, measured, deviation, passed in rows:
        expected_text = "-" if expected is None else f"{expected:.6f}"
        measured_text = "-" if measured is None else f"{measured:.6f}"
        deviation_text = "-" if deviation is None else f"{100 * deviation:+.2f}%"
        print(f"{title:<40} {name:<44} {expected_text:>12} {measured_text:>12} {deviation_text:>9}  "
              f"{'pass' if passed else 'FAIL'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the level, which names the models")
    parser.add_argument("--module", help="the netlist's top module, the models' cell (default: the level)")
    parser.add_argument("--netlist", required=True, help="the block's netlist, for its ports")
    parser.add_argument("--timing", required=True, help="folder of the timing models TOP_MODE_CORNER.timing.lib")
    parser.add_argument("--power", required=True, help="folder of MODE_CORNER.json from scripts/handoff_power.sh")
    parser.add_argument("--models", required=True, help="folder of the models with power, TOP_MODE_CORNER.lib")
    parser.add_argument("--out", required=True, help="work folder for the sessions")
    parser.add_argument("--modes", default="func shift capture")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--bad", help="check one bad input alone, e.g. 'func drop pclk' or 'shift move clk_fe:scan_clk'")
    arguments = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    os.makedirs(arguments.out, exist_ok=True)

    module = arguments.module or arguments.top
    chip = f"{arguments.out}/{module}_chip.v"
    result = subprocess.run([sys.executable, "scripts/model_top.py", arguments.netlist, "--top", module,
                             "--out", chip], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"MODEL POWER CHECK FAIL: no chip top: {result.stdout}{result.stderr}")

    def figures_of(mode, corner):
        path = f"{arguments.power}/{mode}_{corner}.json"
        if not os.path.exists(path):
            sys.exit(f"MODEL POWER CHECK FAIL: no figures {path}")
        return path, json.load(open(path))

    print(f"{'model':<40} {'check':<44} {'flat, mW':>12} {'model, mW':>12} {'off':>9}  result")
    faults = []
    if arguments.bad:
        mode, kind, what = arguments.bad.split()
        path, figures = figures_of(mode, "typ")
        model = f"{arguments.out}/bad_{mode}_{kind}_{what.replace(':', '_')}.lib"
        make_model(f"{arguments.timing}/{arguments.top}_{mode}_typ.timing.lib", path, arguments.top, module, model,
                   drop=[what] if kind == "drop" else [], move=what if kind == "move" else None)
        rows = checks(model, chip, module, figures, model[:-4])
        print_rows(f"{mode} typ, bad: {kind} {what}", rows)
        failed = [row for row in rows if not row[4]]
        print(f"MODEL POWER CHECK {'FAIL' if failed else 'PASS'}: {arguments.top} {mode} typ with {kind} {what}, "
              f"{len(failed)} of {len(rows)} checks failed")
        sys.exit(1 if failed else 0)

    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            path, figures = figures_of(mode, corner)
            model = f"{arguments.models}/{arguments.top}_{mode}_{corner}.lib"
            if not os.path.exists(model):
                faults.append(f"no model {model}")
                continue
            rows = checks(model, chip, module, figures, f"{arguments.out}/{mode}_{corner}")
            print_rows(f"{mode} {corner}", rows)
            faults += [f"{mode} {corner}: {row[0]}" for row in rows if not row[4]]

        # Bad inputs at the typical corner, each of which must fail a check
        path, figures = figures_of(mode, "typ")
        for name, drop, move in bad_inputs(figures):
            model = f"{arguments.out}/bad_{mode}_{name.replace(' ', '_')}.lib"
            make_model(f"{arguments.timing}/{arguments.top}_{mode}_typ.timing.lib", path, arguments.top, module, model,
                       drop=drop, move=move)
            rows = checks(model, chip, module, figures, model[:-4])
            caught = [row for row in rows if not row[4]]
            print_rows(f"{mode} typ, bad: {name}", caught[:2])
            if caught:
                print(f"{'':<40} {'bad input caught by ' + str(len(caught)) + ' of ' + str(len(rows)) + ' checks':<44}")
            else:
                print(f"{mode + ' typ, bad: ' + name:<40} {'NOT CAUGHT: every check passed':<44}")
                faults.append(f"{mode}: bad input {name} passed every check")

    for fault in faults:
        print(f"  {fault}")
    print(f"MODEL POWER CHECK {'FAIL' if faults else 'PASS'}: {arguments.top}, modes {arguments.modes}, "
          f"corners {arguments.corners}, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
