#!/usr/bin/env python3
"""Worst setup and hold slack of each mode and corner from a sign-off report, as a small committed file."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--run", required=True, help="the run's name in the runs table")
    parser.add_argument("--layout", required=True, help="what the run timed, for the file's header")
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    figures = {}
    for key, value in report.get("figures", {}).items():
        named = re.match(r"(setup|hold)_slack_([a-z]+)_([a-z]+)_\w+_ns$", key)
        if named:
            check, mode, corner = named.groups()
            figures[f"{mode} {corner} {check}"] = round(float(value), 6)
    if len(figures) != 18:
        sys.exit(f"ERROR: {len(figures)} mode, corner and check figures in {arguments.report}, not 18")
    out = {
        "generated": f"scripts/signoff_slacks.py from report.json of sign-off run {arguments.run}",
        "run": arguments.run,
        "layout": arguments.layout,
        "verdict": report.get("verdict", ""),
        "worst_slack_ns": dict(sorted(figures.items())),
    }
    json.dump(out, sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main()
