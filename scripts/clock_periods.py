#!/usr/bin/env python3
"""Clock periods of a level's design file, for the benches and timer sessions of the shell scripts."""

import argparse
import json
import math
import sys

PORTS = ("clk_core", "clk_fe", "pclk", "scan_clk")


def periods(design):
    try:
        with open(design) as handle:
            clocks = json.load(handle)["clocks"]
        found = {}
        for clock in clocks:
            found.setdefault(clock["port"], []).append(clock["period_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"{design}: no clock list ({error.__class__.__name__}: {error})")
    faults = []
    for port in PORTS:
        given = found.get(port, [])
        if len(given) != 1:
            faults.append(f"{design} gives {len(given)} periods for {port}, one expected")
            continue
        # A period must be a plain positive number of ns, never text or a flag
        value = given[0]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
            faults.append(f"{design} gives {port} the period {value!r}, not a positive number of ns")
    if faults:
        sys.exit("\n".join(faults))
    return {port: found[port][0] for port in PORTS}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--top", help="stop unless the design file's top is this module")
    form = parser.add_mutually_exclusive_group(required=True)
    form.add_argument("--plusargs", action="store_true", help="+PORT_period_ns=NS, one a line")
    form.add_argument("--env", action="store_true", help="PORT_PERIOD_NS=NS in capitals, one a line")
    form.add_argument("--value", choices=PORTS, help="the period of one port alone")
    args = parser.parse_args()

    found = periods(args.design)
    if args.top:
        try:
            with open(args.design) as handle:
                top = json.load(handle).get("top")
        except (OSError, ValueError) as error:
            sys.exit(f"{args.design}: {error}")
        if top != args.top:
            sys.exit(f"{args.design} is the design file of {top}, not of {args.top}")

    if args.value:
        print(found[args.value])
    for port, period in found.items():
        if args.plusargs:
            print(f"+{port}_period_ns={period}")
        elif args.env:
            print(f"{port.upper()}_PERIOD_NS={period}")


if __name__ == "__main__":
    main()
