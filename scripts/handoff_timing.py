#!/usr/bin/env python3
"""Hand-off views timed alone, mode by mode and corner by corner, against a sign-off run."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

MODES = ["func", "shift", "capture"]
TIMER = ["sta", "-no_splash", "-exit"]
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "handoff_timing.tcl")
# The hand-off SPEF is sign-off's own extraction, so only the SDC's port
# budgets, resolved once for both corners, may move a figure.
TOLERANCE_NS = 0.010


def time_one(views, top, module, mode, corner, liberty, out):
    log = os.path.join(out, f"{mode}_{corner}.log")
    environment = dict(os.environ, NETLIST=os.path.join(views, f"{top}.v"), TOP=module, LIBERTY=liberty,
                       SDC=os.path.join(views, f"{top}_{mode}.sdc"),
                       SPEF=os.path.join(views, f"{top}_{corner}.spef"))
    for name in ("NETLIST", "SDC", "SPEF"):
        if not os.path.isfile(environment[name]):
            return log, None, [f"{mode} {corner}: no file {environment[name]}"]
    try:
        run = subprocess.run(TIMER + [SESSION], env=environment, capture_output=True, text=True, timeout=1800)
        output = run.stdout + run.stderr
        status = run.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output, status = str(error), -1
    with open(log, "w") as channel:
        channel.write(output)
    faults = [f"{mode} {corner}: {line.strip()}" for line in output.splitlines()
              if re.match(r"(Warning|Error)\b", line) or "not found" in line or line.startswith("handoff: no ")]
    found = {check: (float(slack), start, end) for check, slack, start, end in
             re.findall(r"^handoff: (setup|hold) (-?[\d.]+) (\S+) (\S+)$", output, re.M)}
    if status != 0 or set(found) != {"setup", "hold"}:
        faults.append(f"{mode} {corner}: the timer session ended with {status} and without both slacks (see {log})")
    return log, found, faults


def signoff_figures(path):
    content = json.load(open(path))
    if "worst_slack_ns" in content:
        return {tuple(key.split()): float(value) for key, value in content["worst_slack_ns"].items()}
    figures = content["figures"]
    found = {}
    for key, value in figures.items():
        named = re.match(r"(setup|hold)_slack_([a-z]+)_([a-z]+)_\w+_ns$", key)
        if named:
            check, mode, corner = named.groups()
            found[(mode, corner, check)] = float(value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--report", required=True, help="report.json of a sign-off run on the same layout, or its slacks file in runs/")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIBERTY FILES")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--top", default="demod8", help="the level, which names the views' files")
    parser.add_argument("--module", help="the netlist's top module (default: the level)")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    faults = []
    try:
        reference = signoff_figures(arguments.report)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"ERROR: no sign-off figures read from {arguments.report}: {error!r}")
    corners = [corner.partition("=")[::2] for corner in arguments.corner]
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        for mode in MODES:
            for corner, liberty in corners:
                if not liberty.split():
                    sys.exit(f"ERROR: no Liberty given for corner {corner}")
                jobs[(mode, corner)] = pool.submit(time_one, arguments.views, arguments.top,
                                                   arguments.module or arguments.top, mode, corner, liberty,
                                                   arguments.out)

    rows = []
    for (mode, corner), job in jobs.items():
        log, found, session_faults = job.result()
        faults += session_faults
        for check in ("setup", "hold"):
            ours = found.get(check) if found else None
            theirs = reference.get((mode, corner, check))
            if theirs is None:
                faults.append(f"{mode} {corner} {check}: no figure in {arguments.report}")
            if ours is None:
                rows.append((mode, corner, check, None, theirs, ""))
                continue
            rows.append((mode, corner, check, ours[0], theirs, f"{ours[1]} to {ours[2]}"))
            if ours[0] < 0:
                faults.append(f"{mode} {corner} {check}: {ours[0]:+.4f} ns from the hand-off views")
            if theirs is not None and abs(ours[0] - theirs) > TOLERANCE_NS:
                faults.append(f"{mode} {corner} {check}: {ours[0]:+.4f} ns from the hand-off views, "
                              f"{theirs:+.4f} ns at sign-off")

    def figure(value):
        return "none" if value is None else f"{value:+.4f}"

    lines = [f"{'mode':8} {'corner':6} {'check':5} {'hand-off':>9} {'sign-off':>9} {'change':>8}  worst path (hand-off)"]
    for mode, corner, check, ours, theirs, path in rows:
        change = "" if ours is None or theirs is None else f"{ours - theirs:+.4f}"
        lines.append(f"{mode:8} {corner:6} {check:5} {figure(ours):>9} {figure(theirs):>9} {change:>8}  {path}")
    table = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "table.txt"), "w") as channel:
        channel.write(table)
    print(table, end="")
    print(f"handoff timing: {len(rows)} figures against {arguments.report}, within {TOLERANCE_NS} ns: "
          f"{'no' if faults else 'yes'}")
    for fault in faults:
        print(f"ERROR: {fault}", file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
